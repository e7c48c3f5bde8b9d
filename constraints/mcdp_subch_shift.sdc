# CLOCKS
create_clock -name fclk -period 10000 [get_ports fclk]
create_clock -name dclk -period 10000 [get_ports dclk]
set_clock_uncertainty -setup 20 [get_clocks fclk]
set_clock_uncertainty -setup 40 [get_clocks dclk]
set_clock_uncertainty -hold 8 [get_clocks {fclk dclk}]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan enable is held high while the chains shift, and both resets are held
# released, so that the chains shift through every register.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {frst_n drst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# FCLK INPUTS
# Requests, write lines and register access come from top registers up to
# 400 um away, and the grants and the reset from the centre of the block.
# Each is registered at the pin, which takes 188.6 ps of the cycle with the
# delay that its hold needs, and the top takes the rest.
# All functional ports keep their functional budgets while the chains shift.
set fclk_edge [at_mean_arrival fclk]
set fclk_inputs [get_ports {req_* wr_data cfg_sel cfg_write cfg_addr cfg_wdata frst_n bank0_req_grant bank1_req_grant rd_grant}]
set_input_delay {*}$fclk_edge -max 458 $fclk_inputs
set_input_delay {*}$fclk_edge -min 0 $fclk_inputs

# The landing valid and tag are compared with the waiting calls ahead of
# their register, so they keep 290 ps.
set landing_inputs [get_ports {wr_valid wr_tag}]
set_input_delay {*}$fclk_edge -max 356.6 $landing_inputs
set_input_delay {*}$fclk_edge -min 0 $landing_inputs

# FCLK OUTPUTS
# Every fclk output goes 300 to 400 um across the top. Each leaves a
# register at the pin, which takes 150 ps of the cycle, and the top takes the
# rest.
set fclk_outputs [get_ports {credit_return in_reset cfg_rdata rd_valid rd_port rd_slot rd_error rd_data
  bank0_req_valid bank0_req_slot bank0_req_tag bank1_req_valid bank1_req_slot bank1_req_tag rd_req rd_req_port}]
set_output_delay {*}$fclk_edge -max 496.6 $fclk_outputs
set_output_delay {*}$fclk_edge -min 0 $fclk_outputs

# SCHEDULER INTERFACE
# The top's scheduler port registers stand at the west edge of the block.
set dclk_edge [at_mean_arrival dclk]
set sch_inputs [get_ports {drst_n sch_call_* sch_flush_ack}]
set sch_outputs [get_ports {sch_ntc_* sch_rd_permit sch_flush_req}]
set_input_delay {*}$dclk_edge -max 563 $sch_inputs
set_input_delay {*}$dclk_edge -min 0 $sch_inputs
set_output_delay {*}$dclk_edge -max 443 $sch_outputs
set_output_delay {*}$dclk_edge -min 0 $sch_outputs

# DFI INTERFACE
# The DFI pins are block ports through one buffer.
set dfi_inputs [get_ports {dfi_rddata_valid dfi_rddata}]
set dfi_outputs [get_ports {dfi_wrdata_en dfi_wrdata}]
set_input_delay {*}$dclk_edge -max 703 $dfi_inputs
set_input_delay {*}$dclk_edge -min 0 $dfi_inputs
set_output_delay {*}$dclk_edge -max 703 $dfi_outputs
set_output_delay {*}$dclk_edge -min 0 $dfi_outputs

# SCAN PORTS
# Chain 0 shifts on fclk and chain 1 on dclk. The tester takes 30% of the shift period on each side.
set_input_delay {*}$fclk_edge -max 3000 [get_ports {scan_in[0]}]
set_input_delay {*}$fclk_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fclk_edge -max 3000 [get_ports {scan_out[0]}]
set_output_delay {*}$fclk_edge -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$dclk_edge -max 3000 [get_ports {scan_in[1]}]
set_input_delay {*}$dclk_edge -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$dclk_edge -max 3000 [get_ports {scan_out[1]}]
set_output_delay {*}$dclk_edge -min 0 [get_ports {scan_out[1]}]

# CROSSINGS
# Every path between fclk and dclk starts at one of the registers below. The inputs of the
# synchronizers (Gray pointers, toggles and the reset handshake) are bounded to one fclk period,
# the shorter one, so that successive codes reach the first stage in order. Their hold checks
# are removed, since the first stage samples them asynchronously.
set sync_to_dclk [get_cells {u_reset.f_wait* u_reset.f_rst_n* u_req_cdc.write_gray* u_call_cdc.land_gray* u_landing.land_toggle* u_return_buf.freed_gray* u_errors.clear_toggle* u_errors.snapshot_ack*}]
set_max_delay -ignore_clock_latency 666.6 -from $sync_to_dclk -to [get_clocks dclk]
set_false_path -hold -from $sync_to_dclk -to [get_clocks dclk]

# Synchronizer inputs from dclk into fclk, bounded and released from hold as above.
set sync_to_fclk [get_cells {u_reset.d_rst_n* u_req_cdc.credit_gray* u_call_cdc.write_gray* u_return_buf.meta_write_gray* u_errors.snapshot_toggle* u_errors.clear_done*}]
set_max_delay -ignore_clock_latency 666.6 -from $sync_to_fclk -to [get_clocks fclk]
set_false_path -hold -from $sync_to_fclk -to [get_clocks fclk]

# Words that a synchronized pointer or toggle qualifies: request entries and clear masks. They
# are written no later than their pointer or toggle moves and read two dclk edges after the
# first stage takes it, so one dclk period bounds them with a period to spare. Hold does not
# apply.
set words_to_dclk [get_cells {u_req_cdc.entry[* u_errors.clear_err_sent* u_errors.clear_count_sent*}]
set_max_delay -ignore_clock_latency 1428.5 -from $words_to_dclk -to [get_clocks dclk]
set_false_path -hold -from $words_to_dclk -to [get_clocks dclk]

# Landed lines are read into the encoder's output register one dclk edge after the first stage
# of their toggle's synchronizer takes the toggle, so one period less both trees' skew, the dclk
# uncertainty and the first stage's capture window bounds them. Hold does not apply.
set lines_to_dclk [get_cells {u_landing.place_data[*}]
set_max_delay -ignore_clock_latency 1198.5 -from $lines_to_dclk -to [get_clocks dclk]
set_false_path -hold -from $lines_to_dclk -to [get_clocks dclk]

# Qualified words into fclk (call entries, returned lines and their order, the status snapshot)
# are read two or more fclk edges after the first stage takes their pointer or toggle, so one
# fclk period bounds them.
set words_to_fclk [get_cells {u_call_cdc.entry[* u_return_buf.meta[* u_return_buf.data[* u_errors.snapshot[* u_errors.snapshot_clear_done*}]
set_max_delay -ignore_clock_latency 666.6 -from $words_to_fclk -to [get_clocks fclk]
set_false_path -hold -from $words_to_fclk -to [get_clocks fclk]
