if {![info exists reset_bound]} {
    set reset_bound 909
}
# DOMAIN RESETS
# A reset of either side of a crossing clears both sides. The port side of each crossing takes
# the core reset through a reset_sync and two more flops of its own clock, so these bounds only
# set the edge at which it closes. The core reset reaches u_core_reset's clears within 350 ps
# of core_rst_n or of clock_ctrl's core hold, and the fabric sides' reset_syncs within 450 ps
# more. That leaves their clear to output and the next flop's setup inside one fabric period,
# so job_ready and res_valid close at the second or third fabric edge after the assertion.
# The ring sides take 9 ns more, inside one ring period. The inner side of each crossing takes
# the other domains' resets through a reset_sync that asserts at once, and must stop before
# the port side clears its pointers on its next edge, which one core period (reset_bound)
# keeps. In shift the bound is the shift period, and the bench resets each domain alone in
# mid-traffic.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_reset.stage*] 350
set_max_delay -ignore_clock_latency -from [get_cells u_core_reset.stage2*] -to [get_clocks fabric_clk] 450
# Released through the far side's two flops, so removal and hold need no check.
set_false_path -hold -from [get_cells u_core_reset.stage2*] -to [get_clocks fabric_clk]
# Core reset into the ring side of the ring node and of each engine's ring stop.
set_max_delay -ignore_clock_latency -from [get_cells u_core_reset.stage2*] -to [get_clocks ring_clk] 9000
# Released through the far side's two flops, so removal and hold need no check.
set_false_path -hold -from [get_cells u_core_reset.stage2*] -to [get_clocks ring_clk]
# Fabric reset into the core side of both FIFOs, as above.
set_max_delay -ignore_clock_latency -from [get_cells u_fabric_reset.stage2*] -to [get_clocks {core_clk* ref_clk ring_clk}] $reset_bound
# Released through the far side's two flops, so removal and hold need no check.
set_false_path -hold -from [get_cells u_fabric_reset.stage2*] -to [get_clocks {core_clk* ref_clk ring_clk}]
# Ring reset into the core side of the ring node's handshake, as above.
set_max_delay -ignore_clock_latency -from [get_cells u_ring_reset.stage2*] -to [get_clocks {core_clk* ref_clk fabric_clk}] $reset_bound
# Released through the far side's two flops, so removal and hold need no check.
set_false_path -hold -from [get_cells u_ring_reset.stage2*] -to [get_clocks {core_clk* ref_clk fabric_clk}]

# JOB FIFO
set fifo u_job_ingress.u_fifo

# Gray write pointer into the core synchronizer. One core period keeps its bits within one
# capture edge of each other, and the crossings check proves the two-flop synchronizer.
set_max_delay -ignore_clock_latency -from [get_cells $fifo.wr_gray*] -to [get_cells $fifo.u_wr_gray_sync.stage1*] 909
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -from [get_cells $fifo.wr_gray*] -to [get_cells $fifo.u_wr_gray_sync.stage1*]

# Gray read pointer back into the fabric synchronizer, bounded as the write pointer.
set_max_delay -ignore_clock_latency -from [get_cells $fifo.rd_gray*] -to [get_cells $fifo.u_rd_gray_sync.stage1*] 909
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -from [get_cells $fifo.rd_gray*] -to [get_cells $fifo.u_rd_gray_sync.stage1*]

# An entry and the write pointer that covers it change on the same fabric edge. The core reads
# the entry at least two core edges after the pointer reaches its synchronizer's first flop, so
# the pointer's own bound of one core period keeps the entry settled before it is read. The
# bench's back-pressure runs check every word. The bound stops at the core clocks, so the scan
# path from an entry keeps its own checks.
set_max_delay -ignore_clock_latency -from [get_cells $fifo.g_entry*.entry*] -to [get_clocks {core_clk* ref_clk}] 909
# An entry stays unchanged until the returned read pointer frees it, so hold does not apply.
set_false_path -hold -from [get_cells $fifo.g_entry*.entry*] -to [get_clocks {core_clk* ref_clk}]

# The fabric side's down flag into the core side's reset_sync, as the fabric reset.
set_max_delay -ignore_clock_latency -from [get_cells $fifo.g_port_write.u_reset.port_down*] -to [get_clocks {core_clk* ref_clk}] $reset_bound
# Released through the core side's two flops, so removal and hold need no check.
set_false_path -hold -from [get_cells $fifo.g_port_write.u_reset.port_down*] -to [get_clocks {core_clk* ref_clk}]

