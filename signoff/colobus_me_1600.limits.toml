kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
corner = "SS"
# the SRAM figures of 1.485 GHz scaled by 1.6 / 1.485 and rounded up
macro_mw = { fakeram_256x128 = 5.39, fakeram7_64x256 = 3.24, fakeram7_128x64 = 2.16 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "cb_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_cycles_per_block"
max = 1528

[[goal]]
figure = "steady_interval_margin"
value = "bench_steady_interval - 4624.0 / bench_fine_lanes - 64.0"
max = 0

[[goal]]
figure = "die_area_um2"
max = 59700
