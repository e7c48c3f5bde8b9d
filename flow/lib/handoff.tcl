set mode $::env(MODE)
set constraints constraints/${design}_$mode.sdc
set sdc_files [list $constraints]

# FINAL LAYOUT
# Every corner is loaded, so that each reference register below is the one
# nearest the mean clock arrival at all of them.
read_db $block_dir/final.odb
read_spef $block_dir/final.spef
set clock_tree_built 1
design_settings
set_propagated_clock [all_clocks]

# REFERENCE REGISTERS
# The port budgets count from the register nearest the mean clock arrival,
# which the sign-off's helper finds on the layout as the constraints are
# read. The written copy names those registers instead, so that it reads
# without the helper. All else is the file as committed.
set references {}
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  if {[llength $words] != 4} {
    error "handoff: [get_name $clock] has no register to count its port budgets from"
  }
  lappend references [get_name $clock] [get_full_name [lindex $words 3]]
}

file mkdir $block_dir/views
set source [open $constraints]
set target [open $block_dir/views/${design}_$mode.sdc w]
set replaced 0
foreach line [split [string trimright [read $source] \n] \n] {
  if {[string trim $line] ne "source /opt/signoff/sdc.tcl"} {
    puts $target $line
    continue
  }
  puts $target "# Port budgets count from these clock pins, those of the registers nearest"
  puts $target "# the mean clock arrival at SS, TT and FF on the final layout."
  puts $target "proc at_mean_arrival {clock} {"
  puts $target "  set pins {"
  foreach {name pin} $references {
    puts $target "    $name {$pin}"
  }
  puts $target "  }"
  puts $target "  list -clock \$clock -reference_pin \[get_pins \[dict get \$pins \$clock\]\]"
  puts $target "}"
  incr replaced
}
close $source
close $target
if {$replaced != 1} {
  error "handoff: $constraints sources the sign-off's helper $replaced times, expected once"
}
puts "handoff: [expr {[llength $references] / 2}] clocks' reference registers written into ${design}_$mode.sdc"

if {$mode ne "func"} {
  return
}

# CLOCK ARRIVAL
# Mean arrival of each clock at its registers from the block's clock pin,
# midway between early and late, from which the port budgets count.
set out [open $block_dir/views/${design}_clock_arrival.txt w]
puts $out [format "%-6s %-5s %8s  %s" clock corner mean_ps reference]
foreach {name pin} $references {
  foreach corner $corners {
    puts $out [format "%-6s %-5s %8.1f  %s" $name $corner [mean_clock_arrival $name $corner] $pin]
  }
}
close $out
puts [exec cat $block_dir/views/${design}_clock_arrival.txt]

# NETLISTS
# Cells without a signal pin (fill, decap and taps) are physical only.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $block_dir/views/$design.v
write_verilog -include_pwr_gnd $block_dir/views/${design}_physical.v
