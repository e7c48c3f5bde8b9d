set start [clock seconds]
set corner $::env(CORNER)
set mode $::env(MODE)
set failures {}
proc fail {message} {
  puts "flat_timing: $message"
  lappend ::failures $message
}

# PARTITION CONSTRAINTS
proc partition_ignore {args} {
  return {}
}

# Ports of the partition are the instance's pins.
proc partition_objects {instance command args} {
  if {[llength $args] != 1} {
    error "$command $args: only a list of names is taken"
  }
  set names [lmap name [lindex $args 0] {string cat $instance / $name}]
  set objects [expr {$command eq "get_cells" ? [get_cells -quiet $names] : [get_pins -quiet $names]}]
  if {![llength $objects]} {
    error "$command [lindex $args 0] finds nothing in $instance"
  }
  return $objects
}

# Each partition clock is the top clock that reaches the cells on its port.
proc partition_clock {instance args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set clocks {}
  set iterator [[lindex $args end 0] connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf]} {
      lappend clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
    }
  }
  $iterator finish
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "$instance: clocks {$clocks} reach the port of its clock $name"
  }
  set ::clock_map($name) $clocks
}

proc partition_clocks {names} {
  get_clocks [lmap name $names {set ::clock_map($name)}]
}

# Exceptions are kept until every instance's clocks are found, since each
# query of a clock after an exception times the whole chip again.
proc partition_exception {instance command args} {
  lappend ::partition_exceptions [linsert $args 0 $command]
  incr ::exceptions($instance)
}

# Time and memory after each step, for the log.
proc progress {step} {
  set status [open /proc/self/status]
  regexp {VmRSS:\s+(\d+)} [read $status] -> kilobytes
  close $status
  puts [format "progress %-12s %6d s %6d MB" $step [expr {[clock seconds] - $::start}] [expr {$kilobytes / 1024}]]
}

# The partition instance that a pin or cell lies in, or top.
proc level {name} {
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return top
}

# INPUTS
foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC PARTITION_SDC INSTANCES REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  } elseif {$name ni {INSTANCES REPORT} && ![file readable $::env($name)]} {
    fail "input $::env($name) ($name) is missing"
  }
}
if {[llength $failures]} {
  exit 1
}
if {[info exists ::env(THREADS)]} {
  sta::set_thread_count $::env(THREADS)
}

