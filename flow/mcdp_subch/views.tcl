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
# Every layer the partition uses is closed over the whole die but for the
# pins, so that the top routes only above M5 there. With its shapes alone
# the abstract left gaps on M2 to M5 that the top's router counted as room.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $block_dir/views/mcdp_subch.lef
}
