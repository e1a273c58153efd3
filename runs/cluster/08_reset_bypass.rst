Reset bypass cells
==================

Each reset synchronizer drove ``rst_n = test_mode ? arst_n : stage2``.
Synthesis mapped some copies of that mux to an OA222 or AO222 that kept the
consensus term (``arst_n | stage2``), which case analysis on ``test_mode``
cannot cut. The crossings check therefore saw the raw port resets and
``core_held`` reach other domains' logic, and six rows of scheme "other"
covered them on their reasons alone.

The bypass is now an ``AO22x1_ASAP7_75t_L`` and an ``INVx1_ASAP7_75t_L``
behind ``test_bypass``, kept through synthesis. We routed both levels again
and ran the crossings check on the cluster. Every row that named a raw reset
failed, because nothing matched it any more::

  FAIL  crossings    17 of 27 items passed, 169 s
        fail other/fabric_rst_n: fabric_rst_n, u_job_ingress.taken, ... matches no crossing that an earlier entry has not taken
        fail reset/u_core_reset.stage2: core_rst_n, u_clock_ctrl.core_held, fabric_rst_n: matches no crossing ...

The four rows under reset bypass gates were removed, and the other six now
name only the synchronized resets. The check then passed with no unlisted
crossing.

The first build also placed the cells in the engine, where ring_stop ties
``test_mode`` low. Synthesis does not carry that tie through a kept cell, so
it timed ``core_rst_n`` through the AO22 into ``u_ring_stop.rsp_data`` at
-152 ps and sized the path. The cell area grew by 4.4 um2 and the engine
came out one site wider than its fixed outline (90.180 x 117.72 um, or
10,616 um2 against the goal of 10,610). The engine's two synchronizers now
have no bypass, and its netlist has the cell count and area of the one
before the change.

.. list-table::
   :header-rows: 1

   * - item
     - before (9c8ba60)
     - after
   * - cluster crossings
     - 27 of 27 items, six rows of scheme other
     - 23 of 23 items, two rows of scheme other (the engines' reset pins)
   * - engine crossings
     - 8 of 8 items
     - 8 of 8 items
   * - engine cells (synthesis)
     - 16,301
     - 16,301
   * - top cells (synthesis), SLVT share
     - 16,464, 21.3%
     - 16,046, 12.6%
   * - engine die
     - 90.126 x 117.72 um
     - 90.126 x 117.72 um
   * - cluster die
     - 445.504 x 237.6 um
     - 445.504 x 237.6 um

The synthesis timer does not follow case analysis through the kept cells
either, so it still reports the bypass paths of the cluster, which are false
in ``func`` (``core_held`` to ``u_ring_top.u_handshake.held_value`` at
-299 ps in its estimate).

We ran the sign-off slack and electrical checks on the new cluster layout and,
for comparison, the slack check on a layout built the same way from 9c8ba60.
Electrical passes and setup holds, but two scan inputs now miss hold in ``shift``::

  FAIL  slack        52 of 54 items passed, 477 s
        fail hold/shift/TT: -0.0026 ns (at least 0), scan_in[34] to u_walker.g_row[2].row_nibbles[19]$_DFF_P_/SI
        fail hold/shift/FF: -0.009698 ns (at least 0), scan_in[32] to g_store[0].u_bt_writer.read_pair[66]$_DFF_P_/SI

.. list-table:: Sign-off slack of the routed cluster
   :header-rows: 1

   * - figure
     - 9c8ba60, laid out again
     - after
   * - setup, func, SS
     - +115.1 ps
     - +109.1 ps
   * - setup, worst of all modes and corners
     - +73.3 ps
     - +109.0 ps
   * - hold, func, FF
     - +8.7 ps
     - +8.6 ps
   * - hold, shift, FF
     - +7.7 ps
     - -9.7 ps (``scan_in[32]``)

The top's netlist changed, so placement and the hold repair of the scan ports
came out differently. Nothing on these two paths passes a reset synchronizer.
The layout has to be closed again before the next whole run. The engine's
netlist has the count and area of the earlier one, and its layout was not
timed again. On the cluster the structure check (6 of 6 items) and the
exceptions check (3 of 3) pass, and the scan shift of all 40 chains passes on
the new netlists. Gatesim, the rtl and equiv checks and the whole run of
either level were not run on this change.
