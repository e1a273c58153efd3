Clean sign-off of both levels
=============================

We ran ``make -k signoff SIGNOFF_FLAGS=--record`` once from a fresh clone of
commit f8d90aa, with ``build/`` linked to an empty folder and the flow's
thread counts as committed (run r6). It rebuilt both levels from the RTL to
GDS, ran the whole sign-off of the engine and then of the cluster, our own
checks and the hand-off views.

Verdicts as printed::

  SIGNOFF OPEN engine (not signed off): 27 passed; open: mutants
  SIGNOFF OPEN cluster (not signed off): 27 passed; open: lvs, levels

The open items are rows of ``signoff/pending`` or follow from them:

- ``mutants`` (engine): 25 of 30 caught against the bar of 26, a tool row.
  Three survivors hold a clock-gate enable at 1, which the command's proof
  does not set aside as a power-saving enable. ``scripts/gate_enable_mutants.py``
  stands in (``engine/gate_enable_trace.rst``). The control draw catches 18
  of 20.
- ``lvs`` (cluster): the wells item, a tool row (``cluster/06_lvs_wells.rst``),
  tried again with signoff 1.6d in this run with the same 1,360 wells.
- ``levels`` (cluster): the engine's own run is OPEN rather than PASS.

.. list-table:: Main figures of run r6
   :header-rows: 1

   * - figure
     - engine
     - cluster
   * - setup, func, SS / shift, SS
     - +18.3 ps / +466.7 ps
     - +62.0 ps / +500.7 ps
   * - hold, func, SS / FF
     - +31.5 ps / +10.2 ps
     - +29.2 ps / +9.0 ps
   * - hold, shift, SS / FF
     - +31.5 ps / +10.2 ps
     - +29.2 ps / +7.9 ps
   * - static IR drop, VDD / VSS
     - 0.49% / 0.47%
     - 2.14% / 1.64% (VDDA 0.11%)
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - cells at synthesis
     - 17,827
     - 16,046 (top)
   * - die
     - 90.126 x 117.72 um
     - 445.504 x 237.6 um
   * - power, workload at TT
     - 51.5 mW
     - 262.9 mW
   * - bench, gate level
     - 16 of 16, 24 of 24
     - 17 of 17, 24 of 24
   * - lines, branches covered
     - 100%, 99.58%
     - 100%, 99.40%
   * - mutants, all and control
     - 25 of 30, 18 of 20
     - 30 of 30, 17 of 20
   * - diagonals per cycle
     - 14.39
     - 14.39

The sign-off excerpts are ``engine/signoff_report.txt`` and
``cluster/signoff_report.txt``; ``runs/signoff.csv`` was recorded by this run,
and the routed pictures in ``doc/images`` were drawn by it.

Own checks
----------

``make own-checks`` ran in the same invocation:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share (``scripts/slvt_share.py``)
     - pass, 3.88% (4,780 of 123,277 cells, engines counted four times)
   * - PLL keep-out (``scripts/keepout.py``)
     - pass, 0 cells and 0 signal shapes
   * - scan flush (``scripts/scan_shift.py``)
     - pass, engine 8 chains of 4,256 flops, cluster 40 chains of 23,432
   * - four-state reset check (``tools/fourstate.sh``)
     - pass, 3,072 samples with no unknown output
   * - VDDA drop (``scripts/vdda_drop.py``)
     - pass, 0.11% against 2%
   * - flat timing (``scripts/flat_timing.tcl``)
     - pass, no negative slack in four sessions (func and shift at SS and FF)
   * - engine GDS in the cluster (``scripts/gds_match.py``)
     - pass, equal on 36 layers
   * - gate enable port trace (``scripts/gate_enable_mutants.py``)
     - pass, no engine port moves with edits 3, 7 and 17 (48 runs, 681,213 trace lines, 163 s)
   * - floorplan and scan rules (``flow/check_floorplan.py``)
     - pass, 14,898 rules at the engine (placed utilization 71.9%) and 34,167 at the cluster

Flat timing, with the four engines' netlists and parasitics under the
cluster, gave (setup / hold)::

  flat_timing: PASS func SS setup_wns 22.4 hold_wns 30.6
  flat_timing: PASS shift SS setup_wns 461.8 hold_wns 34.0
  flat_timing: PASS func FF setup_wns 350.6 hold_wns 9.7
  flat_timing: PASS shift FF setup_wns 680.0 hold_wns 10.0

The ring port ECO placed 15 buffers on 13 endpoints behind the ring inputs,
the lowest of them at 25.6 ps after routing in the flow's timing, and the
hold miss of r2 on ``ring_in_data[2]`` is gone.

Hand-off views
--------------

``make views`` then wrote ``build/handoff/engine`` and ``build/handoff/cluster``
from the same databases, and every check passed: 270 signal pins of the
engine and 446 of the cluster agree across DEF, LEF, Liberty, netlists and
SPEF, each mode's SDC reads in OpenSTA, and on the nine port figures of each
level the Liberty views lie within 2.4 ps of flat timing at SS, TT and FF.

``make`` ended with exit 0; the whole run took 1 hour 38 minutes.

Earlier runs
------------

- r2 (b3aa6e8): both levels OPEN on the ``review`` run's step-cost misses,
  and flat timing failed hold at FF by 2.9 ps on ``ring_in_data[2]``. The
  cluster's ring port ECO (``cluster/09_ring_port_eco.rst``) and the launch
  past a held word (``engine/step_cost_hold.rst``) followed.
- r3 (d06d970): the ECO in the flow, the old engine. Flat timing passed (func
  FF hold +8.9 ps, shift FF +5.0 ps). The run was stopped in the hand-off
  views when its clone was removed, so it has no end.
- r4 (c25862f): the new engine, SIGNOFF OPEN on mutants alone. The cluster
  failed its clocks check by 1 ps of port skew on chain 38 in shift
  (``cluster/10_chain38_clock.rst``), which led to commit f8d90aa. Its own
  checks and views all passed.
- r5 (8604f81) was stopped during the engine's sign-off once r4 showed the
  clocks failure, and its build was removed.
