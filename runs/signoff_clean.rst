Clean sign-off of both levels
=============================

We ran ``make -k signoff SIGNOFF_FLAGS=--record`` once from a fresh clone of
commit b3aa6e8, with ``build/`` linked to an empty folder and the flow's
thread counts as committed (run r2). It rebuilt both levels from the RTL to
GDS, ran the whole sign-off of the engine and then of the cluster, our own
checks and the hand-off views. A first run (r1, at b7a9603)
was stopped after the engine's run ended SIGNOFF FAIL on gatesim: the
``review`` run fails its step-cost bound at gate level as it does in the
bench, and those two items were not yet listed. They were added to
``signoff/pending`` (b3aa6e8) and the run was repeated from the start.

Verdicts as printed::

  SIGNOFF OPEN engine (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
  SIGNOFF OPEN cluster (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, lvs, levels

The open items are all rows of ``signoff/pending``:

- ``bench`` and ``gatesim``: the ``review`` run, whose four repeat jobs take
  more engine cycles than the step-cost bound (561 against 553 for the first
  of them). The engine takes exactly the cycles of the plan's cost rule, so
  this is the design's miss of the requirement, not a fault of the bench.
- ``coverage`` and ``mutants``: not measured, since sign-off runs them only
  when every run passes.
- ``lvs`` (cluster): the wells item, a tool row (``cluster/06_lvs_wells.rst``).
- ``levels`` (cluster): the engine's own run is OPEN rather than PASS.

.. list-table:: Main figures of run r2
   :header-rows: 1

   * - figure
     - engine
     - cluster
   * - setup, func, SS
     - +32.9 ps
     - +71.9 ps
   * - hold, func, FF
     - +11.3 ps
     - +6.7 ps
   * - hold, shift, FF
     - +11.3 ps
     - +1.7 ps
   * - static IR drop, VDD / VSS
     - 0.41% / 0.52%
     - 2.14% / 1.64% (VDDA 0.11%)
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - cells at synthesis
     - 17,714
     - 16,046 (top)
   * - die
     - 90.126 x 117.72 um
     - 445.504 x 237.6 um
   * - power, workload at TT
     - 51.5 mW
     - 262.8 mW
   * - diagonals per cycle
     - 14.39
     - 14.39

The sign-off excerpts are ``engine/signoff_report.txt`` and
``cluster/signoff_report.txt``; ``runs/signoff.csv`` was recorded by this run.

Own checks
----------

``make own-checks`` ran in the same invocation:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share (``scripts/slvt_share.py``)
     - pass, 5.42% (6,606 of 121,790 cells, engines counted four times)
   * - PLL keep-out (``scripts/keepout.py``)
     - pass, 0 cells and 0 signal shapes
   * - scan flush (``scripts/scan_shift.py``)
     - pass, engine 8 chains of 4,256 flops, cluster 40 chains of 23,432
   * - four-state reset check (``tools/fourstate.sh``)
     - pass, 3,072 samples with no unknown output
   * - VDDA drop (``scripts/vdda_drop.py``)
     - pass, 0.11% against 2%
   * - flat timing (``scripts/flat_timing.tcl``)
     - **fail** at FF hold, see below
   * - engine GDS in the cluster (``scripts/gds_match.py``)
     - pass, equal on 36 layers
   * - floorplan and scan rules (``flow/check_floorplan.py``)
     - pass, 14,296 rules at the engine and 34,163 at the cluster

Flat timing, with the four engines' netlists and parasitics under the
cluster, gave (setup / hold)::

  flat_timing: PASS func SS setup_wns 22.6 hold_wns 18.6
  flat_timing: PASS shift SS setup_wns 464.8 hold_wns 21.7
  flat_timing: FAIL func FF setup_wns 339.6 hold_wns -2.9
  flat_timing: FAIL shift FF setup_wns 682.9 hold_wns -0.6

Both misses are one path, ``ring_in_data[2]`` through its input buffer and one
AO32 into ``u_ring_top.u_node.req_address[2]``. Its input budget is taken
from the ring clock at ``u_engine2``'s reply register, so the engine's own
tree sets the launch, and the capture flop sits on a longer branch of the
top's ring tree. The cluster's sign-off, which times the engines by their
Liberty views, passes the path. A hold buffer in front of that flop, placed
by a scripted ECO on the routed cluster, would mend it; it was not made in
this session, so the item stays open.

The flat timing check failed the ``own-checks`` recipe, so its last two
commands (the GDS comparison and the floorplan checks) did not run inside
``make``. We ran both by hand on the same build folder straight after, with
the results above.


Hand-off views
--------------

``make views`` then wrote ``build/handoff/engine`` and ``build/handoff/cluster``
from the same databases, and every check passed: 270 signal pins of the
engine and 446 of the cluster agree across DEF, LEF, Liberty, netlists and
SPEF, each mode's SDC reads in OpenSTA, and on the nine port figures of each
level the Liberty views lie within 0.8 ps of flat timing at SS, TT and FF.

``make`` ended with exit 2, because the own checks failed on flat timing; the
whole run took 1 hour 46 minutes.
