kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "dclk*"
modes = ["func"]
period_ns = 1.4285
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "fclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "dclk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = "mesh*"
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.367]
output_ns = [0.0, 0.367]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "dfi*"
modes = ["func"]
input_ns = [0.0, 0.643]
output_ns = [0.0, 0.643]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "sch*"
modes = ["func"]
input_ns = [0.0, 0.714]
output_ns = [0.0, 0.714]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_rate_pct"
min = 95

[[goal]]
figure = "bench_mesh_peak_pct"
min = 100

[[goal]]
figure = "die_area_um2"
max = 266000