# The core side's report of its cleared pointer into the fabric synchronizer.
set_max_delay -ignore_clock_latency -from [get_cells $fifo.g_port_write.u_reset.inner_held*] -to [get_cells $fifo.g_port_write.u_reset.u_held_sync.stage1*] 909
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -from [get_cells $fifo.g_port_write.u_reset.inner_held*] -to [get_cells $fifo.g_port_write.u_reset.u_held_sync.stage1*]

# RESULT FIFO
set fifo u_result_path.u_fifo

# Gray write pointer into the fabric synchronizer, bounded as in the job FIFO.
set_max_delay -ignore_clock_latency -from [get_cells $fifo.wr_gray*] -to [get_cells $fifo.u_wr_gray_sync.stage1*] 909
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -from [get_cells $fifo.wr_gray*] -to [get_cells $fifo.u_wr_gray_sync.stage1*]

# Gray read pointer back into the core synchronizer.
set_max_delay -ignore_clock_latency -from [get_cells $fifo.rd_gray*] -to [get_cells $fifo.u_rd_gray_sync.stage1*] 909
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -from [get_cells $fifo.rd_gray*] -to [get_cells $fifo.u_rd_gray_sync.stage1*]

# FIFO entries, written on the core edge that moves their pointer and read as in the job FIFO.
set_max_delay -ignore_clock_latency -from [get_cells $fifo.g_entry*.entry*] -to [get_clocks fabric_clk] 909
# An entry stays unchanged until the returned read pointer frees it, so hold does not apply.
set_false_path -hold -from [get_cells $fifo.g_entry*.entry*] -to [get_clocks fabric_clk]

# The fabric side's down flag into the core side's reset_sync, as in the job FIFO.
set_max_delay -ignore_clock_latency -from [get_cells $fifo.g_port_read.u_reset.port_down*] -to [get_clocks {core_clk* ref_clk}] $reset_bound
# Released through the core side's two flops, so removal and hold need no check.
set_false_path -hold -from [get_cells $fifo.g_port_read.u_reset.port_down*] -to [get_clocks {core_clk* ref_clk}]

# The core side's report of its cleared pointer into the fabric synchronizer.
set_max_delay -ignore_clock_latency -from [get_cells $fifo.g_port_read.u_reset.inner_held*] -to [get_cells $fifo.g_port_read.u_reset.u_held_sync.stage1*] 909
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -from [get_cells $fifo.g_port_read.u_reset.inner_held*] -to [get_cells $fifo.g_port_read.u_reset.u_held_sync.stage1*]

# RING NODE
set node u_ring_top
set handshake $node.u_handshake

# Request toggle of a counter read, into the core synchronizer. One core period keeps it
# short, and the crossings check proves the synchronizer.
set_max_delay -ignore_clock_latency -from [get_cells $handshake.request_toggle*] -to [get_cells $handshake.u_request_sync.stage1*] 909
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -from [get_cells $handshake.request_toggle*] -to [get_cells $handshake.u_request_sync.stage1*]

# Acknowledge toggle back into the ring synchronizer.
set_max_delay -ignore_clock_latency -from [get_cells $handshake.ack_toggle*] -to [get_cells $handshake.u_ack_sync.stage1*] 909
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -from [get_cells $handshake.ack_toggle*] -to [get_cells $handshake.u_ack_sync.stage1*]

# The counter select is written with the request toggle and read two core cycles after the
# toggle is synchronized. The bench reads both counters over the ring during traffic.
set_max_delay -ignore_clock_latency -from [get_cells $handshake.held_select*] -to [get_cells $handshake.held_value*] 909
# The select is held until the reply, so it never changes at the capturing edge.
set_false_path -hold -from [get_cells $handshake.held_select*] -to [get_cells $handshake.held_value*]

# The counter value is loaded one core edge before the acknowledge toggle flips and read after
# the toggle is synchronized.
set_max_delay -ignore_clock_latency -from [get_cells $handshake.held_value*] -to [get_cells $node.rsp_data*] 909
# The value is held until the next request, so it never changes at the capturing edge.
set_false_path -hold -from [get_cells $handshake.held_value*] -to [get_cells $node.rsp_data*]

# The ring side's down flag into the core side's reset_sync, as the ring reset.
set_max_delay -ignore_clock_latency -from [get_cells $handshake.u_reset.port_down*] -to [get_clocks {core_clk* ref_clk}] $reset_bound
# Released through the core side's two flops, so removal and hold need no check.
set_false_path -hold -from [get_cells $handshake.u_reset.port_down*] -to [get_clocks {core_clk* ref_clk}]

