# Centre of a pin, block pin or instance, in DBU.
proc trunk_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffer of the trunk at a site, which detailed placement then legalizes.
# Its output net takes the buffer's name with "_net" after it.
proc trunk_buffer {name master_name point input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

# Repeaters along a path of points, evenly spaced and at most the trunk's
# spacing apart. Returns the net that reaches the last point.
proc trunk_wire {name net points} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set legs {}
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    incr length $leg
  }
  set count [expr {int(ceil($length / double($::trunk_spacing * $dbu))) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / double($count + 1)}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 leg_length
      if {$along <= $leg_length} {
        set share [expr {$leg_length > 0 ? $along / $leg_length : 0}]
        set point [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
        break
      }
      set along [expr {$along - $leg_length}]
    }
    set net [trunk_buffer ${name}_repeater$i $::trunk_master $point $net]
  }
  return $net
}

# Tree over the gates, split by x into halves down to clusters of three or
# fewer. A cluster's tap stands at the middle of its span, on the trunk row;
# a cluster of gates alone gets its tap at the height that evens out the
# wire to each gate's clock pin, which it drives. Returns the leaves' nets
# by gate.
proc trunk_tree {name net path gates} {
  set xs [lmap gate $gates {lindex [dict get $::trunk_leaf_site $gate] 0}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  if {[llength $gates] > 3} {
    set y $::trunk_row
  } else {
    set best ""
    for {set y_try $::trunk_low} {$y_try <= $::trunk_high} {incr y_try $::trunk_row_height} {
      set lengths [lmap gate $gates {
        lassign [dict get $::trunk_leaf_site $gate] gate_x gate_y
        expr {abs($gate_x - $x) + abs($gate_y - $y_try)}
      }]
      set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
      if {$best eq "" || $spread < $best} {
        set best $spread
        set y $y_try
      }
    }
  }
  lassign [lindex $path end] from_x from_y
  if {[llength $path] == 1} {
    lappend path [list $x $from_y]
  }
  set net [trunk_wire $name $net [concat $path [list [list $x $y]]]]
  set net [trunk_buffer $name $::trunk_master [list $x $y] $net]
  if {[llength $gates] <= 3} {
    lappend ::trunk_taps [lindex $::trunk_cells end]
  }
  set leaves {}
  if {[llength $gates] > 3} {
    set sorted [lsort -command trunk_compare_x $gates]
    set half [expr {[llength $sorted] / 2}]
    set leaves [concat $leaves [trunk_tree ${name}0 $net [list [list $x $y]] [lrange $sorted 0 [expr {$half - 1}]]]]
    set leaves [concat $leaves [trunk_tree ${name}1 $net [list [list $x $y]] [lrange $sorted $half end]]]
  } else {
    foreach gate $gates {
      set site [dict get $::trunk_leaf_site $gate]
      set leaf_name fclk_trunk_leaf[llength $::trunk_leaves]
      lappend leaves $gate [trunk_wire $leaf_name $net [list [list $x $y] [list [lindex $site 0] $y] $site]]
      lappend ::trunk_leaves $gate
    }
  }
  return $leaves
}

# Middle of the row that holds a height.
proc trunk_snap {y} {
  set core_y [[[ord::get_db_block] getCoreArea] yMin]
  expr {$core_y + (($y - $core_y) / $::trunk_row_height) * $::trunk_row_height + $::trunk_row_height / 2}
}

proc trunk_compare_distance {point a b} {
  lassign $point x y
  lassign [trunk_centre $a] a_x a_y
  lassign [trunk_centre $b] b_x b_y
  expr {abs($a_x - $x) + abs($a_y - $y) - abs($b_x - $x) - abs($b_y - $y)}
}

proc trunk_compare_x {a b} {
  expr {[lindex [dict get $::trunk_leaf_site $a] 0] - [lindex [dict get $::trunk_leaf_site $b] 0]}
}

# The fclk trunk: from the corner pin down to the trunk row, west to the
# balance point and on in a balanced tree to the regional gates. The gates
# are the clock gates on the port's net, and its other loads form the
# ungated branch. Sites follow from the placed partitions, register files
# and gates. Returns the ungated branch's net.
proc build_trunk {port master spacing} {
  set block [ord::get_db_block]
  set ::trunk_master $master
  set ::trunk_spacing $spacing
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ::trunk_cells {}
  set ::trunk_nets {}
  set ::trunk_leaves {}
  set ::trunk_taps {}

  # GATES AND UNGATED SINKS
  set port_net [[$block findBTerm $port] getNet]
  set gates {}
  set ungated {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    } else {
      lappend ungated $iterm
    }
  }
  if {[llength $gates] != 12} {
    error "trunk: [llength $gates] clock gates on $port, not 12"
  }

  # TRUNK ROW
  # The band between the partitions and the register files; the trunk runs
  # along its middle row.
  set strip_bottom 0
  set strip_top [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq "mcdp_subch"} {
      set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
    } else {
      set strip_top [expr {min($strip_top, [$box yMin])}]
    }
  }
  set row [lindex [$block getRows] 0]
  set ::trunk_row_height [[$row getSite] getHeight]
  set ::trunk_low [trunk_snap [expr {$strip_bottom + 2 * $::trunk_row_height}]]
  set ::trunk_high [trunk_snap [expr {$strip_top - 2 * $::trunk_row_height}]]
  set ::trunk_row [trunk_snap [expr {($strip_bottom + $strip_top) / 2}]]

  # LEAF SITES
  set ::trunk_leaf_site {}
  foreach gate $gates {
    dict set ::trunk_leaf_site $gate [trunk_centre [$gate findITerm CLK]]
  }

  # CORNER TO BALANCE POINT
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }
  lassign [trunk_centre [$block findBTerm $port]] port_x port_y
  set core [$block getCoreArea]
  set port_x [expr {min($port_x, [$core xMax] - round(2 * $dbu))}]
  set start [list $port_x [expr {[$core yMax] - $::trunk_row_height / 2}]]
  set net [trunk_buffer fclk_trunk_entry $::trunk_master $start $port_net]
  set leaves [trunk_tree fclk_trunk $net [list $start [list $port_x $::trunk_row]] $gates]
  foreach {gate net} $leaves {
    [$gate findITerm CLK] connect $net
  }

  # UNGATED BRANCH
  # It leaves the trunk at the gates' level, from the tap nearest to its
  # registers, so that it needs the fewest delay buffers: these scale from
  # the slow to the fast corner more than the trees' wires do. The tree
  # builder builds below its own buffer.
  set x 0
  set y 0
  foreach iterm $ungated {
    lassign [trunk_centre [$iterm getInst]] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set centre [list [expr {$x / [llength $ungated]}] [expr {$y / [llength $ungated]}]]
  set tap [lindex [lsort -command [list trunk_compare_distance $centre] $::trunk_taps] 0]
  set net [trunk_buffer fclk_ungated $::trunk_master [trunk_centre $tap] [[$tap findITerm Y] getNet]]
  foreach iterm $ungated {
    $iterm connect $net
  }
  set ::trunk_nets [lrange $::trunk_nets 0 end-1]
  lappend ::trunk_nets $port_net
  puts "trunk: [llength $::trunk_cells] buffers to [llength $gates] gates, [llength $ungated] ungated sinks on [$net getName]"
  return $net
}

