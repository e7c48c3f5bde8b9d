source flow/mcdp/setup.tcl
source flow/lib/report.tcl
source flow/mcdp/trunk.tcl

read_stage placed

# FCLK TRUNK
# Clock wires are estimated on M5, as in the partition. The trunk's nets
# are 0.16 um wide on M6 and M7, the narrowest wide wire that the kit's
# width table allows (0.032 um is the only narrower width), at the 0.072 um
# spacing that it asks of wide wires. The tree builder and the repairs leave
# trunk cells and nets alone.
#
# The last legs, from each tap to its gates, keep the default rule. They
# end at gates that stand on the partitions' north edges, where the wide
# wire found no room: on build 7 of runs/035 the global route took the leg
# from fclk_trunk01 to gates 2 and 3 (66 um apart) over 508 um of detour
# across partition 2, and the gates came 125 and 150 ps late at SS (spread
# 153.9 ps). With default-width legs (and trunk routes on M6 and M7, set in
# the route stage) the same placement's global route spread the gates over
# 27.8 ps, at 351 to 379 ps (runs/036).
set_wire_rc -clock -layer M5

# REGIONAL GATES
# The tree builder roots a gate's tree at the middle of its sinks' box, and
# runs a chain of buffers there from the gate. Group gate 0 stood at x = 103
# um, its registers spanning 11 to 611 um, so on build 15's placement its
# tree's chain ran 160 um east to (265, 321) before the first branch, and
# its registers came at 654.7 ps at SS, the target of every region. Each of
# the twelve gates now moves along its row to the middle in x of its sinks'
# box (a partition's clock pin counts at the pin), before the trunk is
# built: with the tree builder alone after the move the latest region came
# at 613.3 ps and group gate 0's at 581.9 ps (runs/038).
set fclk_net [[[ord::get_db_block] findBTerm fclk] getNet]
foreach iterm [$fclk_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  set xs [lmap sink [clock_sinks [[$gate findITerm GCLK] getNet]] {lindex [trunk_centre $sink] 0}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  lassign [$gate getLocation] x y
  $gate setPlacementStatus PLACED
  $gate setLocation [expr {$middle - [[$gate getMaster] getWidth] / 2}] $y
  lappend moved_gates $gate
}

# ENABLE CONES
# A gate's enable is checked at the gate's own clock pin, about 420 ps
# ahead of the registers that drive it, which sit behind the matched trees.
# On layout 6 the enables of subchannel gate 7 and group gate 0 ran 200 um
# from those registers over chains of buffers and missed by 102.6 and 83.2
# ps at SS (runs/047). Each enable's cone, back to its registers and a
# synchronizer stage ahead of them, therefore moves to its gate, and the
# buffers on it are taken out for the later repairs to place again.
set enable_buffers {}
foreach gate $moved_gates {
  lassign [enable_cone $gate] cone buffers
  lappend enable_buffers {*}$buffers
  lassign [$gate getLocation] x y
  foreach inst $cone {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "clock: [llength $cone] cells of [$gate getName]'s enable moved to it, [llength $buffers] buffers taken out"
}
if {[llength $enable_buffers]} {
  remove_buffers {*}[lmap inst $enable_buffers {$inst getName}]
}

# AHB-LITE PORT REGISTERS
# The AHB-Lite ports leave 367 ps of the period to the outside, and their
# registers were placed up to 114 um from their pins, some in the channel
# between partitions 3 and 4. On trials of runs/047 the input registers then
# missed setup by up to 46 ps and hold by up to 33 ps at once, so that hold
# padding could not take them. Each register that an input reaches through
# buffers alone, and each that drives an output through buffers and
# inverters alone, moves to the cell at the pin; the buffers between them
# are taken out.
set port_registers {}
set port_buffers {}
foreach port [[ord::get_db_block] getBTerms] {
  if {![string match ahb_* [$port getName]] || [$port getNet] eq "NULL"} {
    continue
  }
  lassign [port_registers $port] registers buffers
  set pin_cell [lindex $buffers 0]
  if {$pin_cell eq "" || ![llength $registers]} {
    continue
  }
  lappend port_registers {*}$registers
  lappend port_buffers {*}[lrange $buffers 1 end]
  lassign [$pin_cell getLocation] x y
  foreach inst $registers {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
if {[llength $port_buffers]} {
  remove_buffers {*}[lmap inst [lsort -unique $port_buffers] {$inst getName}]
}
puts "clock: [llength $port_registers] AHB-Lite port registers moved to their pins, [llength [lsort -unique $port_buffers]] buffers taken out"
detailed_placement
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach gate $moved_gates {
  lassign [$gate getLocation] x y
  puts [format "clock: gate %s at %.3f %.3f" [$gate getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $gate setPlacementStatus FIRM
}
set ungated_net [build_trunk fclk BUFx12f_ASAP7_75t_SL 150]
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
foreach net $trunk_nets {
  set leg 0
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set leg 1
    }
  }
  if {!$leg} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  set_dont_touch [get_nets [$net getName]]
}
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set out [open $block_dir/clock_gates.rpt w]
puts $out [format "%-36s %12s %12s" gate slow_late_ps fast_early_ps]
dict for {gate arrival} [gate_arrivals] {
  puts $out [format "%-36s %12.1f %12.1f" $gate {*}$arrival]
}
close $out
puts [exec cat $block_dir/clock_gates.rpt]

# CLOCK TREES
# Below each gate, on the ungated branch and on each dclk<c> from its pin,
# with the partition's cells and skew bound. The ungated branch is built
# first with a tight bound, because its window and the top's 60 ps of skew
# leave it little room. The second call keeps that tree.
set_cts_config -apply_ndr none
set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set group_nets {}
set other_nets {dclk0 dclk1 dclk2 dclk3}
foreach gate $trunk_leaves {
  set net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {"mcdp_subch" in $loads} {
    lappend other_nets [$net getName]
  } else {
    lappend group_nets [$net getName]
  }
}
# The trees below the gates aim at 80 ps of slew at the registers, the
# ungated branch at 50 ps. Group gate 0's tree, which reaches the return
# arbiter 300 um east of its gate, sets the target that every other region
# is delayed to: on build 9's placement it came 16.6 ps earlier at 80 ps
# than at 50 ps (654.7 against 671.3 ps at SS), and the clock stage's fclk
# setup at SS went from -62.6 to -34.9 ps; at 120 ps it came later (687.1
# ps, runs/037).
foreach {nets skew slew} [list [$ungated_net getName] 15 50 [concat $group_nets $other_nets] 40 80] {
  clock_tree_synthesis -clk_nets $nets -buf_list $tree_buffers -root_buf BUFx12f_ASAP7_75t_SL \
    -max_skew $skew -max_slew $slew
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GROUP TREES
# The four group trees span most of the row and spread over about 50 ps,
# most of the top's 60 ps of skew. Their branches three levels below each
# gate are brought to the mean arrival of the latest branch by delay
# buffers at their roots. A tighter bound in the tree builder narrowed them
# too, but made them 40 ps later.
set late_tables [read_internal_insertion $::env(SUBCH_LIB_SLOW) {fclk dclk}]
set early_tables [read_internal_insertion $::env(SUBCH_LIB_FAST) {fclk dclk}]
set delay_masters {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set delay_cells {}
set out [open $block_dir/clock_branches.rpt w]
puts $out [format "%-16s %-24s %10s %10s %8s" gate branch before_ps after_ps delays]
foreach name $group_nets {
  set branches {}
  set branch_target 0.0
  foreach net [tree_nets [[ord::get_db_block] findNet $name] 3] {
    set sinks [clock_sinks $net]
    set before [region_mean $sinks $late_tables $early_tables]
    lappend branches $net $sinks $before
    set branch_target [expr {max($branch_target, $before)}]
  }
  foreach {net sinks before} $branches {
    lassign [match_delay $net $sinks $branch_target 5 $delay_masters [$net getName]_delay \
               $late_tables $early_tables] after added
    set delay_cells [concat $delay_cells $added]
    puts $out [format "%-16s %-24s %10.1f %10.1f %8d" $name [$net getName] $before $after [llength $added]]
  }
}
close $out
puts [exec cat $block_dir/clock_branches.rpt]

# DCLK TREES
# The tree builder brings each channel's scheduler port registers about
# 30 ps after the latest register inside the partitions. Each partition's
# dclk pin gets delay buffers until the middle of its range matches the
# mean of the top's registers on that clock.
set out [open $block_dir/clock_dclk.rpt w]
puts $out [format "%-8s %-12s %10s %10s %10s %8s" clock pin target_ps before_ps after_ps delays]
foreach clock {dclk0 dclk1 dclk2 dclk3} {
  set sinks [clock_sinks [[ord::get_db_block] findNet $clock]]
  set clock_target [region_mean $sinks $late_tables $early_tables]
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] ne "mcdp_subch"} {
      continue
    }
    set before [region_mean [list $iterm] $late_tables $early_tables]
    set name ${clock}_[[$iterm getInst] getName]_delay
    set inst [delay_pin $iterm BUFx4f_ASAP7_75t_SL $name]
    lassign [match_delay [[$inst findITerm Y] getNet] [list $iterm] $clock_target 5 $delay_masters $name \
               $late_tables $early_tables] after added
    set delay_cells [concat $delay_cells [list $inst] $added]
    puts $out [format "%-8s %-12s %10.1f %10.1f %10.1f %8d" $clock [[$iterm getInst] getName] $clock_target \
      $before $after [expr {[llength $added] + 1}]]
  }
}
close $out
puts [exec cat $block_dir/clock_dclk.rpt]

# MATCHING
# The top's registers behind each gate are brought to one mean arrival at
# the slow corner, that of the latest gate, by delay buffers right after the
# gate. Behind a partition's gate these are the merge queue's registers,
# which the tree builder has matched to the partition's insertion from its
# view. The ungated branch (the gate controller, the AHB-Lite slave and the
# other registers ahead of the gates) is delayed to the same mean, so that
# every fclk sink of the top is built to one target with no early window
# (Banksia-MCDP architecture, Revision after the first full pass). Its delay
# buffers go below the tree's root buffer, where a step is coarse: with a
# 3 ps tolerance no buffer was taken and the branch stayed 41 ps early
# (runs/039), so it is matched within 12 ps.
set target 0.0
foreach gate $trunk_leaves {
  set net [[$gate findITerm GCLK] getNet]
  set region_sinks($gate) [clock_sinks $net]
  set region_mean($gate) [region_mean $region_sinks($gate) $late_tables $early_tables]
  set target [expr {max($target, $region_mean($gate))}]
}
set out [open $block_dir/clock_match.rpt w]
puts $out [format "%-36s %10s %10s %8s" region before_ps after_ps delays]
set index 0
foreach gate $trunk_leaves {
  set net [[$gate findITerm GCLK] getNet]
  lassign [match_delay $net $region_sinks($gate) $target 8 $delay_masters fclk_region${index}_delay \
             $late_tables $early_tables] after added
  set delay_cells [concat $delay_cells $added]
  puts $out [format "%-36s %10.1f %10.1f %8d" [$gate getName] $region_mean($gate) $after [llength $added]]
  incr index
}
set ungated_sinks [clock_sinks $ungated_net]
set before [region_mean $ungated_sinks $late_tables $early_tables]
set ungated_target $target
set ungated_root [lindex [tree_nets $ungated_net 1] 0]
lassign [match_delay $ungated_root $ungated_sinks $ungated_target 12 $delay_masters fclk_ungated_delay \
           $late_tables $early_tables] after added
set delay_cells [concat $delay_cells $added]
puts $out [format "%-36s %10.1f %10.1f %8d" ungated $before $after [llength $added]]
puts $out [format "target %.1f ps" $target]
close $out
puts [exec cat $block_dir/clock_match.rpt]
foreach inst $delay_cells {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
detailed_placement

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which the
# constraints read from the built tree.
set clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# REPAIR
# The scan enable's nets are repaired with its case lifted, as in placement,
# with a margin of 20% on slew: on the routed layout of runs/035, 19 scan
# enable pins ended up to 37 ps over the limit.
estimate_parasitics -placement
protect_scan_enable 0
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
protect_scan_enable 1
repair_timing -setup -setup_margin 10
repair_timing -hold
guard_port_buffers
detailed_placement
global_connect
check_placement

# REPORTS
# The estimates are also written out, one file a corner, for the clock
# measurements.
estimate_parasitics -placement -spef_file $block_dir/clock.spef
set out [open $block_dir/clock_tree.rpt w]
foreach corner $corners {
  foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    with_output_to_variable latency {report_clock_latency -clock $clock -corner $corner -include_internal_latency}
    with_output_to_variable skew {report_clock_skew -clock $clock -corner $corner -include_internal_latency}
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
