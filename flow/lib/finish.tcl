# Fill, router check, the final database and netlist, extraction and the
# final reports, the same at both levels.
proc finish_layout {} {
  set ::clock_tree_built 1
  read_stage $::env(FINISH_FROM)
  set_propagated_clock [all_clocks]

  # FILL
  # A level names its fill cells in ::fill_cells, widest first; by default
  # plain fillers of each threshold, whose implant a gap takes from its
  # neighbours.
  if {![info exists ::fill_cells]} {
    set ::fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  }
  filler_placement $::fill_cells
  global_connect
  check_placement

  # ROUTER CHECK
  drt::check_drc -output_file $::block_dir/final_drc.rpt

  # The database and DEF are written before extraction, which drops the
  # router's patches.
  write_db $::block_dir/final.odb
  write_def $::block_dir/final.def
  write_verilog $::block_dir/final.v

  # TIMING
  if {![info exists ::extraction_options]} {
    set ::extraction_options {}
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules {*}$::extraction_options
  write_spef $::block_dir/final.spef
  read_spef $::block_dir/final.spef
  report_clock_slack slow $::block_dir/final_slack.rpt
  report_clock_hold $::corners $::block_dir/final_hold.rpt
  report_checks -corner slow -path_delay max -group_path_count 3 > $::block_dir/final_paths.rpt
  report_checks -corner fast -path_delay min -group_path_count 3 > $::block_dir/final_hold_paths.rpt
  report_vt_share $::block_dir/final_vt.rpt
  report_flow_checks final $::block_dir/final_drc.rpt
  report_design_area
}
