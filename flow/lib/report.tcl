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
