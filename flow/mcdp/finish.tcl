source flow/mcdp/setup.tcl
source flow/lib/report.tcl
source flow/lib/finish.tcl

# The top's routing still leaves shorts where its global route overflows
# (runs/031), and extraction refuses such a layout (runs/021). It keeps its
# result here so that the timing can be read; the router check and the
# sign-off run count the shorts.
set extraction_options {-allow_connection_faults}

# Decap cells fill the gaps first, plain fillers the rest. With plain fillers
# alone the top held 1.92 million fill cells against 174,000 others, and its
# database twice the size; on build 13's routes the decap fill placed 356,520
# cells and the router's checker counted the same 5,823 violations as with
# plain fillers (runs/038).
set fill_cells {}
foreach size {10 6 4 2 1} {
  lappend fill_cells DECAPx${size}_ASAP7_75t_*
}
lappend fill_cells FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
finish_layout
