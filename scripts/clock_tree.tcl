set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
array set process {slow SS fast FF typ TT}

# CELLS AND LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_$process($corner)_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_$process($corner)_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$process($corner)_nldm_211120.lib.gz
  }
}
read_def $::env(DEF)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# INSERTION AND SKEW
# Earliest and latest arrival of the rising edge at the register clock pins,
# derates included; every register of the partition takes that edge. LIMITS
# holds triples: clock, figure (insertion or skew) and its limit in ps.
set failures 0
set report [open $::env(REPORT) w]
puts $report [format "%-6s %-6s %-6s %10s %10s %10s" clock corner mode early_ps late_ps skew_ps]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 2]
  set early {}
  set late {}
  set edge ""
  foreach line [split $text \n] {
    regexp {^(rise|fall) -> (rise|fall)} $line -> edge
    if {$edge eq "rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> min max]} {
      lappend early $min
      lappend late $max
    }
  }
  if {![llength $late]} {
    puts "clock_tree: no latency found for $clock"
    incr failures
    continue
  }
  set figure(insertion) [tcl::mathfunc::max {*}$late]
  set figure(skew) [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
  puts $report [format "%-6s %-6s %-6s %10.1f %10.1f %10.1f" $clock $corner $::env(MODE) \
    [tcl::mathfunc::min {*}$early] $figure(insertion) $figure(skew)]
  foreach {name kind limit} $::env(LIMITS) {
    if {$name eq $clock && $figure($kind) > $limit} {
      puts "clock_tree: $clock $kind [format %.1f $figure($kind)] ps over its limit of $limit ps at $corner in $::env(MODE)"
      incr failures
    }
  }
}
close $report
puts [exec cat $::env(REPORT)]
if {$failures} {
  exit 1
}
