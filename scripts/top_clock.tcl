source flow/mcdp/trunk.tcl
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
array set process {slow SS fast FF typ TT}

# CELLS, MACROS AND LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SUBCH_LEF)
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_$process($corner)_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_$process($corner)_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$process($corner)_nldm_211120.lib.gz
  }
}
read_liberty $::env(SUBCH_LIB)
foreach lef $::env(REGFILE_LEFS) {
  read_lef $lef
}
foreach regfile {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$regfile.lib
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

# The timer passes no edge through a clock gate whose test enable is held
# at 1, as the shift constraints hold scan_en, and the gated registers then
# have no arrival. Every gate is open in shift, so the case is lifted here.
if {$::env(MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set block [ord::get_db_block]
set tables [read_internal_insertion $::env(SUBCH_LIB) {fclk dclk}]

# Clock gates below a net, through buffers and inverters.
proc clock_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set gates [concat $gates [clock_gates [[$inst findITerm Y] getNet]]]
    }
  }
  return $gates
}

# Insertion, skew and arrivals of a set of sinks. Insertion is the latest
# late arrival, derates included. Skew is the spread of the late arrivals,
# or of the early ones if that is wider; the gap between the late and the
# early arrival at one pin is the derates' margin, which the timing checks
# hold, so it is left out here.
proc sink_figures {sinks} {
  set late_low {}
  set late_high {}
  set early_low {}
  set early_high {}
  foreach iterm $sinks {
    lassign [sink_arrival $iterm $::tables $::tables] late early
    if {![string is double -strict [lindex $late 1]] || ![string is double -strict [lindex $early 0]]
        || abs([lindex $late 1]) > 1e6 || abs([lindex $early 0]) > 1e6} {
      error "clock: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend late_low [lindex $late 0]
    lappend late_high [lindex $late 1]
    lappend early_low [lindex $early 0]
    lappend early_high [lindex $early 1]
    puts $::sink_report [format "%-10s %10.1f %10.1f %s/%s" $::figure_clock [lindex $late 1] [lindex $early 0] \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  set late_skew [expr {[tcl::mathfunc::max {*}$late_high] - [tcl::mathfunc::min {*}$late_low]}]
  set early_skew [expr {[tcl::mathfunc::max {*}$early_high] - [tcl::mathfunc::min {*}$early_low]}]
  dict create insertion [tcl::mathfunc::max {*}$late_high] skew [expr {max($late_skew, $early_skew)}] \
    earliest [tcl::mathfunc::min {*}$late_low] latest [tcl::mathfunc::max {*}$late_high] count [llength $sinks]
}

# A figure that cannot be measured fails the check.
if {[catch {
  set report [open $::env(REPORT) w]
  set sink_report [open [file rootname $::env(REPORT)].sinks w]
  puts $report "corner $corner mode $::env(MODE)"
  puts $report [format "%-28s %10s %10s" figure ps limit_ps]
  set figures {}

  # FCLK
  # Every register and register file clock pin and every partition's pin,
  # the registers inside counted from the view; then the top's sinks alone,
  # the gates' clock pins and the ungated branch.
  set figure_clock fclk
  set fclk_net [[$block findBTerm fclk] getNet]
  set all_sinks [clock_sinks $fclk_net]
  set block_figures [sink_figures $all_sinks]
  dict set figures fclk_insertion [dict get $block_figures insertion]
  dict set figures fclk_skew [dict get $block_figures skew]
  set top_sinks {}
  foreach iterm $all_sinks {
    if {[[[$iterm getInst] getMaster] getName] ne "mcdp_subch"} {
      lappend top_sinks $iterm
    }
  }
  set figure_clock fclk_top
  dict set figures fclk_top_skew [dict get [sink_figures $top_sinks] skew]

  set gates [clock_gates $fclk_net]
  if {[llength $gates] != 12} {
    error "clock: [llength $gates] gates found below fclk, not 12"
  }
  array set gated {}
  set late {}
  set early {}
  foreach gate $gates {
    set pin [get_pins [$gate getName]/CLK]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
    puts $report [format "gate %-36s %10.1f %10.1f" [$gate getName] [lindex $late end] [lindex $early end]]
    foreach iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
      set gated($iterm) 1
    }
  }
  dict set figures gate_spread [expr {max([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late],
                                          [tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early])}]
  set ungated {}
  foreach iterm $all_sinks {
    if {![info exists gated($iterm)]} {
      lappend ungated $iterm
    }
  }
  set figure_clock ungated
  set ungated_figures [sink_figures $ungated]
  dict set figures ungated_earliest [dict get $ungated_figures earliest]
  dict set figures ungated_latest [dict get $ungated_figures latest]

  # DCLK
  # Each channel's clock from its pin to both partitions and the scheduler
  # port registers; the worst channel counts against the limits.
  dict set figures dclk_insertion 0.0
  dict set figures dclk_skew 0.0
  foreach clock {dclk0 dclk1 dclk2 dclk3} {
    set figure_clock $clock
    set channel [sink_figures [clock_sinks [[$block findBTerm $clock] getNet]]]
    puts $report [format "%-28s %10.1f" "${clock}_insertion" [dict get $channel insertion]]
    puts $report [format "%-28s %10.1f" "${clock}_skew" [dict get $channel skew]]
    dict set figures dclk_insertion [expr {max([dict get $figures dclk_insertion], [dict get $channel insertion])}]
    dict set figures dclk_skew [expr {max([dict get $figures dclk_skew], [dict get $channel skew])}]
  }
  close $sink_report
} message]} {
  puts "top_clock: $message"
  exit 1
}

# LIMITS
# LIMITS holds triples: figure, bound (max or min) and limit in ps.
set failures 0
dict for {figure value} $figures {
  set limit ""
  foreach {name bound value_limit} $::env(LIMITS) {
    if {$name eq $figure} {
      set limit "$bound $value_limit"
      if {($bound eq "max" && $value > $value_limit) || ($bound eq "min" && $value < $value_limit)} {
        puts "top_clock: $figure [format %.1f $value] ps against $bound $value_limit ps at $corner in $::env(MODE)"
        incr failures
      }
    }
  }
  puts $report [format "%-28s %10.1f %10s" $figure $value $limit]
}
foreach {name bound value_limit} $::env(LIMITS) {
  if {![dict exists $figures $name]} {
    puts "top_clock: no figure $name to hold against $bound $value_limit ps"
    incr failures
  }
}
puts $report "sinks fclk [llength $all_sinks], top [llength $top_sinks], ungated [llength $ungated]"
puts $report "failures $failures"
close $report
puts [exec cat $::env(REPORT)]
if {$failures} {
  exit 1
}
