kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.702
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["nd_*", "pt_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["rs_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
load_ff = 8.0

[[timing.port]]
name = ["axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.766]
output_ns = [0.0, 0.766]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "node_interval_x_tiles"
value = "bench_node_interval_cycles * bench_tiles"
max = 256.0

[[goal]]
figure = "die_area_um2"
max = 115000.0
