kind = "block"
kit = "asap7"
cells = 32000

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.060, 0.060]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.060, 0.060]

[[timing.port]]
name = "win_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "trk_in*"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "trk_out*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeram7_256x256 = 4.0

[[goal]]
figure = "bench_tracks_per_crossing"
min = 40

[[goal]]
figure = "bench_latency_cycles"
max = 48

[[goal]]
figure = "die_area_um2"
min = 139600
max = 145100
