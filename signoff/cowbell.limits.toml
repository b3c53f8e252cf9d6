kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram_256x64 = 2.0

[timing]
max_slew_ns = 0.120

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["ch*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["desc_*", "strm_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# DRIVERS AND LOADS
[[timing.port]]
name = ["ch*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_stream_cycles_per_unit"
max = 128

[[goal]]
figure = "bench_land_to_stream_cycles"
max = 10

# OUTLINE
# Die of the RTL freeze at DIES = 4: 48% starting utilization at about 1.2:1 (317.36 x 265.14 um).
[[goal]]
figure = "die_area_um2"
min = 83300
max = 85000