# The core side's report of its cleared toggles into the ring synchronizer.
set_max_delay -ignore_clock_latency -from [get_cells $handshake.u_reset.inner_held*] -to [get_cells $handshake.u_reset.u_held_sync.stage1*] 909
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -from [get_cells $handshake.u_reset.inner_held*] -to [get_cells $handshake.u_reset.u_held_sync.stage1*]

# PLL status (lock, mux selection, PLL reset and core reset) is four independent levels, each
# with its own two flops in the ring domain, so one ring period bounds them.
set_max_delay -ignore_clock_latency -to [get_cells $node.u_status_sync.stage1*] 10000
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -to [get_cells $node.u_status_sync.stage1*]

# PLL SEQUENCER
set control u_clock_ctrl
set mux $control.u_mux

# The PLL reset request, a ring register, enters the reference domain through two flops.
set_max_delay -ignore_clock_latency -to [get_cells $control.u_request_sync.stage1*] 10000
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -to [get_cells $control.u_request_sync.stage1*]

# The PLL's lock output is asynchronous and has no timing arc, so it is bounded from the pin
# into its two-flop synchronizer, which the crossings check proves.
set_max_delay -ignore_clock_latency -from [get_pins u_pll/lock] -to [get_cells $control.u_lock_sync.stage1*] 10000
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -from [get_pins u_pll/lock] -to [get_cells $control.u_lock_sync.stage1*]

# The mux's handshake request from the reference side into the PLL side's synchronizer.
set_max_delay -ignore_clock_latency -from [get_cells $mux.pll_request*] -to [get_cells $mux.u_pll_request_sync.stage1*] 909
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -from [get_cells $mux.pll_request*] -to [get_cells $mux.u_pll_request_sync.stage1*]

# The PLL side's enable back into the reference side's synchronizer.
set_max_delay -ignore_clock_latency -from [get_cells $mux.pll_enable*] -to [get_cells $mux.u_pll_enable_sync.stage1*] 909
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -from [get_cells $mux.pll_enable*] -to [get_cells $mux.u_pll_enable_sync.stage1*]

# The clear of the PLL side is released only while pll_request is low, so the cleared flops
# load the value that they already hold. The bench's PLL reset and lock-loss runs cover it.
set_max_delay -ignore_clock_latency -from [get_cells $control.clear_pll*] -to [get_cells [list $mux.u_pll_request_sync.stage* $mux.pll_enable*]] 909
# Removal is harmless for the same reason.
set_false_path -hold -from [get_cells $control.clear_pll*] -to [get_cells [list $mux.u_pll_request_sync.stage* $mux.pll_enable*]]

# The core reset hold reaches u_core_reset and, through the bypass gates of each reset_sync,
# the core and the port sides' reset_syncs of its crossings, as the core reset does. The
# bypass is closed outside test, and the hold is released only after the mux has moved to
# the PLL.
set_max_delay -ignore_clock_latency -from [get_cells $control.core_held*] -to [get_clocks {core_clk* fabric_clk ring_clk}] $reset_bound
# Its path into u_core_reset's clears is bounded as the core reset port's, above.
set_max_delay -ignore_clock_latency -from [get_cells $control.core_held*] -to [get_cells u_core_reset.stage*] 350
# Released through u_core_reset's two flops, so removal and hold need no check.
set_false_path -hold -from [get_cells $control.core_held*] -to [get_clocks {core_clk* fabric_clk ring_clk}]

# PLL CONFIGURATION
# The PLL has no timing arcs on its ratio, trim and reset pins. They end at the reference
# edge only so that the timer takes them as end points, and the bounds below replace that.
set_output_delay -clock ref_clk 0 [get_pins {u_pll/mult[*] u_pll/trim[*] u_pll/reset}]

# ring_top accepts a ratio or trim write only while the PLL pin is in reset, and the bench
# asserts that no configuration pin changes while the PLL is out of reset. One reference
# period bounds them well inside the further ring access and the two reference synchronizer
# cycles that must pass before the reset is released.
set_max_delay -ignore_clock_latency -to [get_pins {u_pll/mult[*]}] 10000
# Static while the PLL runs, as above, so hold does not apply.
set_false_path -hold -to [get_pins {u_pll/mult[*]}]
# The trim pins, for the same reason as the ratio.
set_max_delay -ignore_clock_latency -to [get_pins {u_pll/trim[*]}] 10000
# Static while the PLL runs, as above, so hold does not apply.
set_false_path -hold -to [get_pins {u_pll/trim[*]}]

# The PLL reset comes from the sequencer's register only after the request has passed the
# reference synchronizer, and the PLL treats it as asynchronous. One reference period
# bounds it, with clock latency left out because the PLL has no clock tree of its own.
set_max_delay -ignore_clock_latency -to [get_pins u_pll/reset] 10000
