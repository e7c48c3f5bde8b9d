include = "signoff/mcdp_subch.limits.toml"
design = "designs/mcdp_subch.json"
patience = 3

# A build folder of another place is given by -D build_dir=FOLDER.
[vars]
build_dir = "build"

[files]
synth = "$build_dir/mcdp_subch/synth/mcdp_subch.v"
def = "$build_dir/mcdp_subch/final.def"
gds = "$build_dir/mcdp_subch/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcdp_subch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcdp_subch_shift.sdc"]

# PORT BUDGETS
# Shares of the top's cycles, derived in the plan (Port budgets). Every fclk
# port has its register at the pin, and the top takes the rest of the cycle;
# the landing valid and tag pass the tag compare first. The shift mode keeps
# them; the scan ports have 133 ps in functional mode and 3 ns of tester time
# in shift.
[[timing.port]]
name = ["req_*", "wr_data", "cfg_sel", "cfg_write", "cfg_addr", "cfg_wdata", "frst_n", "bank*_req_grant", "rd_grant"]
input_ns = [0.0, 0.458]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = ["wr_valid", "wr_tag"]
input_ns = [0.0, 0.3566]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = ["credit_return", "in_reset", "cfg_rdata", "rd_valid", "rd_port", "rd_slot", "rd_error", "rd_data", "bank*_req_valid", "bank*_req_slot", "bank*_req_tag", "rd_req", "rd_req_port"]
output_ns = [0.0, 0.4966]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = ["drst_n", "sch_*"]
input_ns = [0.0, 0.563]
output_ns = [0.0, 0.443]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "dfi_*"
input_ns = [0.0, 0.703]
output_ns = [0.0, 0.703]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.133]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.133]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]",
  "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]",
  "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
  "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]",
  "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register port is 32 bits wide, but the only written fields of a partition are ERR's six W1C bits, and the counters clear on any write; bits 31 to 6 of a write meet no field, and the interface ignores them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_req_cdc.write_gray", "u_req_cdc.credit_gray", "u_call_cdc.write_gray", "u_call_cdc.land_gray", "u_return_buf.meta_write_gray", "u_return_buf.freed_gray"]
reason = "Gray-coded FIFO pointers and credit count, one bit changing per source edge, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_landing.land_toggle", "u_errors.clear_toggle", "u_errors.clear_done", "u_errors.snapshot_toggle", "u_errors.snapshot_ack"]
reason = "toggles of the landing places and of the clear and snapshot handshakes; each bit is a level that changes once per handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.f_wait", "u_reset.f_rst_n", "u_reset.d_rst_n"]
reason = "reset handshake: each side's reset state, held for several cycles, into the other side"

[[crossing]]
scheme = "qualified"
from = ["u_req_cdc.entry", "u_call_cdc.entry", "u_landing.place_data", "u_return_buf.meta", "u_return_buf.data", "u_errors.clear_err_sent", "u_errors.clear_count_sent", "u_errors.snapshot", "u_errors.snapshot_clear_done"]
reason = "FIFO words, clear masks and the status snapshot, written before their pointer or toggle moves and read only once it has been synchronized; landed lines, read one dclk edge after the first stage takes their toggle and poisoned unless the synchronized toggle shows them landed"
