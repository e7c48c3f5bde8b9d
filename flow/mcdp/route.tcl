source flow/mcdp/setup.tcl
source flow/lib/report.tcl

set clock_tree_built 1
read_stage clock
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# Clock nets that reach no register or macro clock pin (the fclk trunk and
# the upper levels of the trees) route on M6 and M7 only. Allowed down to
# M4, the trunk took default-width M4 and M5 wire beside its wide M6 and M7
# segments, and its gates came about 140 ps later at SS (runs/036).
set_routing_layers -signal $signal_layers -clock M6-M7
# With the 240-row band no gcell edge is short of tracks, but 8% of the die
# along the partitions' north edges asks for more than detailed routing can
# fill (runs/031), so the route goes on with congestion and the report
# lists each crowded tile.
global_route -allow_congestion -verbose -congestion_report_file $block_dir/congestion.rpt

# TIMING ON THE GLOBAL ROUTES
# Over the overflowing global route of runs/021 a repair here read the
# detours as wire and buffered most nets (475,004 buffers). With the
# 240-row band no gcell edge is short (runs/031), and the placement
# estimates of the clock stage fell short of the routes: on build 9 of
# runs/036 fclk setup at SS went from -62.6 ps (436 endpoints) after the
# clock stage to -257.9 ps (2,914) on the global routes, on long wires that
# the clock stage had buffered with chains of small buffers. Setup is
# repaired here on the global routes, the trees, the scan enable tree and
# the port buffers held, and the design is routed globally once more.
estimate_parasitics -global_routing
report_clock_slack slow $block_dir/global_slack.rpt
report_clock_hold $corners $block_dir/global_hold.rpt
report_checks -corner slow -path_delay max -group_path_count 3 > $block_dir/global_paths.rpt
repair_timing -setup -setup_margin 10
detailed_placement
global_connect
global_route -allow_congestion -verbose -congestion_report_file $block_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
report_clock_slack slow $block_dir/repaired_slack.rpt
report_clock_hold $corners $block_dir/repaired_hold.rpt
report_checks -corner slow -path_delay max -group_path_count 3 > $block_dir/repaired_paths.rpt

# DETAILED ROUTE
# The router stops where its violations sit at pins, obstructions and
# supply wires that it cannot move (runs/031), at most after 20 rounds. The
# layout then goes on to the sign-off run, with its violations counted in
# the report. The file route.stop in the build folder ends it early by hand.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 20 -verbose 1 \
  -droute_stop_file $block_dir/route.stop \
  -output_drc $block_dir/route_drc.rpt
check_placement
report_flow_checks routed $block_dir/route_drc.rpt

save_stage routed