if {[catch {
  # CELLS AND MACROS
  # The register files have a typical view only, which serves both corners.
  set platform $::env(PLATFORM_DIR)
  array set process {slow SS fast FF}
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_$process($corner)_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_$process($corner)_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$process($corner)_nldm_211120.lib.gz
    }
  }
  foreach regfile {fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$regfile.lib
  }

  # NETLISTS
  # The partition's netlist defines its module, so every instance of it is
  # linked through to its cells.
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design mcdp
  set partitions {}
  set iterator [[sta::top_instance] child_iterator]
  while {[$iterator has_next]} {
    set instance [$iterator next]
    if {![$instance is_leaf]} {
      lappend partitions [get_full_name $instance]
    }
  }
  $iterator finish
  set partitions [lsort -dictionary $partitions]

  progress linked

  # Fill, decap and tap cells have no timing view; any other cell without
  # one would drop out of the timing unseen.
  array set unmodelled {}
  set iterator [sta::leaf_instance_iterator]
  while {[$iterator has_next]} {
    set instance [$iterator next]
    if {[$instance liberty_cell] eq "NULL"} {
      set cell [get_name [$instance cell]]
      if {![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
        incr unmodelled($cell)
      }
    }
  }
  $iterator finish
  foreach cell [lsort [array names unmodelled]] {
    fail "$unmodelled($cell) instances of $cell have no timing view"
  }

  # PARASITICS
  # The top's file comes first: each partition's file then joins its port
  # nets to the top's nets at the partition pins. The partitions' networks
  # are reduced as they are read, as the default delay calculation would
  # reduce them anyway. The top's are kept whole, because a top net reduced
  # early takes in no partition's piece after it.
  read_spef $::env(TOP_SPEF)
  foreach instance $::env(INSTANCES) {
    read_spef -reduce -path $instance $::env(PARTITION_SPEF)
  }

  # The report takes seconds here and more than 25 minutes once the chip
  # is timed.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}

  progress parasitics

  # CONSTRAINTS
  set clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  progress constraints

  # The timer passes no edge through a clock gate whose test enable is held
  # at 1, as the shift constraints hold scan_en, and the gated registers then
  # have no arrival. Every gate is open in shift, so the case is lifted here.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # PARTITION EXCEPTIONS
  # The top's constraints leave out the partitions' clock crossings, which
  # they would time as synchronous paths. The partition's own constraints
  # are run on each instance in an interpreter that knows only their object
  # queries and exceptions. Clocks, derates, modes and port budgets come
  # from the top and are skipped; a command that is neither stops the check.
  set partition_sdc [read [set file [open $::env(PARTITION_SDC)]]]
  close $file
  set ignored {source at_mean_arrival create_generated_clock set_clock_uncertainty set_clock_latency
    set_timing_derate set_case_analysis set_driving_cell set_load set_input_transition set_input_delay
    set_output_delay set_max_transition set_max_fanout set_max_capacitance set_propagated_clock
    all_inputs all_outputs get_lib_cells}
  set partition_exceptions {}
  foreach instance $partitions {
    set sdc_interp [interp create]
    foreach command $ignored {
      $sdc_interp alias $command partition_ignore
    }
    foreach command {get_cells get_pins get_ports} {
      $sdc_interp alias $command partition_objects $instance $command
    }
    $sdc_interp alias create_clock partition_clock $instance
    $sdc_interp alias get_clocks partition_clocks
    foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
      $sdc_interp alias $command partition_exception $instance $command
    }
    array unset clock_map
    set exceptions($instance) 0
    if {[catch {$sdc_interp eval $partition_sdc} message]} {
      error "partition constraints on $instance: $message"
    }
    interp delete $sdc_interp
    if {!$exceptions($instance)} {
      fail "no exceptions taken from $::env(PARTITION_SDC) for $instance"
    }
  }

  # The timer reads the calling command back as a list, so it is run as one.
  foreach command $partition_exceptions {
    uplevel #0 $command
  }

  progress exceptions

  # SLACK
  # Every clock's group and the groups of the exceptions, setup and hold at
  # this corner; a clock without a timed path fails. Each search frees the
  # paths of the one before, so a path is read before the next search.
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set lines {}
  set crossings {}
  set paths_text ""
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    foreach {check delay} {setup max hold min} {
      set worst [find_timing_paths -path_group [list $group] -path_delay $delay]
      if {![llength $worst]} {
        if {$group in $clocks} {
          fail "$group has no $check path at $corner in $mode"
        }
        lappend lines [format "%-14s %-6s %10s %12s %8s" $group $check none - -]
        lappend crossings [format "%-14s %-6s %10s" $group $check none]
        continue
      }
      set worst [lindex $worst 0]
      set slack [get_property $worst slack]
      set ends "[get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
      if {![string is double -strict $slack]} {
        fail "$group $check slack '$slack' is not a number"
        continue
      }
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_group [list $group] -path_delay $delay \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set path_slack [get_property $path slack]
        if {$path_slack < 0} {
          set total [expr {$total + $path_slack}]
          incr failing
        }
      }
      lappend lines [format "%-14s %-6s %10.1f %12.1f %8d  %s" $group $check $slack $total $failing $ends]

      # The worst path between two levels among the group's worst endpoints.
      set crossing [format "%-14s %-6s %10s" $group $check none]
      foreach path [find_timing_paths -path_group [list $group] -path_delay $delay \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        if {[level $from] ne [level $to]} {
          set crossing [format "%-14s %-6s %10.1f  %s %s" $group $check [get_property $path slack] $from $to]
          break
        }
      }
      lappend crossings $crossing
      if {$slack < 0} {
        fail [format "%s %s slack %.1f ps, %d endpoints failing, at %s in %s" $group $check $slack $failing $corner $mode]
      }
      with_output_to_variable text [list report_checks -path_group [list $group] -path_delay $delay -fields {cap slew} -digits 1]
      append paths_text $text
    }
  }

  progress slack

  # ANNOTATION
  # Drivers whose nets took no parasitics, whole or in part. A net that
  # crosses a partition's boundary takes its parasitics from both files, and
  # the report does not tell which one fell short, so it is counted with
  # the partitions of its loads without parasitics, or else with its
  # driver's level. A net without
  # loads has no wire, and a driver without a clocked arrival (a tie cell, a
  # port without a budget) starts no timed path, so its parasitics change no
  # slack. Any other fails.
  set levels [concat top $partitions]
  foreach level $levels {
    foreach kind {unannotated partial no_load unclocked timed} {
      set count($level,$kind) 0
    }
  }
  set drivers {}
  set kind ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> number heading]} {
      set kind [lindex $heading 0]
      set expected($kind) $number
      set listed($kind) 0
    } elseif {[regexp {^ (\S+)$} $line -> name] && $kind ne ""} {
      lappend drivers [list $kind $name]
      incr listed($kind)
    } elseif {[regexp {^  (\S+)$} $line -> name] && $kind eq "partially"} {
      lset drivers end end+1 $name
    } elseif {[string trim $line] ne ""} {
      fail "annotation report line '$line' not understood"
    }
  }
  foreach kind {unannotated partially} {
    if {![info exists expected($kind)]} {
      fail "annotation report has no count of $kind annotated drivers"
    } elseif {$expected($kind) != $listed($kind)} {
      fail "annotation report announces $expected($kind) $kind annotated drivers and lists $listed($kind)"
    }
  }
  foreach entry $drivers {
    set names [lassign $entry kind driver]
    set owners [lsearch -all -inline -not [lmap name $names {level $name}] top]
    if {![llength $owners]} {
      set owners [level $driver]
    }
    set pin [sta::find_pin $driver]
    if {$pin eq "NULL"} {
      fail "annotation report names $driver, which is not a pin"
      continue
    }
    set vertex [lindex [$pin vertices] end]
    set loads 0
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
    # A timed pin can hold thousands of paths, one for each clock pin
    # behind it, so the search stops at the first clocked one.
    set class [expr {$loads ? "unclocked" : "no_load"}]
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {$class eq "unclocked" && [$paths has_next]} {
        if {![string match "* unclocked *" [[$paths next] tag]]} {
          set class timed
        }
      }
      $paths finish
    }
    foreach level [lsort -unique $owners] {
      incr count($level,[expr {$kind eq "partially" ? "partial" : "unannotated"}])
      incr count($level,$class)
      if {$class eq "timed" && ![info exists first($level)]} {
        set first($level) $driver
      }
    }
  }
  foreach level $levels {
    if {$count($level,timed)} {
      fail "$level has $count($level,timed) timed nets without full parasitics (first $first($level))"
    }
  }
  progress annotation
} message]} {
  fail $message
  exit 1
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "corner $corner mode $mode"
puts $report "top $::env(TOP_NETLIST) $::env(TOP_SPEF)"
puts $report "partition $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF) $::env(PARTITION_SDC)"
puts $report "partition_spef_read [join $::env(INSTANCES)]"
puts $report ""
puts $report [format "%-14s %-6s %10s %12s %8s  %s" group check worst_ps total_ps failing "worst path"]
puts $report [join $lines \n]
puts $report ""
puts $report "worst path between levels among each group's 1000 worst endpoints"
puts $report [join $crossings \n]
puts $report ""
puts $report [format "%-10s %11s %8s %8s %10s %6s %10s" level unannotated partial no_load unclocked timed exceptions]
foreach level $levels {
  puts $report [format "%-10s %11d %8d %8d %10d %6d %10s" $level $count($level,unannotated) $count($level,partial) \
    $count($level,no_load) $count($level,unclocked) $count($level,timed) \
    [expr {[info exists exceptions($level)] ? $exceptions($level) : "-"}]]
}
puts $report ""
foreach message $failures {
  puts $report "failed $message"
}
puts $report "failures [llength $failures]"
close $report
set paths_file [open [file rootname $::env(REPORT)].paths w]
puts $paths_file $paths_text
close $paths_file
puts [exec cat $::env(REPORT)]
if {[llength $failures]} {
  exit 1
}

