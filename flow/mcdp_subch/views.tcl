source flow/mcdp_subch/setup.tcl

# The views are timed without the driving cell of the slow library, which
# write_timing_model would count into every arc of the other corner too.
file mkdir $block_dir/views
set views_sdc $block_dir/views/views_[lindex $corners 0].sdc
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

# ROUTED LAYOUT
# Parasitics are read ahead of the constraints, so that the port budgets
# take the mean clock arrival of the extracted tree.
read_db $block_dir/$::env(VIEW_STAGE).odb
read_spef $block_dir/$::env(VIEW_STAGE).spef
set clock_tree_built 1
design_settings
set_propagated_clock [all_clocks]

# TIMING VIEW
set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name mcdp_subch_$corner $block_dir/views/mcdp_subch_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef $block_dir/views/mcdp_subch.lef
}
