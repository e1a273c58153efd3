[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# Kit regfiles, with our own models and views whose power is the specification's (make memory-views)
[[macro]]
name = "fakeregfile_64x64"
lib = "build/views/fakeregfile_64x64.lib"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lib = "build/views/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

# Engine port budgets: 60% of each period is outside the engine, on both sides
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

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

# CROSSINGS
# Ring requests reach the core through a toggle pair with held data.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.u_handshake.ack_toggle", "u_ring_stop.u_handshake.request_toggle"]
reason = "request and acknowledge toggles of the ring handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.u_handshake.held_select"]
to = ["u_ring_stop.u_handshake.held_value"]
reason = "register select written by the ring side before its request toggle and held until the acknowledge; the core side reads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.u_handshake.held_value"]
to = ["u_ring_stop.rsp_data"]
reason = "read data written by the core side before its acknowledge toggle and held until the next request; the ring side takes it only after the synchronized acknowledge"

# Each side of the handshake also takes the other side's reset, so that a reset
# of either domain clears both toggles.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_ring_stop.u_handshake.u_reset.u_inner_reset.stage1", "u_ring_stop.u_handshake.u_reset.u_inner_reset.stage2"]
reason = "core reset, asserted at once into a reset_sync on ring_clk, which two plain flops (u_inner_sync) follow before any ring-side logic"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "u_ring_stop.u_handshake.u_reset.port_down"]
to = ["u_ring_stop.u_handshake.u_reset.u_port_reset.stage1", "u_ring_stop.u_handshake.u_reset.u_port_reset.stage2"]
reason = "ring reset and the ring side's down flag, asserted at once into a reset_sync on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.u_handshake.u_reset.inner_held"]
reason = "the core side's report that its toggles are cleared, a level, into the two-flop synchronizer u_held_sync on ring_clk"
