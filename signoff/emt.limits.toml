kind = "block"
kit = "asap7"
cells = 47000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128 = 1.8
macro_mw.fakeram_256x64 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "key_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "result_*"
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_stall_cycles_per_update"
max = 4

[[goal]]
figure = "bench_max_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
min = 55850
max = 55900
