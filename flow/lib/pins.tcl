# Port names that match a regular expression, buses in index order.
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Two lists taken bit by bit in turn; the longer one's tail goes last.
proc interleave {first second} {
  set merged {}
  set count [expr {max([llength $first], [llength $second])}]
  for {set i 0} {$i < $count} {incr i} {
    if {$i < [llength $first]} {
      lappend merged [lindex $first $i]
    }
    if {$i < [llength $second]} {
      lappend merged [lindex $second $i]
    }
  }
  return $merged
}

# Spans of x (or y), in DBU, that the supply straps of a layer take,
# widened by the given margin.
proc strap_spans {layer_name margin {axis x}} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          if {$axis eq "x"} {
            lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
          } else {
            lappend spans [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
          }
        }
      }
    }
  }
  return $spans
}

# Pins on the north or south edge, in the order given, spread evenly from
# x_from to x_to (um). Layers are taken in turn, each pin on a free track
# that keeps one empty track to the last pin of its layer and clears the
# straps of that layer. A layer may have its own pin depth (um).
proc edge_pins {edge names x_from x_to layers {depths {}}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]

  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set pattern [[$block findTrackGrid $layer] getGridPatternX 0]
    set origin($layer_name) [lindex $pattern 0]
    set step($layer_name) [lindex $pattern 2]
    set width($layer_name) [$layer getWidth]
    set last($layer_name) -1000000
    set depth($layer_name) 0.4
    set margin [$layer getSpacing]
    if {[dict exists $depths $layer_name]} {
      set depth($layer_name) [dict get $depths $layer_name]
      # A long pin beside a strap needs the spacing of a long parallel
      # run, so it keeps a free track to the strap.
      set margin [expr {[$layer getSpacing] + [$layer getPitch]}]
    }
    set blocked($layer_name) [strap_spans $layer_name $margin]
  }

  set count [llength $names]
  set pitch [expr {($x_to - $x_from) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    set layer_name [lindex $layers [expr {$i % [llength $layers]}]]
    set x [expr {round(($x_from + ($i + 0.5) * $pitch) * $dbu)}]
    set track [expr {max(round(double($x - $origin($layer_name)) / $step($layer_name)), $last($layer_name) + 2)}]
    while 1 {
      set x [expr {$origin($layer_name) + $track * $step($layer_name)}]
      set low [expr {$x - $width($layer_name) / 2}]
      set high [expr {$x + $width($layer_name) / 2}]
      set clear 1
      foreach span $blocked($layer_name) {
        if {$high > [lindex $span 0] && $low < [lindex $span 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
      incr track
    }
    set last($layer_name) $track
    if {$edge eq "north"} {
      set y [expr {[$die yMax] / double($dbu) - $depth($layer_name) / 2}]
    } else {
      set y [expr {[$die yMin] / double($dbu) + $depth($layer_name) / 2}]
    }
    place_pin -pin_name [lindex $names $i] -layer $layer_name \
      -location [list [expr {$x / double($dbu)}] $y] \
      -pin_size [list [expr {$width($layer_name) / double($dbu)}] $depth($layer_name)]
  }
}
