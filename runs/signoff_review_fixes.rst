Sign-off after the review fixes
===============================

We rebuilt both levels from synthesis in an empty build folder with three
changes on top of release 1.1, each with a run record of its own: the
engine's ring reset budget (Ring reset budget of the engine), design repair
at the top limited to the nets that break a limit (Scope of the top's design
repair), and the top's setup repair with its last step (Last step of the
top's setup repair).
The flow ran at the pinned thread counts. We then ran ``make signoff-engine``
and the cluster's whole sign-off once, ``make check-flat-timing``, the scan
and floorplan checks and both cell tables. The figures were not recorded in
``runs/signoff.csv``. r7 is the release's clean run.

Verdicts as printed::

  SIGNOFF FAIL engine (not signed off): 27 passed; failed: record; open: mutants
  SIGNOFF FAIL cluster (not signed off): 27 passed; failed: slack, levels; open: lvs

In r7 both levels were OPEN with 27 checks passed, and open on the same
pending rows (engine mutants, cluster lvs wells, cluster levels).

- Engine ``record``: the exceptions and the setup slack moved beyond the
  recorded figures, as the ring reset budget meant them to. Every other
  engine check is as in r7.
- Cluster ``levels``: follows from the engine's run saying FAIL.
- Cluster ``slack``: hold in shift at FF missed by 0.64 ps, from
  ``scan_in[13]`` into ``u_engine1/scan_in[5]``. This is new, and is taken
  up below.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - engine r7
     - engine now
     - cluster r7
     - cluster now
   * - setup, func, SS / shift, SS
     - +16.1 / +484.4 ps
     - +36.0 / +432.4 ps
     - +56.8 / +506.3 ps
     - +69.2 / +510.4 ps
   * - hold, func, SS / FF
     - +28.2 / +9.7 ps
     - +28.4 / +10.4 ps
     - +33.8 / +12.8 ps
     - +36.3 / +11.4 ps
   * - hold, shift, SS / FF
     - +28.2 / +9.7 ps
     - +28.4 / +10.4 ps
     - +33.8 / +4.8 ps
     - +5.8 / -0.6 ps
   * - cells at synthesis
     - 17,827
     - 17,746
     - 16,046
     - 16,046
   * - standard cells placed, area
     - 19,557, 3,130.0 um2
     - 19,649, 3,133.3 um2
     - 21,730, 3,860.6 um2
     - 21,584, 3,862.2 um2
   * - power, workload at TT
     - 51.35 mW
     - 51.30 mW
     - 261.99 mW
     - 261.79 mW
   * - static IR drop (worst rail)
     - 0.48%
     - 0.49%
     - 2.14%
     - 2.13%
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - exceptions, excepted end points
     - 14, 152
     - 16, 160
     - 59, 15,162
     - 59, 15,162

.. list-table:: Cells by class (``make cell-table-engine``, ``make cell-table-cluster``)
   :header-rows: 1

   * - class
     - engine r7
     - engine now
     - top r7
     - top now
   * - hold cells
     - 380
     - 430
     - 2,381
     - 2,434
   * - of them scan links, macro pins, ports, functional paths
     - 21, 80, 253, 26
     - 18, 117, 260, 35
     - 725, 946, 312, 398
     - 739, 946, 315, 434
   * - setup repair
     - 680
     - 864
     - 1,820
     - 1,772
   * - slew and load repair
     - 430
     - 450
     - 498
     - 328
   * - clock tree and gates
     - 189
     - 255
     - 613
     - 632
   * - placed density (engine rule 72%)
     - 71.9%
     - 72.0%
     -
     -

Own checks on the rebuild: ``check-scan-engine`` (8 chains, 4,256 flops),
``check-scan-cluster`` (40 chains, 23,432 flops), ``check-floorplan-engine``
and ``check-floorplan-cluster`` pass. ``check-flat-timing`` passes, with
setup and hold WNS of +39.8 / +28.6 ps (func, SS), +426.1 / +28.6 ps
(shift, SS), +342.2 / +10.4 ps (func, FF) and +665.2 / +6.4 ps (shift, FF),
against r7's +29.1 / +28.9, +479.6 / +28.9, +350.9 / +10.6 and
+686.5 / +10.6 ps.

