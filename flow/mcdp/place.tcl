source flow/mcdp/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

read_stage floorplan

# PORT BUFFERS
# Each port bit gets its own buffer. The DFI buffers fall into the south
# strip, on the straight wire from their pin to the partition's.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# GLOBAL PLACEMENT
# The scan enable is left alone until its own tree is built below.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.70

# SCAN ENABLE
unset_dont_touch [get_nets scan_en]
buffer_tree scan_en BUFx4f_ASAP7_75t_R 24
global_connect
global_placement -timing_driven -incremental -density 0.70

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
global_connect
check_placement

# TIMING
estimate_parasitics -placement
report_clock_slack slow $block_dir/placed_slack.rpt
report_vt_share $block_dir/placed_vt.rpt
report_design_area
report_checks -corner slow -path_delay max -group_path_count 3 > $block_dir/placed_paths.rpt
report_flow_checks placed

# CONGESTION
# Global routing shows whether the buses across the north strip fit on M6
# and M7; the report lists every congested tile.
global_route -allow_congestion -congestion_report_file $block_dir/placed_congestion.rpt
report_wire_length -net * -global_route -summary > $block_dir/placed_wires.rpt

save_stage placed
