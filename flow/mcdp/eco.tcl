source flow/mcdp/setup.tcl
source flow/lib/report.tcl

# HOLD ECO ON THE ROUTED TOP
# The routed top misses hold at the fast corner on a few dozen endpoints
# (build 8 of runs/036: -19.8 ps on fclk over 48 endpoints and -10.0 ps on
# dclk1 over 8, mostly register file outputs to the mesh response ports and
# scheduler call inputs), where the clock stage's repair had estimated
# wires. This stage reads the routed database with extracted wires, pads
# those paths with delay cells and routes only what changed.
set clock_tree_built 1
read_stage routed
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $block_dir/eco_routed.spef
read_spef $block_dir/eco_routed.spef
report_clock_hold $corners $block_dir/eco_hold_before.rpt
puts [exec cat $block_dir/eco_hold_before.rpt]

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

global_route -start_incremental

# PADDING
# Only the ends that miss hold are padded, with at most 1% of the cells
# added and cells resized only within their footprint, so that few wires
# change. Setup may not be made worse: the top still misses setup, and a
# hold buffer on a path that fails setup is left out. A first trial with a
# 5 ps margin padded 271 ends with 11,731 buffers and resized 1,443 cells.
repair_timing -hold -hold_margin 0 -max_buffer_percent 1 -match_cell_footprint -skip_size_down
report_clock_hold $corners $block_dir/eco_hold_after.rpt
puts [exec cat $block_dir/eco_hold_after.rpt]

# Only the new cells move; the rest stay where the route put them.
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $added] cells added"

# Nets whose pins changed lose their wires and are routed again.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 20 -verbose 1 \
  -droute_stop_file $block_dir/eco.stop \
  -output_drc $block_dir/eco_drc.rpt
check_placement
report_flow_checks eco $block_dir/eco_drc.rpt

save_stage eco
