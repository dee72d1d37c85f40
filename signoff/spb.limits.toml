kind = "block"
kit = "asap7"
cells = 30000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.61]

[[timing.port]]
name = "ls*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.39]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.2

[[goal]]
figure = "bench_warp_instr_per_kcycle"
min = 250

[[goal]]
figure = "bench_shuffle_latency_cycles"
max = 14

[[goal]]
figure = "die_area_um2"
max = 87760
