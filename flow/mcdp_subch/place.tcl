source flow/mcdp_subch/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

read_stage floorplan

# PORT REGISTERS
# Each fclk port has its register at the pin, and an output has only 150 ps
# from that register's clock. The nets between such a port and its register
# count eight times in placement, which draws the register to the pin
# against its other nets (data, enable feedback and scan).
set port_pattern {^(req_|wr_data|cfg_|frst_n$|bank[01]_req_|rd_|credit_return$|in_reset$)}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {![regexp $port_pattern [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  $net setWeight 8
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  for {set depth 0} {$depth < 2} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    $net setWeight 8
  }
}

# GLOBAL PLACEMENT
# The scan enable is left alone until its own tree is built below.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.68

# SCAN CHAINS
# One chain per clock, stitched in placed order, then placed again.
file delete $block_dir/scan_chains.txt
stitch_chain 0 fclk {scan_in[0]} {scan_out[0]}
stitch_chain 1 dclk {scan_in[1]} {scan_out[1]}

# PORT BUFFERS
# Each port bit gets its own buffer, the scan ports too, so they come after
# the stitching. The scan enable, held by case analysis, gets its tree below.
# Outputs get a fast LVT buffer, since each fclk output has only 150 ps
# from its register's clock; inputs keep a slower one, whose delay counts
# towards their hold.
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_L

# Setup repair took the buffers out of a few late port paths (wr_tag), which
# left those ports on logic, so the buffers are kept as they are.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUFx4* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
unset_dont_touch [get_nets scan_en]
buffer_tree scan_en BUFx4f_ASAP7_75t_R 24
global_connect
global_placement -timing_driven -incremental -density 0.68

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
global_connect
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_slack slow $block_dir/placed_slack.rpt
report_vt_share $block_dir/placed_vt.rpt
report_design_area
report_checks -corner slow -path_delay max -group_path_count 3 > $block_dir/placed_paths.rpt
report_flow_checks placed

save_stage placed
