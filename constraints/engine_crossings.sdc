# RING STOP
# The top's flat timing reads this file once for each engine, with the instance as prefix.
if {![info exists prefix]} {
    set prefix ""
}
if {![info exists reset_bound]} {
    set reset_bound 909
}
set stop ${prefix}u_ring_stop
set handshake $stop.u_handshake

# Request toggle of a register read, into the core synchronizer. One core period keeps it
# short, and the crossings check proves the two-flop synchronizer.
set_max_delay -ignore_clock_latency -from [get_cells $handshake.request_toggle*] -to [get_cells $handshake.u_request_sync.stage1*] 909
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -from [get_cells $handshake.request_toggle*] -to [get_cells $handshake.u_request_sync.stage1*]

# Acknowledge toggle back into the ring synchronizer.
set_max_delay -ignore_clock_latency -from [get_cells $handshake.ack_toggle*] -to [get_cells $handshake.u_ack_sync.stage1*] 909
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -from [get_cells $handshake.ack_toggle*] -to [get_cells $handshake.u_ack_sync.stage1*]

# The register select is written with the request toggle and read two core cycles after the
# toggle is synchronized. The bench reads every engine register over the ring during jobs.
set_max_delay -ignore_clock_latency -from [get_cells $handshake.held_select*] -to [get_cells $handshake.held_value*] 909
# The select is held until the reply, so it never changes at the capturing edge.
set_false_path -hold -from [get_cells $handshake.held_select*] -to [get_cells $handshake.held_value*]

# The read value is loaded one core edge before the acknowledge toggle flips and read after the
# toggle is synchronized.
set_max_delay -ignore_clock_latency -from [get_cells $handshake.held_value*] -to [get_cells $stop.rsp_data*] 909
# The value is held until the next request, so it never changes at the capturing edge.
set_false_path -hold -from [get_cells $handshake.held_value*] -to [get_cells $stop.rsp_data*]

# RESETS
# Either reset clears both sides of the handshake. The ring side takes the core reset through a
# reset_sync and two more flops of ring_clk, so the bound only sets the ring edge at which a
# read in flight fails. One ring period keeps that the second or third edge after the reset.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells $handshake.u_reset.u_inner_reset.stage*] 10000
# Released through the ring side's two flops, so removal needs no check.
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells $handshake.u_reset.u_inner_reset.stage*]
# The ring side's down flag into the core side's reset_sync. The ring side clears its toggles
# one ring edge after the flag rises, so one ring period bounds it.
set_max_delay -ignore_clock_latency -from [get_cells $handshake.u_reset.port_down*] -to [get_cells $handshake.u_reset.u_port_reset.stage*] 10000
# Released through the core side's two flops, so removal needs no check.
set_false_path -hold -from [get_cells $handshake.u_reset.port_down*] -to [get_cells $handshake.u_reset.u_port_reset.stage*]
# The core side's report of its cleared toggles into the ring synchronizer.
set_max_delay -ignore_clock_latency -from [get_cells $handshake.u_reset.inner_held*] -to [get_cells $handshake.u_reset.u_held_sync.stage1*] 909
# The synchronizer's second flop resolves metastability, so its input needs no hold check.
set_false_path -hold -from [get_cells $handshake.u_reset.inner_held*] -to [get_cells $handshake.u_reset.u_held_sync.stage1*]

# RING RESET
# ring_rst_n comes from the top's ring reset register, which the top bounds to these clears
# by reset_bound. The top's wire to the farthest engine takes ring_reset_outside of that
# bound, and the engine has the rest from its port. The port's arrival counts from the mean
# ring_clk arrival and its input budget, so the bound starts there. With both corners
# loaded the slow corner's mean serves, which only loosens the fast one. Flat timing reads
# this file under an instance prefix and takes the top's own bound over the whole path.
set ring_reset_outside 809
if {$prefix eq ""} {
    set ring_reset_arrival [expr {[mean_clock_arrival ring_clk SS] + $ring_budget}]
    set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells $handshake.u_reset.u_port_reset.stage*] \
        [expr {$ring_reset_arrival + $reset_bound - $ring_reset_outside}]
    # Released through the core side's two flops, so removal needs no check.
    set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells $handshake.u_reset.u_port_reset.stage*]
}
