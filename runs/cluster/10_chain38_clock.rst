Chain 38 port register clock
============================

The clean run r4 (commit c25862f, with the engine's launch past a held word)
ended the cluster's sign-off with SIGNOFF FAIL on one item of the clocks
check::

  FAIL  clocks       27 of 28 items passed, 1137 s
        fail port_skew/shift/SS/ref_clk: 0.50102 ns (at most 0.5),
          u_clock_ctrl.state[1]$_DFFE_PP_/CLK at 0.1045, mean 0.6055; 1 of 10 port registers over

In shift the core, the backtrace store and the engines all take ref_clk
through the clock mux, so the ref_clk port registers are the ends of chains
32 to 35, on the core tree at about 0.7 ns, and the ends of chain 38, which
holds clock_ctrl's own ref_clk flops on a short branch ahead of the mux at
about 0.1 ns. The item had passed in r2 with 0.493 ns, so the margin was
never more than a few picoseconds. The new engine views moved the core tree's
arrivals enough to cross the limit.

The cts_repair stage now buffers the clock pins of chain 38's first and last
flops (``u_clock_ctrl.state[0]`` and ``state[1]`` in this build) until each
arrives 120 ps later than the tree left it, ahead of the timing repair, which
then sees the new skew. Both flops also keep their func paths on ref_clk's
10 ns period, and the hold repair covers the paths into them.

We reran the stages from r4's tree (cts_repair, shift_hold, route and the ECO)
on a copy of its build and then the sign-off's clocks and slack groups.

.. list-table::
   :header-rows: 1

   * - item
     - r4
     - after the change
   * - buffers in front of chain 38's end flops
     - 0
     - 7 and 7 (flow estimate: +135 ps and +138 ps)
   * - port skew, shift, ref_clk, SS / TT / FF
     - 0.501 / 0.371 / 0.298 ns
     - 0.373 / 0.279 / 0.228 ns
   * - port skew, func, ref_clk, SS
     - 0.003 ns
     - 0.116 ns
   * - clocks check
     - 27 of 28
     - 28 of 28
   * - setup, func, SS
     - +37.2 ps
     - +62.0 ps
   * - hold, shift, FF
     - +7.9 ps
     - +7.9 ps
   * - output hold of ``scan_out[38]``, shift, FF
     - not read
     - +107.6 ps
   * - router violations
     - 0
     - 0

The setup figure moves with the repair's own choices, not with these
buffers, which sit on ref_clk alone. The rest of the sign-off was not run on
this trial layout; the next clean run covers it.
