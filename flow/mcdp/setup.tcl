set design mcdp
set sdc_files [list $::env(SDC_FUNC)]

# MACROS
# The register files have a typical view only, which serves both corners.
set regfiles {fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs [list $::env(SUBCH_LEF)]
set macro_libs(slow) [list $::env(SUBCH_LIB_SLOW)]
set macro_libs(fast) [list $::env(SUBCH_LIB_FAST)]
foreach regfile $regfiles {
  lappend macro_lefs $::env(PLATFORM_DIR)/lef/$regfile.lef
  lappend macro_libs(slow) $::env(PLATFORM_DIR)/lib/NLDM/$regfile.lib
  lappend macro_libs(fast) $::env(PLATFORM_DIR)/lib/NLDM/$regfile.lib
}

# LAYERS
# The top routes on M1 to M7; M8 and M9 carry the supply mesh only.
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
# First stages of the synchronizers, which no chain may end on.
set first_stage_regexp {sync[^.]*\.stage\[0\]}

source flow/lib/setup.tcl
source flow/lib/stage.tcl
