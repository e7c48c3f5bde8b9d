include = "signoff/mcdp.limits.toml"
design = "designs/mcdp.json"
patience = 4

[files]
synth = "build/mcdp/synth/mcdp.v"
def = "build/mcdp/final.def"
gds = "build/mcdp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcdp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcdp_shift.sdc"]

# MACROS
# The register files have a typical view only, which the SDCs derate by 10%.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "mcdp_subch"
lef = "build/mcdp_subch/views/mcdp_subch.lef"
gds = "build/mcdp_subch/final.gds"
lib = { slow = "build/mcdp_subch/views/mcdp_subch_slow.lib", typical = "build/mcdp_subch/views/mcdp_subch_typ.lib", fast = "build/mcdp_subch/views/mcdp_subch_fast.lib" }

# PORT BUDGETS IN SHIFT
# The shift mode keeps the functional budgets; the scan ports have 133 ps in
# functional mode and 3 ns of tester time in shift.
[[timing.port]]
name = "mesh*"
modes = ["shift"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.367]
output_ns = [0.0, 0.367]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dfi*"
modes = ["shift"]
input_ns = [0.0, 0.643]
output_ns = [0.0, 0.643]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sch*"
modes = ["shift"]
input_ns = [0.0, 0.714]
output_ns = [0.0, 0.714]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.133]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.133]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chain segments stitched after global placement"

# CROSSINGS
# Every crossing between fclk and the dclks lies inside the partitions; the
# top has only its reset synchronizers.
[[crossing]]
scheme = "reset"
from = ["fclk_rst_n", "dclk*_rst_n"]
reason = "asynchronous assertion at the ports, released through the top's reset synchronizers (fclk, and each dclk<c> together with fclk_rst_n)"

# COVERAGE
[[coverage.exclude]]
module = "mcdp_top_call_arbiter"
text = ["end else if (wait_count[i] != 4'hF) begin"]
reason = "a waiting write call is granted by its eighth decision (the module's own check against WAIT_LIMIT = 7), so the wait count never reaches 15 and its saturation branch is never taken"

