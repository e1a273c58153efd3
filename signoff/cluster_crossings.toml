# PLL AND CLOCK MUX
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
reason = "PLL lock, an asynchronous output of the macro, into the two-flop synchronizer u_lock_sync on ref_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_top.pll_reset_request"]
reason = "PLL control bit, a level held in a ring register, into the two-flop synchronizer u_request_sync on ref_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl.u_mux.pll_request"]
gated_by = ["u_clock_ctrl.clear_pll"]
reason = "mux request from the reference side into the two-flop synchronizer of the PLL side. clear_pll clears both stages asynchronously so that the mux can leave a PLL clock that has stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl.u_mux.pll_enable"]
reason = "PLL side enable of the glitch-free mux, back into the two-flop synchronizer u_pll_enable_sync on ref_clk"

# clear_pll is released in the step that sets select_pll, and pll_request follows select_pll
# one reference cycle later, so the released flops load the 0 that they already hold.
[[crossing]]
scheme = "reset"
from = ["u_clock_ctrl.clear_pll"]
to = ["u_clock_ctrl.u_mux.u_pll_request_sync.stage*", "u_clock_ctrl.u_mux.pll_enable"]
reason = "asynchronous clear of the PLL side of the mux. It is asserted only while core_held keeps the core in reset, and it is released while pll_request is low, so the release cannot upset the PLL side. The pll run covers start, reconfiguration and lock loss"

# STATUS INTO THE RING
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl.pll_reset", "u_clock_ctrl.u_lock_sync.stage2", "u_clock_ctrl.u_mux.u_pll_enable_sync.stage2", "u_core_reset.stage2"]
to = ["u_ring_top.u_status_sync.stage1"]
reason = "four independent status levels (PLL reset, lock, PLL selected and the synchronized core reset), each into its own bit of the two-flop synchronizer u_status_sync on ring_clk"

# RING HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_top.u_handshake.request_toggle", "u_ring_top.u_handshake.ack_toggle"]
reason = "request and acknowledge toggles of a core register read, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_top.u_handshake.held_select"]
to = ["u_ring_top.u_handshake.held_value"]
reason = "counter select, written by the ring side on the edge that flips the request toggle and held until the reply. The core side loads held_value only on dst_start, which comes from the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_top.u_handshake.held_value"]
to = ["u_ring_top.rsp_data"]
reason = "counter value, loaded by the core side one edge before it flips the acknowledge toggle and held until the next request. The ring side copies it into rsp_data only on done, which comes from the synchronized acknowledge"

# JOB AND RESULT FIFOS
[[crossing]]
scheme = "synchroniser"
from = ["u_job_ingress.u_fifo.wr_gray", "u_job_ingress.u_fifo.rd_gray", "u_result_path.u_fifo.wr_gray", "u_result_path.u_fifo.rd_gray"]
reason = "Gray-coded write and read pointers of both FIFOs, each bit into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_job_ingress.u_fifo.g_entry[*].entry"]
to = ["u_dispatcher.beat"]
reason = "job FIFO entries, written on the same fabric edge as the write pointer that covers them and unchanged until the returned read pointer frees them. The dispatcher loads a beat only on refill, which needs beat_valid from the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_result_path.u_fifo.g_entry[*].entry"]
to = ["u_result_path.g_held[*].held_word", "u_result_path.g_held[*].u_gate.u_cell.ENA", "u_result_path.words_in", "u_result_path.total", "u_result_path.emitting"]
reason = "result FIFO entries, written on the same core edge as their write pointer and held until it returns. The result buffer uses an entry, header bit included, only on pop, which needs rd_valid from the synchronized write pointer"

# RESET SYNCHRONIZERS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_ref_reset.stage*", "u_config_reset.stage*"]
reason = "power-on reset, asserted only while core_rst_n and ring_rst_n are both low, into the reset synchronizers of clock_ctrl on ref_clk and of the PLL registers on ring_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_clock_ctrl.core_held"]
to = ["u_core_reset.stage*"]
reason = "core reset from the port or from the sequencer's core_held, asserted at once and released through the two flops of u_core_reset"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.stage*"]
reason = "fabric reset, asserted at once and released through the two flops of u_fabric_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage*"]
reason = "ring reset, asserted at once and released through the two flops of u_ring_reset"

# Either reset of a crossing clears both of its sides. The port side takes the inner side's
# reset through a reset_sync and two flops of its own clock. The inner side takes the port
# side's reset and its down flag through a reset_sync and reports back through two flops.
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
to = ["u_job_ingress.u_fifo.g_port_write.u_reset.u_inner_reset.stage*", "u_result_path.u_fifo.g_port_read.u_reset.u_inner_reset.stage*", "u_ring_top.u_handshake.u_reset.u_inner_reset.stage*"]
reason = "core reset into the port side of the job FIFO, the result FIFO and the ring handshake. Each reset_sync asserts at once and is followed by two plain flops, u_inner_sync, so the ports change only on their own clock's edges"

[[crossing]]
scheme = "reset"
from = ["u_fabric_reset.stage2", "u_job_ingress.u_fifo.g_port_write.u_reset.port_down"]
to = ["u_job_ingress.u_fifo.g_port_write.u_reset.u_port_reset.stage*"]
reason = "job FIFO. The fabric reset and the fabric side's down flag clear the core side's reset_sync at once, and its two flops release it"

[[crossing]]
scheme = "reset"
from = ["u_fabric_reset.stage2", "u_result_path.u_fifo.g_port_read.u_reset.port_down"]
to = ["u_result_path.u_fifo.g_port_read.u_reset.u_port_reset.stage*"]
reason = "result FIFO. The fabric reset and the fabric side's down flag clear the core side's reset_sync at once, and its two flops release it"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.stage2", "u_ring_top.u_handshake.u_reset.port_down"]
to = ["u_ring_top.u_handshake.u_reset.u_port_reset.stage*"]
reason = "ring handshake. The ring reset and the ring side's down flag clear the core side's reset_sync at once, and its two flops release it"

[[crossing]]
scheme = "synchroniser"
from = ["u_job_ingress.u_fifo.g_port_write.u_reset.inner_held", "u_result_path.u_fifo.g_port_read.u_reset.inner_held", "u_ring_top.u_handshake.u_reset.inner_held"]
reason = "the inner side's report that its crossing state is cleared, a level, into the two-flop synchronizer u_held_sync of the port side"

# ENGINE RESET PINS
[[crossing]]
scheme = "other"
from = ["u_core_reset.stage2"]
to = ["u_engine*.core_rst_n"]
reason = "the engines' core_rst_n is the top's core_reset_n from u_core_reset, already synchronized to core_clk. Inside the engine it resets the core flops synchronously and reaches the ring side only through the engine's own handshake reset link, which passes the engine's crossings check. The core_reset run resets the core and every engine in mid-traffic"

[[crossing]]
scheme = "other"
from = ["u_ring_reset.stage2"]
to = ["u_engine*.ring_rst_n"]
reason = "the engines' ring_rst_n is the top's ring_reset_n from u_ring_reset, already synchronized to ring_clk. Inside the engine it resets the ring node synchronously and reaches the core side only through the engine's own handshake reset link, which passes the engine's crossings check. The ring_reset run resets every ring node during ring traffic"
