Ring port hold ECO
==================

Flat timing of the clean run r2 missed hold at FF on one path, which the
cluster's own sign-off passed::

  Startpoint: ring_in_data[2] (input port clocked by ring_clk)
  Endpoint: u_ring_top.u_node.req_address[2]$_SDFFE_PP0P_
   148.6 ^ u_engine2/u_ring_stop.u_node.reply_data[4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   194.4   data arrival time
   197.3   data required time
    -2.9   slack (VIOLATED)

The ring ports' budgets count from the ring register nearest the mean arrival
of ring_clk. Flat timing sees the engines' own ring registers and takes one of
them as the reference, behind the engine's tree, while the cluster's sign-off
sees only the top's registers. The same path therefore starts about 10 ps
later in flat timing (6.7 ps of hold at the top, -2.9 ps flat). Every top
endpoint behind a ring input has the same exposure, and the next ones flat
were at +0.5, +3.3 and +4.5 ps.

The fix is a scripted ECO stage on the routed cluster (``flow/cluster/eco.tcl``,
``make eco-cluster``). It reads the routed database, extracts it, and buffers
each top endpoint behind ``ring_in_valid`` or ``ring_in_data`` to 25 ps of
hold at FF, in front of the flop's D pin. Only the new buffers are legalized,
the split nets lose their wires, and the router takes them again. The stage
then writes the final database, DEF, netlists, parasitics and reports, which
the route stage wrote before. ring_clk has a 10 ns period, so the buffers cost
no setup that matters.

We ran the stage on the routed cluster of r2 (commit b3aa6e8's layout) and
then the cluster's timing group of the sign-off command and flat timing at FF
on its result.

.. list-table::
   :header-rows: 1

   * - item
     - r2
     - after the ECO
   * - endpoints under 25 ps (flow, FF)
     - 20
     - 0 before routing, 4 after (lowest 22.5 ps)
   * - buffers added
     - 0
     - 19, on 16 endpoints
   * - router violations
     - 0
     - 0
   * - cluster sign-off hold, FF, func / shift
     - +6.7 / +1.7 ps
     - +8.8 / +1.7 ps
   * - cluster sign-off setup, SS, func / shift
     - +71.9 / +512.8 ps
     - +71.9 / +512.8 ps
   * - flat timing hold, FF, func / shift
     - -2.9 / -0.6 ps
     - +8.9 / +5.0 ps

The stage took under a minute. Flat timing at SS and the rest of the sign-off
were not run on this trial layout, and its GDS was not written; the next
clean run covers both. The lowest cluster hold in shift (+1.7 ps, scan_in[24]
into u_engine3) is not behind a ring input and is unchanged; flat timing reads
it at +5.0 ps.
