set design mcdp
set sdc_files [list $::env(SDC_FUNC)]

# MACROS
# The register files have a typical view only, which serves both corners.
set regfiles {fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs [list $::env(SUBCH_LEF)]
set macro_libs(slow) [list $::env(SUBCH_LIB_SLOW)]
set macro_libs(fast) [list $::env(SUBCH_LIB_FAST)]
lappend macro_lefs {*}$::env(REGFILE_LEFS)
foreach regfile $regfiles {
  lappend macro_libs(slow) $::env(PLATFORM_DIR)/lib/NLDM/$regfile.lib
  lappend macro_libs(fast) $::env(PLATFORM_DIR)/lib/NLDM/$regfile.lib
}

# LAYERS
# The top routes on M1 to M7; M8 and M9 carry the supply mesh only.
set signal_layers M2-M7
set clock_layers M4-M7

# SCAN
# First stages of the synchronizers, which no chain may end on.
set first_stage_regexp {sync[^.]*\.stage\[0\]}

source flow/lib/setup.tcl
source flow/lib/stage.tcl

# SCAN ENABLE TREE
# The functional constraints hold scan_en at 0, so timing repair sees its
# nets as constant and may take out the buffers that slew repair put on
# them (1.8 ns of slew at SS on the final layout of runs/035). The tree,
# from the port down to the scan enable pins, is kept from repair between
# the slew repairs of placement and of the clock stage.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set nets {}
  set insts {}
  set waiting [list [$block findNet scan_en]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    lappend nets $net
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      lappend insts $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend waiting [$out getNet]
        }
      }
    }
  }
  return [list $nets $insts]
}

proc protect_scan_enable {protect} {
  lassign [scan_enable_tree] nets insts
  foreach object [concat $nets $insts] {
    $object setDoNotTouch $protect
  }
  puts "scan: scan_en tree of [llength $insts] buffers on [llength $nets] nets [expr {$protect ? {kept from} : {open to}}] repair"
}

# PORT BUFFERS
# Every input port but the clocks is to meet a buffer and nothing else.
# Timing repair moved logic onto the nets of mesh0_req_valid and
# mesh0_rsp_ready ahead of their buffers (runs/035). After each repair, a
# port whose net has other loads gets a buffer of its own after the port,
# and every port net and its buffer are kept from later repair.
proc guard_port_buffers {} {
  set block [ord::get_db_block]
  set added 0
  set kept 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} continue
    if {[regexp {^(fclk|dclk[0-9])$} [$port getName]]} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
    if {![llength $loads]} continue
    if {[llength $loads] > 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      $net setDoNotTouch 0
      set found [get_nets -quiet [$net getName]]
      if {$found eq ""} {
        set found [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
      }
      if {$found eq ""} {
        error "ports: net [$net getName] of port [$port getName] not found by name"
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $found -buffer_name port_buffer -net_name port_buffer_net
      incr added
    }
    $net setDoNotTouch 1
    foreach term [$net getITerms] {
      [$term getInst] setDoNotTouch 1
    }
    incr kept
  }
  puts "ports: $added buffers added after repair, $kept input port nets kept from repair"
}
