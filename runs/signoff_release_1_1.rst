Clean sign-off of release 1.1
=============================

We ran ``make -k signoff SIGNOFF_FLAGS=--record`` once from a fresh clone of
commit 40d2776, with ``build/`` linked to an empty folder and the thread
counts pinned in ``tools/tools.mk`` (run r7). It synthesized both levels,
laid them out to GDS, ran the whole sign-off of the engine and then of the
cluster, wrote and checked the hand-off views, and ran our own checks. The
sign-off command was then run with ``--release`` on each level, on the same
databases, each into a folder of its own.

Verdicts as printed::

  SIGNOFF OPEN engine (not signed off): 27 passed; open: mutants
  SIGNOFF OPEN cluster (not signed off): 27 passed; open: lvs, levels
  SIGNOFF FAIL engine (not signed off): 28 passed; failed: mutants
  SIGNOFF FAIL cluster (not signed off): 28 passed; failed: lvs, levels

The first two come from ``make signoff`` and the last two from ``signoff
run --release``, whose bars count every listed row as a failure. The open
items are rows of ``signoff/pending`` or follow from them:

- ``mutants`` (engine): 25 of 30 caught against the bar of 26, a tool row
  (``engine/gate_enable_trace.rst``). The control draw catches 18 of 20.
- ``lvs`` (cluster): the wells item, a tool row (``cluster/06_lvs_wells.rst``),
  tried again with signoff 1.6d in this run with the same 1,360 wells.
- ``levels`` (cluster): the engine's own run is OPEN rather than PASS.

.. list-table:: Main figures of run r7 (r6 in brackets)
   :header-rows: 1

   * - figure
     - engine
     - cluster
   * - setup, func, SS / shift, SS (ps)
     - +16.1 / +484.4 (+18.3 / +466.7)
     - +56.8 / +506.3 (+62.0 / +500.7)
   * - hold, func, SS / FF (ps)
     - +28.2 / +9.7 (+31.5 / +10.2)
     - +33.8 / +12.8 (+29.2 / +9.0)
   * - hold, shift, SS / FF (ps)
     - +28.2 / +9.7 (+31.5 / +10.2)
     - +33.8 / +4.8 (+29.2 / +7.9)
   * - static IR drop, VDD / VSS
     - 0.43% / 0.48% (0.49% / 0.47%)
     - 2.14% / 1.63%, VDDA 0.11% (2.14% / 1.64%)
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - cells at synthesis
     - 17,827
     - 16,046 (top)
   * - standard cells as routed, area
     - 19,557, 3,130 um2 (22,232, 3,294 um2)
     - 21,730, 3,861 um2 (34,349, 4,985 um2)
   * - power, workload at TT
     - 51.35 mW (51.53 mW)
     - 261.99 mW (262.85 mW)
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
``cluster/signoff_report.txt``. ``runs/signoff.csv`` was recorded by this
run, and the pictures in ``doc/images`` were drawn by it and copied by
``make pictures``.

Own checks
----------

