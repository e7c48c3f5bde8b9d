# CLOCKS
create_clock -name fclk -period 666.6 [get_ports fclk]
foreach c {0 1 2 3} {
  create_clock -name dclk$c -period 1428.5 [get_ports dclk$c]
}
set_clock_uncertainty -setup 20 [get_clocks fclk]
set_clock_uncertainty -setup 40 [get_clocks {dclk0 dclk1 dclk2 dclk3}]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files have a typical view only, so their own delays take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# MODE
# Scan enable is held low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# MESH PORTS
set fclk_edge [at_mean_arrival fclk]
set mesh_inputs [get_ports {mesh*_req_valid mesh*_req_write mesh*_req_id mesh*_req_addr mesh*_req_sector mesh*_req_data mesh*_rsp_ready}]
set mesh_outputs [get_ports {mesh*_req_ready mesh*_rsp_valid mesh*_rsp_id mesh*_rsp_data mesh*_rsp_error}]
set_input_delay {*}$fclk_edge -max 267 $mesh_inputs
set_input_delay {*}$fclk_edge -min 0 $mesh_inputs
set_output_delay {*}$fclk_edge -max 267 $mesh_outputs
set_output_delay {*}$fclk_edge -min 0 $mesh_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata ahb_hresp}]
set_input_delay {*}$fclk_edge -max 367 $ahb_inputs
set_input_delay {*}$fclk_edge -min 0 $ahb_inputs
set_output_delay {*}$fclk_edge -max 367 $ahb_outputs
set_output_delay {*}$fclk_edge -min 0 $ahb_outputs

# SCHEDULER PORTS
# Subchannels 2c and 2c+1 run on dclk<c>.
foreach c {0 1 2 3} {
  set dclk_edge($c) [at_mean_arrival dclk$c]
  foreach s [list [expr {2 * $c}] [expr {2 * $c + 1}]] {
    set sch_inputs [get_ports "sch${s}_call_valid sch${s}_call_tag sch${s}_flush_ack"]
    set sch_outputs [get_ports "sch${s}_ntc_* sch${s}_rd_permit sch${s}_flush_req"]
    set_input_delay {*}$dclk_edge($c) -max 714 $sch_inputs
    set_input_delay {*}$dclk_edge($c) -min 0 $sch_inputs
    set_output_delay {*}$dclk_edge($c) -max 714 $sch_outputs
    set_output_delay {*}$dclk_edge($c) -min 0 $sch_outputs
  }
}

# DFI PORTS
foreach c {0 1 2 3} {
  foreach s [list [expr {2 * $c}] [expr {2 * $c + 1}]] {
    set dfi_inputs [get_ports "dfi${s}_rddata_valid dfi${s}_rddata"]
    set dfi_outputs [get_ports "dfi${s}_wrdata_en dfi${s}_wrdata"]
    set_input_delay {*}$dclk_edge($c) -max 643 $dfi_inputs
    set_input_delay {*}$dclk_edge($c) -min 0 $dfi_inputs
    set_output_delay {*}$dclk_edge($c) -max 643 $dfi_outputs
    set_output_delay {*}$dclk_edge($c) -min 0 $dfi_outputs
  }
}

# SCAN PORTS
# Chains 0 to 7 shift on fclk and chains 8 to 11 on dclk0 to dclk3. In functional mode the ports
# carry no data. They keep a small outside delay of 133 ps (a fifth of the fclk period) on their
# chain's clock, so that they stay constrained and their hold is checked.
foreach chain {0 1 2 3 4 5 6 7} {
  set_input_delay {*}$fclk_edge -max 133 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$fclk_edge -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$fclk_edge -max 133 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$fclk_edge -min 0 [get_ports "scan_out\[$chain\]"]
}
foreach c {0 1 2 3} {
  set chain [expr {8 + $c}]
  set_input_delay {*}$dclk_edge($c) -max 133 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$dclk_edge($c) -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$dclk_edge($c) -max 133 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$dclk_edge($c) -min 0 [get_ports "scan_out\[$chain\]"]
}

# With scan_en held at 0, every scan flop takes its functional input, so no register samples a
# scan input, and nothing outside samples a chain output in this mode. Their setup checks are
# removed here and kept in the shift mode; an assertion in the top checks that scan_en stays 0
# in every functional run of the testbench.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# RESETS
# The resets assert asynchronously and are released through their synchronizers, so they have no
# outside delay: each is given 0 ps on the clock that it is synchronized to, without the clock's
# latency, which the bounds below ignore.
set_input_delay -clock fclk 0 [get_ports fclk_rst_n]
foreach c {0 1 2 3} {
  set_input_delay -clock dclk$c 0 [get_ports dclk${c}_rst_n]
}

# Each reset is bounded toward every synchronizer that it clears by one period of that
# synchronizer's clock, so that its assertion reaches the synchronizer within that cycle. Its
# hold check is removed. fclk_rst_n clears the block and gate synchronizers on fclk and the four
# channel synchronizers, which release the partitions' drst_n and the scheduler port registers
# on dclk0 to dclk3. dclk<c>_rst_n clears its channel synchronizer on dclk<c> and the channel's
# view in fclk, which forces the gates on ahead of the partitions' report of the reset.
set_max_delay -ignore_clock_latency 666.6 -from [get_ports fclk_rst_n]
set_max_delay -ignore_clock_latency 1428.5 -from [get_ports fclk_rst_n] -to [get_clocks {dclk0 dclk1 dclk2 dclk3}]
set_false_path -hold -from [get_ports fclk_rst_n]
foreach c {0 1 2 3} {
  set_max_delay -ignore_clock_latency 666.6 -from [get_ports dclk${c}_rst_n]
  set_max_delay -ignore_clock_latency 1428.5 -from [get_ports dclk${c}_rst_n] -to [get_clocks dclk$c]
  set_false_path -hold -from [get_ports dclk${c}_rst_n]
}
