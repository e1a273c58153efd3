Engine in its fixed outline after the streamed extension
========================================================

The streamed extension path made the engine 7.7% larger (17,714 cells at
synthesis, 2,617 um2 of logic against 2,423 um2). The floorplan took its die
from the cell area at 56%, so it would have widened the engine to 92.988 um,
past the die-area goal of 10,610 um2 that fixes the outline of RTL freeze,
and moved the cluster's floorplan. The die is now fixed at 90.126 x 117.72 um
and the utilization inside it is reported: 60.1% of the free core area for
the final netlist (2,617.5 um2 of cells in 4,352.5 um2), 59.9% for the
netlist of the trial below.

A trial of the merged sources (trial worktree, flow of 1ed7987) in that
outline stopped at global route, where the flow requires -15 ps::

  global route misses timing: setup -18.0 ps, hold 11.5 ps

Every failing path started at the ``core_rst_n`` port, whose 545 ps input
budget follows the clock tree:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack at global route
     - cause
   * - ``u_ring_stop.u_handshake.u_src_remote.stage2`` recovery
     - -18.0 ps
     - four buffers of the core's reset tree ahead of the flops, about 100 ps
   * - ``u_loader.u_data_gate`` enable
     - -25.6 ps
     - reset tree, then an OR into a clock gate clocked 153 ps early
   * - ``g_lane[3].u_lane.u_fetch.stream_left``
     - -14.0 ps
     - reset tree, then three gates of the new stream counters

We made two changes to the flow:

- The two clear pins of the ring-side synchronizer take the port's own net,
  ahead of the input buffer (``flow/engine/place.tcl``). Their recovery slack
  went from -18.0 to +23.9 ps.
- The engine's repairs may use SLVT cells (``flow/engine/setup.tcl``). The
  cluster's share had been 0.23% against the 32% allowed.

The trial then reached global route at +0.94 ps and routed at +14.5 ps
setup and +11.4 ps hold (flow figures, SS and FF), with 8.2% SLVT cells in
the engine. The cluster built on that engine passed sign-off slack in every
mode and corner once the shift hold stage held the top chains' first flops
to 30 ps (``scan_in[35]`` had read +24.1 ps in the flow and -3.0 ps at
sign-off).

The whole engine run of the clean ``make signoff`` gives the final figures
(see ``runs/README.rst``).
