# Net on a block port, made if the port has none.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Every flop becomes its scan twin in place, under the same name, with its
# scan enable on the given port. ASAP7's scan flops have the data polarity
# of the QN flops that they replace.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L)$} $master_name -> edge size vt]} {
      continue
    }
    set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${vt}]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped"
}

# Port that clocks a flop, through buffers, inverters and clock gates.
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Flops in a snake through bands of rows, west to east then back.
proc snake_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A synchronizer's first stage: a flop whose data comes, through buffers
# and inverters only, from a flop on another clock.
proc first_stage {inst} {
  set term [$inst findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return [expr {[clock_source $driver] ne [clock_source $inst]}]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set term [$driver findITerm A]
  }
  return 0
}

# Stitch one chain of scan flops in placed order: those given, or else all
# on a clock port. It ends on a port or on a pin of a hardened block
# (INSTANCE/PIN). A chain must not end on a synchronizer's first stage,
# whose output may be metastable. Each scan flop inverts in shift, so a
# chain of odd length gets an inverter ahead of its end. The chains are
# listed in the block folder for the shift simulation.
proc stitch_chain {chain clock scan_in scan_out {flops {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  if {$flops eq ""} {
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]] && [clock_source $inst] eq $clock} {
        lappend flops $inst
      }
    }
  }
  set flops [snake_order $flops [expr {round(2.7 * $dbu)}]]
  if {[first_stage [lindex $flops end]]} {
    for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
      set inst [lindex $flops $i]
      if {![first_stage $inst]} {
        set flops [lreplace $flops $i $i]
        lappend flops $inst
        break
      }
    }
  }

  set previous [port_net $scan_in]
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    set previous [$output getNet]
  }
  set last [lindex $flops end]

  # The RTL ties a scan output low, or joins the block pin to the scan input.
  if {[string first / $scan_out] >= 0} {
    lassign [split $scan_out /] inst_name pin_name
    set out_term [[$block findInst $inst_name] findITerm $pin_name]
  } else {
    set out_term [$block findBTerm $scan_out]
  }
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    set terms [$old getITerms]
    if {[llength $terms] == 1} {
      set tie [[lindex $terms 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set inverted [expr {[llength $flops] % 2}]
  if {$inverted} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_out_inverter_$chain]
    $inverter setLocation {*}[$last getLocation]
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $previous
    set previous [odb::dbNet_create $block scan_out_net_$chain]
    [$inverter findITerm Y] connect $previous
  }
  $out_term connect $previous

  set report [open $::block_dir/scan_chains.txt a]
  puts $report "chain $chain clock $clock length [llength $flops] scan_in $scan_in scan_out $scan_out end_inverter $inverted"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  close $report
  puts "scan: chain $chain on $clock, [llength $flops] flops"
}

# Buffer tree of our own for a net without timing in the functional mode,
# such as the scan enable: sinks are grouped in placed order, a buffer at the
# middle of each group, level by level up to the port.
proc buffer_tree {net_name master_name fanout} {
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
    set ordered [snake_order $sinks [expr {round(2.7 * [[ord::get_db_tech] getDbUnitsPerMicron])}]]
    set sinks {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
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
