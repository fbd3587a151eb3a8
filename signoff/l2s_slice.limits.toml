# Dodoma-L2S slice, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_axil"
modes = ["func"]
period_ns = 1.6666
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.02, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.02, 0.335]
output_ns = [0.0, 0.335]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.02, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 990

[[goal]]
figure = "bench_read_bytes_per_cycle"
min = 63.0

[[goal]]
figure = "bench_write_bytes_per_cycle"
min = 63.0

[[goal]]
figure = "bench_fill_bytes_per_cycle"
min = 63.0

[[goal]]
figure = "bench_writeback_bytes_per_cycle"
min = 63.0
