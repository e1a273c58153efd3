[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# Kit memories, with our own models and views whose power is the specification's (make memory-views)
[[macro]]
name = "fakeregfile_64x64"
lib = "build/views/fakeregfile_64x64.lib"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = "build/views/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
lib = "build/views/fakeram7_256x256.lib"
model = ["tb/models/fakeram7_256x256.sv"]

# Analog PLL black box
[[macro]]
name = "pll"
lef = "views/pll/pll.lef"
lib = { slow = "views/pll/pll_SS.lib", typical = "views/pll/pll_TT.lib", fast = "views/pll/pll_FF.lib" }
model = ["tb/models/pll_model_pkg.sv", "tb/models/pll_model.sv"]

# Core clock behind the glitch-free mux: one generated clock for each input
[[timing.clock]]
name = "core_clk_pll"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk_ref"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan ports in func carry no data; the engines keep their own 60% budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.273]
output_ns = [0.0, 0.273]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Resets: drivers and loads as at the data ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and linked again in leaf-buffer order after the clock tree"

# PLL supply: 3 mA at 0.7 V on VDDA, which is never joined to VDD
[power.macro_mw]
pll = 2.1

[power.volts]
VDDA = 0.7
