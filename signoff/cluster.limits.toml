kind = "block"
kit = "asap7"

# The top's own logic is planned at about 13,000 cells; this is twice that, as a ceiling.
cells = 26000

# The 3% static drop is shared: 2.25% at the cluster, 0.75% inside each engine.
[limits]
ir_drop_pct = 2.25

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 6.0 }

# Core clock from the PLL, 1.1 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# Fabric clock, 1.0 GHz, asynchronous
[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Register ring, 100 MHz, asynchronous
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PLL reference, 100 MHz
[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Job input from the router stop, south edge
[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Result output to the router stop, south edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Register ring from the west neighbour and to the east neighbour
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Sustained throughput on the testbench workload: 16 diagonals per cycle at peak
[[goal]]
figure = "bench_diagonals_per_cycle"
min = 14.0

# Outline fixed at RTL freeze: 445.504 x 237.6 um, four engines in a row
[[goal]]
figure = "die_area_um2"
max = 105852