# Arrival of the rising edge at each gate's clock pin, latest and earliest
# over the corners loaded, in ps.
proc gate_arrivals {} {
  set arrivals {}
  foreach gate $::trunk_leaves {
    set pin [get_pins [$gate getName]/CLK]
    dict set arrivals [$gate getName] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $arrivals
}

# SINKS AND ARRIVALS

# Clock pins below a net, through buffers, inverters and clock gates; a
# gate's own clock pin is no sink.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm Y] getNet]]]
    } elseif {[string match ICG* $master]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm GCLK] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Rising max_clock_tree_path and min_clock_tree_path tables of the given
# clock pins in a hardened block's Liberty view, by input slew.
proc read_internal_insertion {lib_file pins} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set tables {}
  foreach pin $pins {
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set body [string range $text $start $end]
    foreach kind {max min} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $kind]
      if {$start < 0 || ![regexp $pattern $body -> template values]} {
        error "clock: no ${kind}_clock_tree_path on pin $pin in $lib_file"
      }
      regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"} $template] $text -> index
      dict set tables $pin $kind [list [split $index ,] [split $values ,]]
    }
  }
  return $tables
}

proc table_value {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * (max($x0, min($x1, $x)) - $x0) / ($x1 - $x0)}
}

# Arrivals of the rising edge at a sink, in ps: the late arrival and the
# early one, each as a range {earliest latest} of the registers that the
# sink clocks. At a partition's clock pin that range is the pin's arrival
# plus the insertion inside it, from the min and max tables of the view
# (late_tables for the late arrival, early_tables for the early one).
proc sink_arrival {iterm late_tables early_tables} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set name [[$iterm getMTerm] getName]
  if {![[[$iterm getInst] getMaster] isBlock] || ![dict exists $late_tables $name]} {
    return [list [list $late $late] [list $early $early]]
  }
  set late_slew [get_property $pin slew_max_rise]
  set early_slew [get_property $pin slew_min_rise]
  list [list [expr {$late + [table_value [dict get $late_tables $name min] $late_slew]}] \
           [expr {$late + [table_value [dict get $late_tables $name max] $late_slew]}]] \
       [list [expr {$early + [table_value [dict get $early_tables $name min] $early_slew]}] \
           [expr {$early + [table_value [dict get $early_tables $name max] $early_slew]}]]
}

