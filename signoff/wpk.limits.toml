# Laon-WPK sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 160000                 # ceiling: twice the specification's estimate of 80,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the static drop, per instance, each counted as active
[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_128x64 = 0.8
macro_mw.fakeram7_64x28 = 0.3

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.892
uncertainty_ns = [0.008, 0.027]

# core clock during scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# APB clock, asynchronous to the core
[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# rasterizer quad ports
[[timing.port]]
name = "quad*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# primitive setup: plane-equation writes and slot grants
[[timing.port]]
name = "setup_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "alloc_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# shader cluster: read requests and wave retire
[[timing.port]]
name = "rdreq_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "retire_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# shader cluster: wave launch and read return
[[timing.port]]
name = "wave_*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rdret_*"
modes = ["func"]
input_ns = [0.0, 0.49]
output_ns = [0.0, 0.49]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# configuration
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained rate: two quads per cycle, from the workload run
[[goal]]
figure = "bench_quads_per_kcycle"
min = 1980

# read latency in cycles, first valid request at the pins to data at the pins
[[goal]]
figure = "bench_read_latency_max_cycles"
max = 7

# outline fixed at RTL freeze: 529.952 x 183.600 um, from 56% starting utilization at about 3:1
[[goal]]
figure = "die_area_um2"
max = 97300
