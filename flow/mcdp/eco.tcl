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
report_clock_slack slow $block_dir/eco_setup_before.rpt
report_clock_hold $corners $block_dir/eco_hold_before.rpt
puts [exec cat $block_dir/eco_hold_before.rpt]

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# SCAN ENABLE SLEW
# The placement and clock stages repair the scan enable tree's slew on
# estimated wires, with a 20% margin; on build 8's routed wires sign-off
# still read 75 pins over the 0.32 ns limit at SS, up to 0.513 ns, at the
# tree's far ends, and the flow's timer 134 with the case lifted (runs/036).
# Its nets are repaired here once more on the extracted wires, with the
# case on scan_en lifted as in those stages; that left one pin over the
# limit, behind a wire that the router then led 40 um round. All other nets
# are held meanwhile: on the whole design the same repair buffered 12,095
# nets and resized 9,036 cells, mostly long wires that the timing on
# extracted wires does not ask to change.
lassign [scan_enable_tree] tree_nets tree_insts
set tree {}
foreach net $tree_nets {
  dict set tree [$net getName] 1
}
set held {}
foreach net [$block getNets] {
  if {[dict exists $tree [$net getName]] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $net setDoNotTouch 1
  lappend held $net
}
protect_scan_enable 0
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
protect_scan_enable 1
foreach net $held {
  $net setDoNotTouch 0
}
puts "eco: [llength $held] nets held during the scan enable repair"

# SETUP
# Setup is repaired once more on the extracted wires, by size and threshold
# voltage, before the hold padding, which then sees the faster paths and
# keeps the setup that they gained. Resized cells move and their nets are
# routed again below. By threshold voltage alone layout 7 stayed at
# -62.0 ps at SS; with sizes too the same routes came to -49.2 ps before
# the padding and -43.3 ps after routing (runs/047). The repair aims 3 ps
# beyond zero, since the sign-off's extraction read up to 1.3 ps less
# setup slack than the flow's on layout 9 (runs/047).
repair_timing -setup -setup_margin 3 -sequence {size vt_swap}
report_clock_slack slow $block_dir/eco_setup_swapped.rpt
puts [exec cat $block_dir/eco_setup_swapped.rpt]

# PADDING
# Only the ends that miss hold are padded, with at most 3% of the cells
# added and cells resized only within their footprint, so that few wires
# change. The padding aims 4 ps beyond zero: on layout 7 the flow read
# +0.5 ps at FF and the sign-off -1.5 ps, at two AHB-Lite input registers
# (runs/047). A pad may not leave its path with under 3 ps of setup slack.
# On layout 9 the cap of 2% stopped the padding with ahb_haddr[10] into
# u_ahb.is_part_q at 0.0 ps in the flow and -3.4 ps at sign-off, and four
# pads on ahb_hwdata[19] left it 1.3 ps short of setup at sign-off. These
# input registers are clocked from the ungated branch, about 90 ps ahead of
# the mean arrival at SS and 40 ps behind it at FF, so their paths have
# little room between the two. On layout 9's routes the 3% cap and the
# setup margin gave +0.4 ps of setup and +0.1 ps of hold at sign-off
# (runs/048). Where an end cannot be padded, the repair spends its buffers
# until the cap stops it (runs/037); the stop is reported and the stage goes
# on, and the flow's checks and the sign-off judge what is left.
if {[catch {repair_timing -hold -setup_margin 3 -hold_margin 4 -max_buffer_percent 3 -match_cell_footprint \
              -skip_size_down} message]} {
  puts "eco: hold padding stopped at its cap: $message"
}

# HOLD ENDPOINTS LEFT
# The padding stops at its cap with a few endpoints still short at FF: on
# build 15, 17 read data registers of reorder bank 0 behind mesh0_rsp_ready,
# at -5.6 ps at worst, each with 32.8 ps or more of setup slack (runs/038).
# Each endpoint still short gets a buffer at its pin while its setup slack
# exceeds 20 ps, in up to three rounds.
for {set round 0} {$round < 3} {incr round} {
  set padded 0
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin slack_max] < 20.0} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]] -buffer_name hold_pin_${round} -net_name hold_pin_${round}
    incr padded
  }
  puts "eco: round $round padded $padded hold endpoints at their pins"
  if {!$padded} {
    break
  }
}
report_clock_hold $corners $block_dir/eco_hold_after.rpt
puts [exec cat $block_dir/eco_hold_after.rpt]

# SLEW
# The repairs before routing judge slew on estimated wires. On build 17 one
# data pin came out over the 0.32 ns limit on the extracted wires, at 0.360
# ns in the flow as in sign-off (remap207136/A, 170 um from its BUFx16f
# driver over M5 with many jogs); a slew repair of its net strung small
# buffers on a critical path and cost 226 ps of setup (runs/038). Each pin
# over the limit here gets one BUFx12f halfway between its driver and it.
with_output_to_variable slew_report {report_check_types -max_slew -violators}
set slew_pins {}
foreach line [split $slew_report \n] {
  if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    lappend slew_pins $pin_name
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach pin_name $slew_pins {
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
  set load [[$block findInst $inst_name] findITerm $term_name]
  set driver [[$load getNet] getFirstOutput]
  lassign [[$load getInst] getLocation] load_x load_y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins $pin_name] \
    -location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]] \
    -buffer_name slew_mid -net_name slew_mid
}
puts "eco: [llength $slew_pins] pins over the slew limit given a buffer halfway"

# Only the new and resized cells move; the rest stay where the route put
# them.
set added {}
set swapped 0
set locked {}
set resized {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } else {
    set was [dict get $before [$inst getName]]
    set now [[$inst getMaster] getName]
    if {$was ne $now} {
      # A change of threshold voltage alone keeps the footprint and the
      # pins: the cell and its wires stay.
      if {[regsub {_(R|L|SL)$} $was {}] ne [regsub {_(R|L|SL)$} $now {}]} {
        lappend resized $inst
        continue
      }
      incr swapped
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $added] cells added, [llength $resized] resized, $swapped swapped in threshold voltage"

# Nets whose pins changed or moved lose their wires and are routed again.
set touched {}
foreach inst [concat $added $resized] {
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