``make own-checks`` ran in the same invocation, each check as a target of
its own under ``make -k``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share (``check-slvt``)
     - pass, 5.73% (5,732 of 99,958 standard cells, engines counted four times)
   * - PLL keep-out (``check-keepout``)
     - pass, 0 cells and 0 signal shapes
   * - scan flush (``check-scan-engine``, ``check-scan-cluster``)
     - pass, engine 8 chains of 4,256 flops, cluster 40 chains of 23,432, in
       their order on the clock tree
   * - four-state reset check (``check-fourstate``)
     - pass, 3,072 samples with no unknown output
   * - VDDA drop (``scripts/vdda_drop.py``, after the cluster's sign-off)
     - pass, 0.11% against 2%
   * - flat timing (``check-flat-timing``)
     - pass, no negative slack in four sessions (func and shift at SS and FF)
   * - engine GDS in the cluster (``check-gds``)
     - pass, equal on 36 layers
   * - gate enable port trace (``check-gate-enable``)
     - pass, no engine port moves with edits 3, 7 and 17 (48 runs, 681,213
       trace lines, 182 s)
   * - floorplan and scan rules (``check-floorplan-engine``, ``-cluster``)
     - pass, 14,898 rules at the engine (placed utilization 68.9%) and 34,167
       at the cluster
   * - random repeat jobs against the step-cost bound (``check-step-cost-random``)
     - **fail**, 11, 11 and 7 of 300 jobs over the bound for seeds 7, 8 and 9
       (listed as ``step_cost_random``)
   * - cell and power tables (``cell-table-engine``, ``cell-table-cluster``)
     - pass, power within 0.001 mW of sign-off's (51.351 and 261.990 mW);
       the engine's table left 3 cells unclassified (two ``max_cap`` buffers
       and the register clock delay buffer), which the script classes since
       81dbfa4

Flat timing, with the four engines' netlists and parasitics under the
cluster, gave (setup / hold)::

  flat_timing: PASS func SS setup_wns 29.1 hold_wns 28.9
  flat_timing: PASS shift SS setup_wns 479.6 hold_wns 28.9
  flat_timing: PASS func FF setup_wns 350.9 hold_wns 10.6
  flat_timing: PASS shift FF setup_wns 686.5 hold_wns 10.6

Hand-off views
--------------

``make views`` wrote ``build/handoff/engine`` and ``build/handoff/cluster``
from the same databases, and every check passed: 270 signal pins of the
engine and 446 of the cluster agree across DEF, LEF, Liberty, netlists and
SPEF, each mode's SDC reads in OpenSTA, and on the nine port figures of each
level the Liberty views lie within 1.2 ps of flat timing at SS, TT and FF.

``make -k`` ended with exit 2, from ``check-step-cost-random`` alone; every
other target finished. The whole run took 1 hour 42 minutes. The clean
clone's tree was unchanged afterwards but for ``runs/signoff.csv``, which
``--record`` rewrites. ``make pictures`` then drew the placed pictures and
copied all four into ``doc/images``.

Worst paths
-----------

For each level's sign-off and for flat timing of the cluster with the four
engines inside, the table gives the worst setup and hold path of each mode at
SS and FF. The worst path is taken over every path group, so in ``shift`` a
crossing under ``set_max_delay`` can be the worst setup path. Where the four
engines tie in flat timing, the first in the report is named. Hold is timed on
the scan inputs of the flops in ``func`` too, so scan links appear there.

The first seven columns were printed by the script below, with ``R7`` set to
r7's build folder, which is what ``make worst-paths`` reads in a build of its
own. The last column was written from the RTL and the plan::

  scripts/worst_paths.py --signoff engine=$R7/signoff/engine \
      --signoff cluster=$R7/signoff/cluster --flat $R7/flat_timing