The new shift hold miss
-----------------------

The top's shift hold stage (``flow/cluster/shift_hold.tcl``) buffers each
engine scan input until its hold in shift reads 20 ps on the placement
estimate. It read ``u_engine1/scan_in[5]`` at +27.9 ps and added nothing,
and sign-off read -0.6 ps at FF and +5.8 ps at SS, the worst hold in shift
at both corners. The path is the port, a ``BUFx2`` and a
``BUFx12f`` that setup repair put before the tree, and the engine's pin:

.. list-table::
   :header-rows: 1

   * - part of the path at FF
     - flow estimate
     - sign-off
   * - launch, reference register of the port budget
     - 295.2 ps
     - 279.8 ps
   * - port to the engine's pin
     - 63.2 ps
     - 42.1 ps
   * - of it, the ``BUFx12f`` and its wire to the pin
     - 39.7 ps
     - 23.4 ps
   * - capture, the engine's ``core_clk`` pin
     - 271.9 ps
     - 247.3 ps
   * - hold time of the engine's view at the pin
     - 48.7 ps
     - 65.2 ps
   * - slack
     - +27.9 ps
     - -0.6 ps

The estimate takes the short wire from the strong buffer to the pin as slow,
which makes the arrival later and the view's hold time shorter, and both
make hold look better than it is. Over the 32 engine scan inputs, sign-off now reads up to
39 ps below the estimate (``u_engine3/scan_in[6]``, +40.5 ps estimated,
+1.2 ps signed off), where r7 read at most 17 ps below it on chains 0 to 6.
The first rebuild, with the ring reset budget alone, left the same
``BUFx12f`` on that pin and the same estimate (+28.1 ps), so the miss comes
with the new engine's views and the placement they gave the top, not with
the two changes to the top's repairs.

The target is now 45 ps, with up to eight buffers a pin. With it the stage
adds 89 buffers at the engine scan inputs, where it added 36. We rebuilt the
top from that stage on and ran ``signoff run signoff/cluster.toml --only
slack,electrical --out build/signoff/s1-cluster-slack`` and flat timing on
the result:

.. list-table::
   :header-rows: 1

   * - figure
     - before the mend
     - after it
   * - hold, shift, SS / FF
     - +5.8 / -0.6 ps
     - +36.3 / +12.1 ps
   * - hold, func, SS / FF
     - +36.3 / +11.4 ps
     - +36.3 / +12.1 ps
   * - setup, func, SS / shift, SS
     - +69.2 / +510.4 ps
     - +149.9 / +510.2 ps
   * - slack and electrical groups
     - slack fails, electrical passes
     - both pass
   * - flat timing, shift, SS / FF, hold
     - +28.6 / +6.4 ps
     - +28.6 / +10.7 ps
   * - flat timing, func, SS / FF, hold
     - +28.6 / +10.4 ps
     - +28.6 / +10.4 ps

The setup figure moved with the new run of the routing stage, whose repair
resized 988 cells, and ``u_dispatcher.beat[226]``, which set the figure
before the mend, now has +662.7 ps. Flat timing ran as four sessions of
``scripts/flat_timing.tcl`` side by side, one for each mode and corner,
rather than through its sequential driver.

What was not run
----------------

- The cluster's whole sign-off ran once, on the layout before the mend. The
  layout after it has had only the slack and electrical groups, flat timing
  and ``check-scan-cluster`` (40 chains, 23,432 flops, every bit right). Its
  cell table and power were not taken.
- ``make views`` for the cluster, the four-state check, the GDS match, the
  keep-out and SLVT checks and ``check-step-cost-random`` were not run on
  this branch. ``make views-engine`` was run and passed its checks.