# POWER
# Bumps every 50 um on each rail, VSS offset by 25 um in both directions;
# each bump feeds its nearest M9 strap at three points under its pad.
[power]
sources.VDD = [
  ["M9", 25.632, 19.0], ["M9", 25.632, 25.0], ["M9", 25.632, 31.0], ["M9", 25.632, 69.0],
  ["M9", 25.632, 75.0], ["M9", 25.632, 81.0], ["M9", 25.632, 119.0], ["M9", 25.632, 125.0],
  ["M9", 25.632, 131.0], ["M9", 25.632, 169.0], ["M9", 25.632, 175.0], ["M9", 25.632, 181.0],
  ["M9", 25.632, 219.0], ["M9", 25.632, 225.0], ["M9", 25.632, 231.0], ["M9", 25.632, 269.0],
  ["M9", 25.632, 275.0], ["M9", 25.632, 281.0], ["M9", 75.632, 19.0], ["M9", 75.632, 25.0],
  ["M9", 75.632, 31.0], ["M9", 75.632, 69.0], ["M9", 75.632, 75.0], ["M9", 75.632, 81.0],
  ["M9", 75.632, 119.0], ["M9", 75.632, 125.0], ["M9", 75.632, 131.0], ["M9", 75.632, 169.0],
  ["M9", 75.632, 175.0], ["M9", 75.632, 181.0], ["M9", 75.632, 219.0], ["M9", 75.632, 225.0],
  ["M9", 75.632, 231.0], ["M9", 75.632, 269.0], ["M9", 75.632, 275.0], ["M9", 75.632, 281.0],
  ["M9", 125.632, 19.0], ["M9", 125.632, 25.0], ["M9", 125.632, 31.0], ["M9", 125.632, 69.0],
  ["M9", 125.632, 75.0], ["M9", 125.632, 81.0], ["M9", 125.632, 119.0], ["M9", 125.632, 125.0],
  ["M9", 125.632, 131.0], ["M9", 125.632, 169.0], ["M9", 125.632, 175.0], ["M9", 125.632, 181.0],
  ["M9", 125.632, 219.0], ["M9", 125.632, 225.0], ["M9", 125.632, 231.0], ["M9", 125.632, 269.0],
  ["M9", 125.632, 275.0], ["M9", 125.632, 281.0], ["M9", 175.632, 19.0], ["M9", 175.632, 25.0],
  ["M9", 175.632, 31.0], ["M9", 175.632, 69.0], ["M9", 175.632, 75.0], ["M9", 175.632, 81.0],
  ["M9", 175.632, 119.0], ["M9", 175.632, 125.0], ["M9", 175.632, 131.0], ["M9", 175.632, 169.0],
  ["M9", 175.632, 175.0], ["M9", 175.632, 181.0], ["M9", 175.632, 219.0], ["M9", 175.632, 225.0],
  ["M9", 175.632, 231.0], ["M9", 175.632, 269.0], ["M9", 175.632, 275.0], ["M9", 175.632, 281.0],
  ["M9", 225.632, 19.0], ["M9", 225.632, 25.0], ["M9", 225.632, 31.0], ["M9", 225.632, 69.0],
  ["M9", 225.632, 75.0], ["M9", 225.632, 81.0], ["M9", 225.632, 119.0], ["M9", 225.632, 125.0],
  ["M9", 225.632, 131.0], ["M9", 225.632, 169.0], ["M9", 225.632, 175.0], ["M9", 225.632, 181.0],
  ["M9", 225.632, 219.0], ["M9", 225.632, 225.0], ["M9", 225.632, 231.0], ["M9", 225.632, 269.0],
  ["M9", 225.632, 275.0], ["M9", 225.632, 281.0], ["M9", 275.632, 19.0], ["M9", 275.632, 25.0],
  ["M9", 275.632, 31.0], ["M9", 275.632, 69.0], ["M9", 275.632, 75.0], ["M9", 275.632, 81.0],
  ["M9", 275.632, 119.0], ["M9", 275.632, 125.0], ["M9", 275.632, 131.0], ["M9", 275.632, 169.0],
  ["M9", 275.632, 175.0], ["M9", 275.632, 181.0], ["M9", 275.632, 219.0], ["M9", 275.632, 225.0],
  ["M9", 275.632, 231.0], ["M9", 275.632, 269.0], ["M9", 275.632, 275.0], ["M9", 275.632, 281.0],
  ["M9", 325.632, 19.0], ["M9", 325.632, 25.0], ["M9", 325.632, 31.0], ["M9", 325.632, 69.0],
  ["M9", 325.632, 75.0], ["M9", 325.632, 81.0], ["M9", 325.632, 119.0], ["M9", 325.632, 125.0],
  ["M9", 325.632, 131.0], ["M9", 325.632, 169.0], ["M9", 325.632, 175.0], ["M9", 325.632, 181.0],
  ["M9", 325.632, 219.0], ["M9", 325.632, 225.0], ["M9", 325.632, 231.0], ["M9", 325.632, 269.0],
  ["M9", 325.632, 275.0], ["M9", 325.632, 281.0], ["M9", 375.632, 19.0], ["M9", 375.632, 25.0],
  ["M9", 375.632, 31.0], ["M9", 375.632, 69.0], ["M9", 375.632, 75.0], ["M9", 375.632, 81.0],
  ["M9", 375.632, 119.0], ["M9", 375.632, 125.0], ["M9", 375.632, 131.0], ["M9", 375.632, 169.0],
  ["M9", 375.632, 175.0], ["M9", 375.632, 181.0], ["M9", 375.632, 219.0], ["M9", 375.632, 225.0],
  ["M9", 375.632, 231.0], ["M9", 375.632, 269.0], ["M9", 375.632, 275.0], ["M9", 375.632, 281.0],
  ["M9", 425.632, 19.0], ["M9", 425.632, 25.0], ["M9", 425.632, 31.0], ["M9", 425.632, 69.0],
  ["M9", 425.632, 75.0], ["M9", 425.632, 81.0], ["M9", 425.632, 119.0], ["M9", 425.632, 125.0],
  ["M9", 425.632, 131.0], ["M9", 425.632, 169.0], ["M9", 425.632, 175.0], ["M9", 425.632, 181.0],
  ["M9", 425.632, 219.0], ["M9", 425.632, 225.0], ["M9", 425.632, 231.0], ["M9", 425.632, 269.0],
  ["M9", 425.632, 275.0], ["M9", 425.632, 281.0], ["M9", 475.632, 19.0], ["M9", 475.632, 25.0],
  ["M9", 475.632, 31.0], ["M9", 475.632, 69.0], ["M9", 475.632, 75.0], ["M9", 475.632, 81.0],
  ["M9", 475.632, 119.0], ["M9", 475.632, 125.0], ["M9", 475.632, 131.0], ["M9", 475.632, 169.0],
  ["M9", 475.632, 175.0], ["M9", 475.632, 181.0], ["M9", 475.632, 219.0], ["M9", 475.632, 225.0],
  ["M9", 475.632, 231.0], ["M9", 475.632, 269.0], ["M9", 475.632, 275.0], ["M9", 475.632, 281.0],
  ["M9", 525.632, 19.0], ["M9", 525.632, 25.0], ["M9", 525.632, 31.0], ["M9", 525.632, 69.0],
  ["M9", 525.632, 75.0], ["M9", 525.632, 81.0], ["M9", 525.632, 119.0], ["M9", 525.632, 125.0],
  ["M9", 525.632, 131.0], ["M9", 525.632, 169.0], ["M9", 525.632, 175.0], ["M9", 525.632, 181.0],
  ["M9", 525.632, 219.0], ["M9", 525.632, 225.0], ["M9", 525.632, 231.0], ["M9", 525.632, 269.0],
  ["M9", 525.632, 275.0], ["M9", 525.632, 281.0], ["M9", 575.632, 19.0], ["M9", 575.632, 25.0],
  ["M9", 575.632, 31.0], ["M9", 575.632, 69.0], ["M9", 575.632, 75.0], ["M9", 575.632, 81.0],
  ["M9", 575.632, 119.0], ["M9", 575.632, 125.0], ["M9", 575.632, 131.0], ["M9", 575.632, 169.0],
  ["M9", 575.632, 175.0], ["M9", 575.632, 181.0], ["M9", 575.632, 219.0], ["M9", 575.632, 225.0],
  ["M9", 575.632, 231.0], ["M9", 575.632, 269.0], ["M9", 575.632, 275.0], ["M9", 575.632, 281.0],
  ["M9", 625.632, 19.0], ["M9", 625.632, 25.0], ["M9", 625.632, 31.0], ["M9", 625.632, 69.0],
  ["M9", 625.632, 75.0], ["M9", 625.632, 81.0], ["M9", 625.632, 119.0], ["M9", 625.632, 125.0],
  ["M9", 625.632, 131.0], ["M9", 625.632, 169.0], ["M9", 625.632, 175.0], ["M9", 625.632, 181.0],
  ["M9", 625.632, 219.0], ["M9", 625.632, 225.0], ["M9", 625.632, 231.0], ["M9", 625.632, 269.0],
  ["M9", 625.632, 275.0], ["M9", 625.632, 281.0], ["M9", 675.632, 19.0], ["M9", 675.632, 25.0],
  ["M9", 675.632, 31.0], ["M9", 675.632, 69.0], ["M9", 675.632, 75.0], ["M9", 675.632, 81.0],
  ["M9", 675.632, 119.0], ["M9", 675.632, 125.0], ["M9", 675.632, 131.0], ["M9", 675.632, 169.0],
  ["M9", 675.632, 175.0], ["M9", 675.632, 181.0], ["M9", 675.632, 219.0], ["M9", 675.632, 225.0],
  ["M9", 675.632, 231.0], ["M9", 675.632, 269.0], ["M9", 675.632, 275.0], ["M9", 675.632, 281.0],
  ["M9", 725.632, 19.0], ["M9", 725.632, 25.0], ["M9", 725.632, 31.0], ["M9", 725.632, 69.0],
  ["M9", 725.632, 75.0], ["M9", 725.632, 81.0], ["M9", 725.632, 119.0], ["M9", 725.632, 125.0],
  ["M9", 725.632, 131.0], ["M9", 725.632, 169.0], ["M9", 725.632, 175.0], ["M9", 725.632, 181.0],
  ["M9", 725.632, 219.0], ["M9", 725.632, 225.0], ["M9", 725.632, 231.0], ["M9", 725.632, 269.0],
  ["M9", 725.632, 275.0], ["M9", 725.632, 281.0],
]
sources.VSS = [
  ["M9", 52.432, 44.0], ["M9", 52.432, 50.0], ["M9", 52.432, 56.0], ["M9", 52.432, 94.0],
  ["M9", 52.432, 100.0], ["M9", 52.432, 106.0], ["M9", 52.432, 144.0], ["M9", 52.432, 150.0],
  ["M9", 52.432, 156.0], ["M9", 52.432, 194.0], ["M9", 52.432, 200.0], ["M9", 52.432, 206.0],
  ["M9", 52.432, 244.0], ["M9", 52.432, 250.0], ["M9", 52.432, 256.0], ["M9", 102.432, 44.0],
  ["M9", 102.432, 50.0], ["M9", 102.432, 56.0], ["M9", 102.432, 94.0], ["M9", 102.432, 100.0],
  ["M9", 102.432, 106.0], ["M9", 102.432, 144.0], ["M9", 102.432, 150.0], ["M9", 102.432, 156.0],
  ["M9", 102.432, 194.0], ["M9", 102.432, 200.0], ["M9", 102.432, 206.0], ["M9", 102.432, 244.0],
  ["M9", 102.432, 250.0], ["M9", 102.432, 256.0], ["M9", 152.432, 44.0], ["M9", 152.432, 50.0],
  ["M9", 152.432, 56.0], ["M9", 152.432, 94.0], ["M9", 152.432, 100.0], ["M9", 152.432, 106.0],
  ["M9", 152.432, 144.0], ["M9", 152.432, 150.0], ["M9", 152.432, 156.0], ["M9", 152.432, 194.0],
  ["M9", 152.432, 200.0], ["M9", 152.432, 206.0], ["M9", 152.432, 244.0], ["M9", 152.432, 250.0],
  ["M9", 152.432, 256.0], ["M9", 202.432, 44.0], ["M9", 202.432, 50.0], ["M9", 202.432, 56.0],
  ["M9", 202.432, 94.0], ["M9", 202.432, 100.0], ["M9", 202.432, 106.0], ["M9", 202.432, 144.0],
  ["M9", 202.432, 150.0], ["M9", 202.432, 156.0], ["M9", 202.432, 194.0], ["M9", 202.432, 200.0],
  ["M9", 202.432, 206.0], ["M9", 202.432, 244.0], ["M9", 202.432, 250.0], ["M9", 202.432, 256.0],
  ["M9", 252.432, 44.0], ["M9", 252.432, 50.0], ["M9", 252.432, 56.0], ["M9", 252.432, 94.0],
  ["M9", 252.432, 100.0], ["M9", 252.432, 106.0], ["M9", 252.432, 144.0], ["M9", 252.432, 150.0],
  ["M9", 252.432, 156.0], ["M9", 252.432, 194.0], ["M9", 252.432, 200.0], ["M9", 252.432, 206.0],
  ["M9", 252.432, 244.0], ["M9", 252.432, 250.0], ["M9", 252.432, 256.0], ["M9", 302.432, 44.0],
  ["M9", 302.432, 50.0], ["M9", 302.432, 56.0], ["M9", 302.432, 94.0], ["M9", 302.432, 100.0],
  ["M9", 302.432, 106.0], ["M9", 302.432, 144.0], ["M9", 302.432, 150.0], ["M9", 302.432, 156.0],
  ["M9", 302.432, 194.0], ["M9", 302.432, 200.0], ["M9", 302.432, 206.0], ["M9", 302.432, 244.0],
  ["M9", 302.432, 250.0], ["M9", 302.432, 256.0], ["M9", 352.432, 44.0], ["M9", 352.432, 50.0],
  ["M9", 352.432, 56.0], ["M9", 352.432, 94.0], ["M9", 352.432, 100.0], ["M9", 352.432, 106.0],
  ["M9", 352.432, 144.0], ["M9", 352.432, 150.0], ["M9", 352.432, 156.0], ["M9", 352.432, 194.0],
  ["M9", 352.432, 200.0], ["M9", 352.432, 206.0], ["M9", 352.432, 244.0], ["M9", 352.432, 250.0],
  ["M9", 352.432, 256.0], ["M9", 402.432, 44.0], ["M9", 402.432, 50.0], ["M9", 402.432, 56.0],
  ["M9", 402.432, 94.0], ["M9", 402.432, 100.0], ["M9", 402.432, 106.0], ["M9", 402.432, 144.0],
  ["M9", 402.432, 150.0], ["M9", 402.432, 156.0], ["M9", 402.432, 194.0], ["M9", 402.432, 200.0],
  ["M9", 402.432, 206.0], ["M9", 402.432, 244.0], ["M9", 402.432, 250.0], ["M9", 402.432, 256.0],
  ["M9", 452.432, 44.0], ["M9", 452.432, 50.0], ["M9", 452.432, 56.0], ["M9", 452.432, 94.0],
  ["M9", 452.432, 100.0], ["M9", 452.432, 106.0], ["M9", 452.432, 144.0], ["M9", 452.432, 150.0],
  ["M9", 452.432, 156.0], ["M9", 452.432, 194.0], ["M9", 452.432, 200.0], ["M9", 452.432, 206.0],
  ["M9", 452.432, 244.0], ["M9", 452.432, 250.0], ["M9", 452.432, 256.0], ["M9", 502.432, 44.0],
  ["M9", 502.432, 50.0], ["M9", 502.432, 56.0], ["M9", 502.432, 94.0], ["M9", 502.432, 100.0],
  ["M9", 502.432, 106.0], ["M9", 502.432, 144.0], ["M9", 502.432, 150.0], ["M9", 502.432, 156.0],
  ["M9", 502.432, 194.0], ["M9", 502.432, 200.0], ["M9", 502.432, 206.0], ["M9", 502.432, 244.0],
  ["M9", 502.432, 250.0], ["M9", 502.432, 256.0], ["M9", 552.432, 44.0], ["M9", 552.432, 50.0],
  ["M9", 552.432, 56.0], ["M9", 552.432, 94.0], ["M9", 552.432, 100.0], ["M9", 552.432, 106.0],
  ["M9", 552.432, 144.0], ["M9", 552.432, 150.0], ["M9", 552.432, 156.0], ["M9", 552.432, 194.0],
  ["M9", 552.432, 200.0], ["M9", 552.432, 206.0], ["M9", 552.432, 244.0], ["M9", 552.432, 250.0],
  ["M9", 552.432, 256.0], ["M9", 602.432, 44.0], ["M9", 602.432, 50.0], ["M9", 602.432, 56.0],
  ["M9", 602.432, 94.0], ["M9", 602.432, 100.0], ["M9", 602.432, 106.0], ["M9", 602.432, 144.0],
  ["M9", 602.432, 150.0], ["M9", 602.432, 156.0], ["M9", 602.432, 194.0], ["M9", 602.432, 200.0],
  ["M9", 602.432, 206.0], ["M9", 602.432, 244.0], ["M9", 602.432, 250.0], ["M9", 602.432, 256.0],
  ["M9", 652.432, 44.0], ["M9", 652.432, 50.0], ["M9", 652.432, 56.0], ["M9", 652.432, 94.0],
  ["M9", 652.432, 100.0], ["M9", 652.432, 106.0], ["M9", 652.432, 144.0], ["M9", 652.432, 150.0],
  ["M9", 652.432, 156.0], ["M9", 652.432, 194.0], ["M9", 652.432, 200.0], ["M9", 652.432, 206.0],
  ["M9", 652.432, 244.0], ["M9", 652.432, 250.0], ["M9", 652.432, 256.0], ["M9", 702.432, 44.0],
  ["M9", 702.432, 50.0], ["M9", 702.432, 56.0], ["M9", 702.432, 94.0], ["M9", 702.432, 100.0],
  ["M9", 702.432, 106.0], ["M9", 702.432, 144.0], ["M9", 702.432, 150.0], ["M9", 702.432, 156.0],
  ["M9", 702.432, 194.0], ["M9", 702.432, 200.0], ["M9", 702.432, 206.0], ["M9", 702.432, 244.0],
  ["M9", 702.432, 250.0], ["M9", 702.432, 256.0], ["M9", 752.432, 44.0], ["M9", 752.432, 50.0],
  ["M9", 752.432, 56.0], ["M9", 752.432, 94.0], ["M9", 752.432, 100.0], ["M9", 752.432, 106.0],
  ["M9", 752.432, 144.0], ["M9", 752.432, 150.0], ["M9", 752.432, 156.0], ["M9", 752.432, 194.0],
  ["M9", 752.432, 200.0], ["M9", 752.432, 206.0], ["M9", 752.432, 244.0], ["M9", 752.432, 250.0],
  ["M9", 752.432, 256.0],
]
