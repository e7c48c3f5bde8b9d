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

# TIMING ON THE EXTRACTED WIRES
# The stage reads the constraints with the routed database, before the
# extraction, so the port budgets count from a register chosen on timing
# without wires. On a trial layout of runs/049 that register came 12 ps
# after the mean arrival at SS, and the reports read -13.7 ps of setup
# where, read again after extraction, they read -0.7 ps. The constraints
# are read again here and the reports written anew. On layout 10 this
# moved fclk setup at SS from +0.5 to +0.2 ps and hold at FF from +3.0 to
# +1.3 ps, nearer the sign-off's +0.4 and +0.1 ps (runs/049).
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_clock_slack slow $block_dir/final_slack.rpt
report_clock_hold $corners $block_dir/final_hold.rpt
report_checks -corner slow -path_delay max -group_path_count 3 > $block_dir/final_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 3 > $block_dir/final_hold_paths.rpt
report_flow_checks final $block_dir/final_drc.rpt
