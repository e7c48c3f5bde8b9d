source flow/mcdp/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

read_stage floorplan

# GLOBAL PLACEMENT
# A site of padding on each side of every cell and a lower density spread
# the logic over the whole band, which the horizontal layers need. The bus
# stages gather over the channels between partitions 2 and 3 and between 4
# and 5, so the placer also swells the cells where the global route crowds
# (runs/031). The scan enable is left alone until its own tree is built
# below.
set_placement_padding -global -left 1 -right 1
# ENABLE REGISTERS
# The gates' last enable registers stand in two halves, near x = 200 and
# x = 600 um, each within about 250 um of its gates: launched at the one
# target arrival of the ungated branch, the enable has about 280 ps to
# reach a gate, which the 700 um between the end gates would not give
# (Banksia-MCDP design review, DR-19). A half holds the enables of
# partitions 0 to 3 and of RB0 and WB0, or of the others.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip_y [[[$block findInst u_subch0] getBBox] yMax]
foreach half {0 1} centre {200.0 600.0} {
  set region [odb::dbRegion_create $block enable_half$half]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($centre - 20.0) * $dbu)}] [expr {$strip_y + round(20.0 * $dbu)}] \
    [expr {round(($centre + 20.0) * $dbu)}] [expr {$strip_y + round(45.0 * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {([regexp {^u_gate_ctrl\.subch_enable\[(\d)\]} $name -> index] && $index / 4 == $half) ||
        ([regexp {^u_gate_ctrl\.group_enable\[(\d)\]} $name -> index] && $index / 2 == $half)} {
      $region addInst $inst
      incr members
    }
  }
  if {$members != 6} {
    error "place: $members enable registers in half $half, not 6"
  }
}

set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density 0.50

# SCAN CHAINS
# Chain s (0 to 7) shifts on fclk through the top's flops above partition s
# and then through the partition's fclk chain. Chain 8+c shifts on dclk<c>
# through the channel's scheduler port registers and then through the dclk
# chains of partitions 2c and 2c+1, which the RTL joins. A top flop belongs
# to the partition whose column (partition and the channel east of it)
# holds it.
set block [ord::get_db_block]
set columns {}
for {set s 0} {$s < 8} {incr s} {
  lappend columns [[[$block findInst u_subch$s] getBBox] xMin]
}
lappend columns [expr {[[$block getDieArea] xMax] + 1}]
for {set s 0} {$s < 9} {incr s} {
  set fclk_flops($s) {}
}
foreach c {0 1 2 3} {
  set dclk_flops($c) {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source $inst]
  if {[regexp {^dclk([0-3])$} $clock -> c]} {
    lappend dclk_flops($c) $inst
  } elseif {$clock eq "fclk"} {
    set x [lindex [$inst getLocation] 0]
    set s 0
    while {$s < 7 && $x >= [lindex $columns [expr {$s + 1}]]} {
      incr s
    }
    lappend fclk_flops($s) $inst
  } else {
    error "scan: [$inst getName] is clocked by '$clock'"
  }
}
file delete $block_dir/scan_chains.txt
for {set s 0} {$s < 8} {incr s} {
  stitch_chain $s fclk "scan_in\[$s\]" "u_subch$s/scan_in\[0\]" $fclk_flops($s)
}
foreach c {0 1 2 3} {
  stitch_chain [expr {8 + $c}] dclk$c "scan_in\[[expr {8 + $c}]\]" "u_subch[expr {2 * $c}]/scan_in\[1\]" $dclk_flops($c)
}

# PORT BUFFERS
# Each port bit gets its own buffer, the scan ports too, so they come after
# the stitching. The DFI buffers fall into the south strip, on the straight
# wire from their pin to the partition's.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
# Timing repair later took out the buffers of mesh0_req_valid and
# mesh0_rsp_ready, which the sign-off then found meeting logic directly
# (runs/035); the port buffers are kept from repair.
set port_buffers 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] in {POWER GROUND}} continue
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_R"} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "place: $port_buffers port buffers kept from repair"

# SCAN ENABLE
# The top's scan enable loads lie along an 800 um strip, where the partition's
# tree (sinks taken in placed order along 2.7 um bands) grouped loads up to
# 590 um apart and left 1.4 ns of slew at SS on the final layout (runs/035).
# Here the loads are split in halves across their longer side until a group
# fits one buffer, so that each group is compact.
proc bisect_groups {insts fanout} {
  if {[llength $insts] <= $fanout} {
    return [list $insts]
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] $axis] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  # Halves of whole groups, so that no group is left small.
  set groups [expr {int(ceil([llength $insts] / double($fanout)))}]
  set cut [expr {($groups / 2) * $fanout}]
  return [concat [bisect_groups [lrange $ordered 0 [expr {$cut - 1}]] $fanout] \
    [bisect_groups [lrange $ordered $cut end] $fanout]]
}

proc compact_tree {net_name master_name fanout} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [$block findNet $net_name]
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      set sink([$term getInst]) $term
      lappend sinks [$term getInst]
    }
  }
  set level 0
  set buffers 0
  while {[llength $sinks] > $fanout} {
    set groups [bisect_groups $sinks $fanout]
    set sinks {}
    foreach group $groups {
      # A net may not share its buffer's name, which netlist readers refuse.
      set name ${net_name}_tree_${level}_[llength $sinks]
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      set x 0
      set y 0
      foreach inst $group {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
        $sink($inst) disconnect
        $sink($inst) connect $branch
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $branch
      set sink($buffer) [$buffer findITerm A]
      $sink($buffer) connect $net
      lappend sinks $buffer
      incr buffers
    }
    incr level
  }
  puts "scan: $net_name tree of $buffers buffers in $level levels"
}

unset_dont_touch [get_nets scan_en]
# Twelve loads a buffer: with 24, the routed leaf nets left 39 scan enable
# pins up to 73 ps over the slew limit at SS (runs/035).
compact_tree scan_en BUFx4f_ASAP7_75t_R 12
global_connect
global_placement -timing_driven -routability_driven -incremental -density 0.50
# REPAIR
# The functional constraints hold scan_en at 0, which makes its nets
# constant and hides their slew from repair (up to 1.4 ns at SS on the
# final layout of runs/035); they are repaired with the case lifted, with
# a margin of 20% on slew.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
protect_scan_enable 1
detailed_placement
repair_timing -setup
guard_port_buffers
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
