set design mcdp_subch
set sdc_files [list $::env(SDC_FUNC)]
set macro_lefs {}
set macro_libs(slow) {}
set macro_libs(fast) {}
set macro_libs(typ) {}

# LAYERS
# The partition routes on M1 to M5; the top's buses pass over it on M6.
set signal_layers M2-M5
set clock_layers M3-M5

source flow/lib/setup.tcl
source flow/lib/stage.tcl
