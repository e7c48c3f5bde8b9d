source flow/mcdp_subch/setup.tcl
source flow/lib/report.tcl

read_stage placed

# CLOCK TREES
# The platform estimates clock wires at the lowest layers' resistance
# (51 ohm/um); the trees run on M5 (19 ohm/um), so they are estimated there.
# The skew bound keeps the tree builder from spending skew on timing: each
# clock may have 60 ps in the partition, of which 20 ps stay for routing.
# SLVT buffers keep the fclk tree inside its 220 ps of insertion, which LVT
# ones filled to the last picosecond; they add under 1 % to the SLVT share.
set_wire_rc -clock -layer M5
set_cts_config -apply_ndr none
clock_tree_synthesis \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -max_skew 40 \
  -max_slew 50

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which the
# constraints read from the built tree.
set clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
detailed_placement

# REPAIR
# Hold is repaired with 6 ps in hand, since flat timing across the top reads
# hold inside a partition 4 to 6 ps worse than the partition alone.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6
detailed_placement
global_connect
check_placement

# REPORTS
estimate_parasitics -placement
set out [open $block_dir/clock_tree.rpt w]
foreach corner $corners {
  foreach clock {fclk dclk} {
    with_output_to_variable latency {report_clock_latency -clock $clock -corner $corner}
    with_output_to_variable skew {report_clock_skew -clock $clock -corner $corner}
    puts $out "$latency\n$skew"
  }
}
close $out
puts [exec cat $block_dir/clock_tree.rpt]
report_clock_slack slow $block_dir/clock_slack.rpt
report_clock_hold $corners $block_dir/clock_hold.rpt
report_vt_share $block_dir/clock_vt.rpt
report_design_area
report_checks -corner slow -path_delay max -group_path_count 3 > $block_dir/clock_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 3 > $block_dir/clock_hold_paths.rpt
report_flow_checks clock

save_stage clock
