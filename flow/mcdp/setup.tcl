set design mcdp
set sdc_files [list $::env(SDC_FUNC)]

# MACROS
# The register files have a typical view only, which serves both corners.
set regfiles {fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs [list $::env(SUBCH_LEF)]
set macro_libs(slow) [list $::env(SUBCH_LIB_SLOW)]
set macro_libs(fast) [list $::env(SUBCH_LIB_FAST)]
foreach regfile $regfiles {
  lappend macro_lefs $::env(PLATFORM_DIR)/lef/$regfile.lef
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
