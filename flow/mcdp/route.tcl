source flow/mcdp/setup.tcl
source flow/lib/report.tcl

set clock_tree_built 1
read_stage clock
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6

# GLOBAL ROUTE
# The top's global route still overflows (runs/020), so it goes on with
# congestion and the report lists each congested tile.
global_route -allow_congestion -verbose -congestion_report_file $block_dir/congestion.rpt

# REPAIR
# Hold keeps 10 ps in hand for extraction, as in the partition.
estimate_parasitics -global_routing
report_clock_slack slow $block_dir/global_slack.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $block_dir/congestion.rpt
global_connect

estimate_parasitics -global_routing
report_clock_slack slow $block_dir/global_repaired_slack.rpt
report_clock_hold $corners $block_dir/global_hold.rpt
report_checks -corner slow -path_delay max -group_path_count 3 > $block_dir/global_paths.rpt

# DETAILED ROUTE
# Over that overflow the router cannot converge, so it stops after three
# rounds; the layout then exists for the sign-off run, with its violations
# counted in the report.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 3 \
  -output_drc $block_dir/route_drc.rpt
check_placement
report_flow_checks routed $block_dir/route_drc.rpt

save_stage routed
