# Worst and total negative setup slack of each clock at one corner, in a
# table that runs records can take as it is.
proc report_clock_slack {corner file} {
  set out [open $file w]
  puts $out [format "%-8s %-6s %10s %12s %10s" clock corner wns_ps tns_ps failing]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set worst [get_property [find_timing_paths -path_group $name -path_delay max -corner $corner] slack]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $name -path_delay max -corner $corner \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    puts $out [format "%-8s %-6s %10.1f %12.1f %10d" $name $corner $worst $total $failing]
  }
  close $out
  puts [exec cat $file]
}

# Cells by threshold voltage, taps and fillers aside.
proc report_vt_share {file} {
  array set count {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      continue
    }
    incr count($vt)
    incr total
  }
  set out [open $file w]
  foreach vt {L R SL} {
    puts $out [format "%-4s %8d %6.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
  }
  puts $out [format "%-4s %8d" all $total]
  close $out
  puts [exec cat $file]
}

# Worst hold slack of each clock at each corner.
proc report_clock_hold {corners file} {
  set out [open $file w]
  puts $out [format "%-8s %-6s %10s %10s" clock corner whs_ps failing]
  foreach corner $corners {
    foreach clock [get_clocks *] {
      set name [get_name $clock]
      set worst [get_property [find_timing_paths -path_group $name -path_delay min -corner $corner] slack]
      set failing [llength [find_timing_paths -path_group $name -path_delay min -corner $corner \
                              -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
      puts $out [format "%-8s %-6s %10.1f %10d" $name $corner $worst $failing]
    }
  }
  close $out
  puts [exec cat $file]
}

# Items for the flow gate, one a line, closed by "end": the constraint
# check (in its own file), placement, macros, supply pins, unrouted nets,
# router violations and the worst slack of each clock at each corner. Hold
# is listed once the clock trees are built.
proc report_flow_checks {stage {drc_file ""}} {
  set block [ord::get_db_block]
  set out [open $::block_dir/${stage}_checks.rpt w]

  # CONSTRAINTS
  check_setup -verbose > $::block_dir/${stage}_setup.rpt

  # PLACEMENT
  if {[catch {check_placement -verbose -report_file_name $::block_dir/${stage}_placement.rpt} message]} {
    puts $out "placement illegal [string map {\n " "} $message]"
  } else {
    puts $out "placement legal"
  }

  # MACROS
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      puts $out "macro [$inst getName] unplaced"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts $out "macro [$inst getName] outside_die"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts $out "macro [$inst getName] overlaps_[$other getName]"
      }
    }
    lappend macros $inst
  }
  puts $out "macros [llength $macros]"

  # SUPPLY PINS
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      incr supply_pins
      if {[$iterm getNet] eq "NULL"} {
        puts $out "supply [$inst getName] [[$iterm getMTerm] getName]"
      }
    }
  }
  puts $out "supply_pins $supply_pins"

  # ROUTING
  if {$drc_file ne ""} {
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      if {[$net getWire] eq "NULL"} {
        puts $out "unrouted [$net getName]"
        incr unrouted
      }
    }
    puts $out "unrouted_nets $unrouted"
    set violations 0
    set lines 0
    set drc [open $drc_file]
    foreach line [split [read $drc] \n] {
      if {[string trim $line] ne ""} {
        incr lines
      }
      if {[string match "violation type*" [string trim $line]]} {
        incr violations
      }
    }
    close $drc
    if {$lines > 0 && $violations == 0} {
      puts $out "drc unparsed $drc_file"
    } else {
      puts $out "drc $violations"
    }
  }

  # SLACK
  set checks {setup max}
  if {[info exists ::clock_tree_built]} {
    lappend checks hold min
  }
  foreach corner $::corners {
    foreach clock [get_clocks *] {
      set name [get_name $clock]
      foreach {check delay} $checks {
        set paths [find_timing_paths -path_group $name -path_delay $delay -corner $corner]
        if {[llength $paths] == 0} {
          puts $out "slack $check $name $corner none"
        } else {
          puts $out [format "slack %s %s %s %.1f" $check $name $corner [get_property [lindex $paths 0] slack]]
        }
      }
    }
  }
  puts $out end
  close $out
}
