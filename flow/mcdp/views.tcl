# The typical corner serves the timing views only, so the layout stages
# leave its views out; the register files' typical view serves it as well.
set macro_libs(typ) [list $::env(SUBCH_LIB_TYP)]
foreach regfile {fakeregfile_64x64 fakeregfile_128x64} {
  lappend macro_libs(typ) $::env(PLATFORM_DIR)/lib/NLDM/$regfile.lib
}
source flow/mcdp/setup.tcl

# The views are timed without the input driving cell, which
# write_timing_model would count into every arc of the block.
set corner [lindex $corners 0]
set views_sdc $block_dir/views_$corner.sdc
set source [open [lindex $sdc_files 0]]
set target [open $views_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
set sdc_files [list $views_sdc]

# FINAL LAYOUT
read_db $block_dir/final.odb
read_spef $block_dir/final.spef
set clock_tree_built 1
design_settings
set_propagated_clock [all_clocks]

# TIMING VIEW
file mkdir $block_dir/views
write_timing_model -corner $corner -library_name mcdp_$corner $block_dir/views/mcdp_$corner.lib

# ABSTRACT
# Every layer carries the block's wires or supply mesh over the whole die.
# Shapes are kept within 5 um of the edges, where the pins are reached from
# outside, and each layer is closed inside that band.
if {$corner eq "slow"} {
  write_abstract_lef -edge_detail 5 $block_dir/views/mcdp.lef
}