# Mean late arrival of the top's registers and register files below a
# net; a partition's pin counts, as the middle of the range inside it, only
# where there is nothing else.
proc region_mean {sinks late_tables early_tables} {
  set values {}
  set blocks {}
  foreach iterm $sinks {
    set range [lindex [sink_arrival $iterm $late_tables $early_tables] 0]
    if {[lindex $range 0] != [lindex $range 1]} {
      lappend blocks [mean $range]
    } else {
      lappend values [lindex $range 1]
    }
  }
  if {![llength $values]} {
    return [mean $blocks]
  }
  mean $values
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Nets of a clock tree a given number of buffer levels below a net.
proc tree_nets {net depth} {
  if {$depth == 0} {
    return [list $net]
  }
  set nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set nets [concat $nets [tree_nets [[$inst findITerm Y] getNet] [expr {$depth - 1}]]]
    }
  }
  return $nets
}

# DELAYS
# A buffer between a net's driver and its loads, beside the driver.
proc delay_net {net master_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[$driver getLocation]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

# A buffer right before one load of a net, at the load's pin.
proc delay_pin {iterm master_name name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}[trunk_centre $iterm]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

proc undelay_net {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay buffers after a net's driver, one at a time, while one of the
# masters brings the mean late arrival of the net's registers nearer to the
# target without passing it by more than the tolerance; the search stops
# within the tolerance. Each buffer is legalized
# before the next is tried, so that the mean holds after placement. A
# master whose output slew at SS would pass the limit is not taken: a BUFx2
# at the root of the ungated tree gave 123 ps with 135 ps of slew, and the
# slew repair then strung eleven more buffers along that clock net
# (runs/047).
proc match_delay {net sinks target tolerance masters prefix late_tables early_tables {max_slew 80}} {
  set mean [region_mean $sinks $late_tables $early_tables]
  set added {}
  while {abs($target - $mean) > $tolerance} {
    set best ""
    foreach master $masters {
      set inst [delay_net $net $master ${prefix}_[llength $added]]
      estimate_parasitics -placement
      set delayed [region_mean $sinks $late_tables $early_tables]
      set slew [get_property [get_pins [$inst getName]/Y] slew_max]
      undelay_net $inst
      if {$slew > $max_slew} {
        continue
      }
      if {$delayed <= $target + $tolerance && abs($target - $delayed) < abs($target - $mean)
          && ($best eq "" || abs($target - $delayed) < abs($target - $best_mean))} {
        set best $master
        set best_mean $delayed
      }
    }
    if {$best eq ""} {
      break
    }
    lappend added [delay_net $net $best ${prefix}_[llength $added]]
    detailed_placement
    estimate_parasitics -placement
    set mean [region_mean $sinks $late_tables $early_tables]
  }
  estimate_parasitics -placement
  list $mean $added
}

# Cells of a clock gate's enable, from its ENA pin back to the registers
# that drive it and a register that alone drives one of those, directly or
# through an inverter (the first stage of a synchronizer). Logic that also
# drives other loads ends the walk. Returns the cells and, apart, the buffers on the way.
proc enable_cone {gate} {
  set cone {}
  set buffers {}
  set nets [list [[$gate findITerm ENA] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set inst [net_driver $net]
    if {$inst eq "" || $inst in $cone || $inst in $buffers} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isSequential]} {
      lappend cone $inst
      set ahead [sole_driver [$inst findITerm D]]
      if {$ahead ne "" && [string match INV* [[$ahead getMaster] getName]]} {
        set inverter $ahead
        set ahead [sole_driver [$inverter findITerm A]]
        if {$ahead ne "" && [[$ahead getMaster] isSequential]} {
          lappend cone $inverter
        }
      }
      if {$ahead ne "" && [[$ahead getMaster] isSequential]} {
        lappend cone $ahead
      }
      continue
    }
    if {[llength [$net getITerms]] > 2 || [llength $cone] + [llength $buffers] > 24} {
      continue
    }
    if {[string match BUF* [$master getName]]} {
      lappend buffers $inst
    } else {
      lappend cone $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  list $cone $buffers
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Cell that drives an input pin's net and nothing else.
proc sole_driver {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] != 2} {
    return ""
  }
  net_driver [$iterm getNet]
}

# Registers that a port reaches, or that reach it, through buffers (and on
# the way out inverters) alone. Returns them and, apart, those buffers and
# inverters from the pin on.
proc port_registers {port} {
  set registers {}
  set buffers {}
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$port getIoType] eq "OUTPUT"} {
      set inst [net_driver $net]
      if {$inst eq "" || $inst in $buffers} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
      } elseif {[regexp {^(BUF|INV)} $master] && ([llength [$net getITerms]] == 2 || ![llength $buffers])} {
        lappend buffers $inst
        lappend nets [[$inst findITerm A] getNet]
      }
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst in $buffers} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend registers $inst
        }
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  list $registers $buffers
}
