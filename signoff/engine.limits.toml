kind = "block"
kit = "asap7"

# Planned size is about 24,000 cells; this is twice that, as a ceiling.
cells = 48000

# The 3% static drop is shared: 0.75% inside the engine, 2.25% at the cluster.
[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 2.0, fakeregfile_128x64 = 2.0 }

# Core clock from the PLL, 1.1 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# Register ring, 100 MHz, asynchronous
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline fixed at RTL freeze: 90.126 x 117.72 um at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 10610
