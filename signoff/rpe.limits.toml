# Capelin-RPE limits

kind = "block"
kit = "asap7"

# About 50,000 cells planned; twice that as the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis, at one access per cycle
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_64x256 = 4.0

# Functional mode clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift clocks, both at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# West edge: window fill bus and window request, 40% of the core period
[[timing.port]]
name = ["fill_*", "req_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# North edge: job port, 45%
[[timing.port]]
name = ["job_*"]
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# East edge: result port, 50%
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# South edge: register ring, half the ring period
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Scan shift: every port at half the 100 MHz period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput: cycles per job in the sustained workload, early exit off
[[goal]]
figure = "bench_job_cycles"
max = 780

# Outline fixed at RTL freeze: 173.664 x 231.12 um die (171.504 x 228.96 um core), 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 40130
max = 40145