.. list-table::
   :header-rows: 1
   :widths: 7 6 6 6 22 22 7 24

   * - level
     - mode
     - corner
     - check
     - startpoint
     - endpoint
     - slack (ps)
     - what the path does
   * - engine
     - func
     - SS
     - setup
     - ``core_rst_n``
     - ``u_ring_stop.job_cycles[15]$_SDFFE_PP0P_/D``
     - +16.1
     - core reset input, after its 545 ps outside, through the enable and carry logic of the ring node's job-cycle counter into its top bit
   * - engine
     - func
     - SS
     - hold
     - ``ring_rst_n``
     - ``u_ring_stop.u_handshake.src_ready$_SDFF_PP0_/D``
     - +28.2
     - ring reset input to the ring-side ready flop of the ring node's read handshake into the core domain
   * - engine
     - func
     - FF
     - setup
     - ``core_rst_n``
     - ``u_ring_stop.job_cycles[15]$_SDFFE_PP0P_/D``
     - +150.3
     - core reset input, after its 545 ps outside, through the enable and carry logic of the ring node's job-cycle counter into its top bit
   * - engine
     - func
     - FF
     - hold
     - ``g_lane[3].u_lane.u_select.limit[4]$_DFF_P_``
     - ``g_lane[3].u_lane.u_select.limit[11]$_DFF_P_/SI``
     - +9.7
     - scan link between two flops of the trim limit in lane 3's candidate stage
   * - engine
     - shift
     - SS
     - setup
     - ``u_ring_stop.u_handshake.held_select[0]$_SDFFE_PP0P_``
     - ``u_ring_stop.u_handshake.held_value[12]$_SDFFE_PP0P_/D``
     - +484.4
     - ring-side register select of a ring read into the core-side held value, a crossing under its maximum delay
   * - engine
     - shift
     - SS
     - hold
     - ``ring_rst_n``
     - ``u_ring_stop.u_handshake.src_ready$_SDFF_PP0_/D``
     - +28.2
     - ring reset input to the ring-side ready flop of the ring node's read handshake into the core domain
   * - engine
     - shift
     - FF
     - setup
     - ``u_ring_stop.u_handshake.held_select[0]$_SDFFE_PP0P_``
     - ``u_ring_stop.u_handshake.held_value[12]$_SDFFE_PP0P_/D``
     - +688.5
     - ring-side register select of a ring read into the core-side held value, a crossing under its maximum delay
   * - engine
     - shift
     - FF
     - hold
     - ``g_lane[3].u_lane.u_select.limit[4]$_DFF_P_``
     - ``g_lane[3].u_lane.u_select.limit[11]$_DFF_P_/SI``
     - +9.7
     - scan link between two flops of the trim limit in lane 3's candidate stage
   * - cluster
     - func
     - SS
     - setup
     - ``u_walker.t[0]$_SDFFE_PP0P_``
     - ``u_walker.release_store[2]$_SDFF_PP0_/D``
     - +56.8
     - the walker's step, through its end-of-walk test, to the store release of engine 2 (``bt_free``)
   * - cluster
     - func
     - SS
     - hold
     - ``g_store[2].u_bt_writer.write_lower$_SDFF_PP0_``
     - ``g_store[2].u_bt_writer.beat_count[12]$_SDFFE_PP0P_/SI``
     - +33.8
     - scan link in engine 2's backtrace writer
   * - cluster
     - func
     - FF
     - setup
     - ``u_fabric_reset.stage2$_DFF_PN0_``
     - ``job_ready``
     - +351.5
     - fabric reset synchronizer, which drops ``job_ready`` at once, to the ``job_ready`` port (450 ps outside)
   * - cluster
     - func
     - FF
     - hold
     - ``g_store[2].u_bt_writer.collect[242]$_DFF_P_``
     - ``g_store[2].u_bt_writer.collect[244]$_DFF_P_/SI``
     - +12.8
     - scan link in the origin collect register of engine 2's backtrace writer
   * - cluster
     - shift
     - SS
     - setup
     - ``u_result_path.u_fifo.g_entry[2].entry[64]$_DFF_P_``
     - ``u_result_path.total[3]$_DFFE_PP_/D``
     - +506.3
     - last-word flag of result FIFO entry 2, written on the core clock, through the fabric side's read mux into the result's word count, a crossing under its maximum delay
   * - cluster
     - shift
     - SS
     - hold
     - ``g_store[2].u_bt_writer.write_lower$_SDFF_PP0_``
     - ``g_store[2].u_bt_writer.beat_count[12]$_SDFFE_PP0P_/SI``
     - +33.8
     - scan link in engine 2's backtrace writer
   * - cluster
     - shift
     - FF
     - setup
     - ``u_result_path.u_fifo.g_entry[2].entry[64]$_DFF_P_``
     - ``u_result_path.total[3]$_DFFE_PP_/D``
     - +710.0
     - last-word flag of result FIFO entry 2, written on the core clock, through the fabric side's read mux into the result's word count, a crossing under its maximum delay
   * - cluster
     - shift
     - FF
     - hold
     - ``scan_in[27]``
     - ``u_engine3/scan_in[3]``
     - +4.8
     - scan input of chain 27 straight into engine 3's chain 3, through its shift hold buffers
   * - flat
     - func
     - SS
     - setup
     - ``u_engine0/u_store.i_current[33]$_DFFE_PP_``
     - ``u_engine0/g_lane[3].u_lane.u_select.i_q[11]$_DFF_P_/D``
     - +29.1
     - engine 0, I offset of the wavefront store's stage 2 register through lane 3's trim compare, open or extend choice and +1 into its I candidate (stage 3)
   * - flat
     - func
     - SS
     - hold
     - ``u_engine0/u_ctrl.end_word[4]$_DFFE_PP_``
     - ``u_engine0/u_ctrl.x_half[0]$_DFFE_PP_/SI``
     - +28.9
     - scan link between two job header registers of the engine's control, alike in all four engines
   * - flat
     - func
     - FF
     - setup
     - ``u_fabric_reset.stage2$_DFF_PN0_``
     - ``job_ready``
     - +350.9
     - fabric reset synchronizer, which drops ``job_ready`` at once, to the ``job_ready`` port (450 ps outside)
   * - flat
     - func
     - FF
     - hold
     - ``u_engine0/u_ctrl.end_word[4]$_DFFE_PP_``
     - ``u_engine0/u_ctrl.x_half[0]$_DFFE_PP_/SI``
     - +10.6
     - scan link between two job header registers of the engine's control, alike in all four engines
   * - flat
     - shift
     - SS
     - setup
     - ``u_engine1/u_ring_stop.u_handshake.held_select[0]$_SDFFE_PP0P_``
     - ``u_engine1/u_ring_stop.u_handshake.held_value[5]$_SDFFE_PP0P_/D``
     - +479.6
     - engine 1, the ring-side register select of a ring read into the core-side held value, a crossing under its maximum delay
   * - flat
     - shift
     - SS
     - hold
     - ``u_engine1/u_ctrl.end_word[4]$_DFFE_PP_``
     - ``u_engine1/u_ctrl.x_half[0]$_DFFE_PP_/SI``
     - +28.9
     - scan link between two job header registers of the engine's control, alike in all four engines
   * - flat
     - shift
     - FF
     - setup
     - ``u_engine0/u_ring_stop.u_handshake.held_select[0]$_SDFFE_PP0P_``
     - ``u_engine0/u_ring_stop.u_handshake.held_value[12]$_SDFFE_PP0P_/D``
     - +686.5
     - engine 0, the ring-side register select of a ring read into the core-side held value, a crossing under its maximum delay
   * - flat
     - shift
     - FF
     - hold
     - ``u_engine0/u_ctrl.end_word[4]$_DFFE_PP_``
     - ``u_engine0/u_ctrl.x_half[0]$_DFFE_PP_/SI``
     - +10.6
     - scan link between two job header registers of the engine's control, alike in all four engines

The slacks agree with the main figures above and with the flat timing lines.
Each report lists only the worst paths of each group (five at sign-off, ten in
flat timing), so the table names the single worst path and says nothing of
how many paths lie near it. The script was seen to fail, with the file named,
on a report cut short, a missing report and a report whose worst slack
disagreed with its session's figure (Project checks, section Worst paths).

Repeatability
-------------

A second build of the same flow in another folder, which took r6's
synthesis netlists instead of synthesizing again, gave routed DEFs
byte-identical to r7's at both levels (SHA-1 f1cc00b3 for the engine,
3201480a for the cluster), as were the placed DEFs and the engine's final
netlist. The thread counts of ``tools/tools.mk`` were in force in both.
