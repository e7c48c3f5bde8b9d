# Constraints, wires and layers of a design just read.
proc design_settings {} {
  foreach sdc $::sdc_files {
    read_sdc $sdc
  }
  source $::platform/setRC.tcl
}

proc read_netlist {netlist} {
  read_verilog $netlist
  link_design $::design
  design_settings
}

proc read_stage {name} {
  read_db $::block_dir/$name.odb
  design_settings
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
  write_db $::block_dir/$name.odb
  write_verilog $::block_dir/$name.v
  write_def $::block_dir/$name.def
}
