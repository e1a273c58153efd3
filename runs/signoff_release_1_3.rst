Clean sign-off of release 1.3
=============================

Release 1.3 is the tail-stream change rolled into the design, with the
second stream register set, built by the full flow at both levels. Run r12
ran ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` once from a fresh clone of
commit 4cbf9af, with ``build/`` linked to an empty folder and the thread
counts pinned in ``tools/tools.mk``. The sign-off command was then run with
``--release`` on each level, on the same databases, each into a folder of
its own. Run r11 (3d58767) was the same build without the two back-pressure
jobs of the run record Engine mutants: jobs for the stream survivors and the cell table's
class for the engine's routed hold buffers. Its routed DEFs are
byte-identical to r12's, so its layout figures are r12's as well.
Commit 3b276ad, after the release, shares the routed ECO's cell locking and
unrouting between the engine's routed hold stage and the top's ECO. The
engine's stage and the top's flow were run again on copies of r12's
databases with it, and both final DEFs are byte-identical to r12's.

Verdicts as printed::

  SIGNOFF OPEN engine (not signed off): 27 passed; open: mutants
  SIGNOFF OPEN cluster (not signed off): 27 passed; open: lvs, levels
  SIGNOFF FAIL engine (not signed off): 28 passed; failed: mutants
  SIGNOFF FAIL cluster (not signed off): 28 passed; failed: lvs, levels

The first two come from ``make signoff``, the last two from ``signoff run
--release``, whose bars count every listed row as a failure. Every open or
failed item is a row of ``signoff/pending`` or follows from one:

- ``mutants`` (engine): 25 of 30 caught against the bar of 26, a tool row.
  The control draw catches 17 of 20.
- ``lvs`` (cluster): the wells item, a tool row (``cluster/06_lvs_wells.rst``),
  with the same 1,360 wells.
- ``levels`` (cluster): the engine's own run is OPEN rather than PASS.

``make -k`` ended with three failures of our own checks, each a pending row:
``check-step-cost-wide`` (6 of 7,200), ``check-step-cost-release`` (11 of
8,100) and the engine's hand-off view check at SS (``ring_in_valid``,
11.2 ps from flat timing). The last stops ``make views`` before the
cluster's checks, which were run by hand in the same tree with the
engine's marker taken as made (``make -o
build/handoff_checks/engine/passed views-cluster``) and passed: 446 signal
pins agree across the views, both hand-off SDCs read, and the Liberty views
lie within 10 ps of flat timing at SS, TT and FF. The whole make took 1 hour
9 minutes with two jobs. ``make pictures`` then drew the placed pictures and
copied all six into ``doc/images/`` in the same tree, from which they were
committed.

What the roll-in and the new rule changed
-----------------------------------------

The roll-in moved release 1.2's patches into ``rtl/``, ``model/`` and
``tests/cases/`` and built both levels by the full flow instead of the ECO
on release 1.1's layout (run records Trial build of the rolled-in sources
and Trial build of the two stream sets). The second stream register set
lets a tail start while the first set still streams (the plan, Extension
windows). It took the engine from 17,729 to 18,616 cells at synthesis and
its placed utilization from 68.8% to 71.4%, and removed every miss of the
900 random repeat jobs. Three flow changes followed the trial r10 (run
records Engine hold as routed, and the set-1 stream paths, and Top's hold repaired on the global routes):

- a routed hold stage in the engine (11 register inputs buffered);
- the engine's set-1 stream paths repaired to 20 ps under the period on
  the global routes, since flat timing's worst setup path lies there;
- the top's hold repaired on the global routes only, with the routed
  ECO's fast-path target at 14 ps.

Targets
-------

r8's figures are those of the ECO levels, as the release 1.2 record gives
them. Bold marks a target that the release misses.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - target
     - r7 (release 1.1)
     - r8 (release 1.2, ECO)
     - r12 (release 1.3)
   * - random repeat jobs over the step-cost bound, of 900 (seeds 7 to 9)
     - 29
     - 2
     - 0
   * - the same, of 7,200 (seeds 10 to 33)
     - 215
     - 39
     - **6**, by 1 or 2 cycles
   * - jobs slower than release 1.1, of 8,100
     -
     - 52
     - **11**, by 1 to 5 cycles
   * - every vector set's job within the bound and at the model's cycles
     - yes
     - yes
     - yes
   * - ``diagonals_per_cycle``; R5; identical pair (cycles)
     - 14.39; 273; 202
     - 14.39; 273; 202
     - 14.39; 273; 202
   * - engine placed utilization, rule 72%
     - 68.9%
     - **73.0%**
     - 71.4%, **not near 68.9%**
   * - engine setup SS / hold FF (ps)
     - +16.1 / +9.7
     - +13.6 / +9.7
     - +33.6 / +10.5
   * - top func setup SS / hold FF (ps)
     - +56.8 / +12.8
     - +56.8 / +12.8
     - +111.1 / **+11.7**
   * - top shift hold FF (ps)
     - +4.8
     - +4.7
     - +11.7
   * - flat func setup SS / hold FF (ps)
     - +29.1 / +10.6
     - +11.0 / +10.6
     - +35.4 / +11.1
   * - engine hold, setup, slew repair cells
     - 380, 680, 432
     - not counted
     - 364, **969**, **482**
   * - top hold, setup plus slew repair cells
     - 2,381, 2,318
     - r7's layout
     - 2,265, **2,657**
   * - power at TT, engine / top (mW)
     - 51.35 / 261.99
     - 
     - 51.32 / 261.91
   * - static IR drop, engine / top (worst rail)
     - 0.48% / 2.14%
     - 
     - **0.52%** / 2.13%
   * - sign-off items and own checks that pass in r7
     - pass
     -
     - pass but the engine's hand-off view check (**SS, 11.2 ps**)
   * - flat timing, both modes at SS and FF; scan flush; four-state check
     - pass
     - pass
     - pass
   * - mutants engine / top (all; control)
     - 25/30; 18/20 / 30/30; 17/20
     - 25/30 / 30/30
     - **25/30**; 17/20 / 30/30; 16/20
   * - line / branch coverage, engine / top
     - 100% / 100%
     - 100% / 100%
     - 100%, 99.63% / 100%, 99.44%
   * - hand-off views of both levels
     - written, checked
     - not written
     - written; checked but the engine's SS view

What limits each miss:

- Step cost, 6 of 7,200 and 11 of 8,100: a tail word whose lanes all stop
  in their first window holds a stream set and fetches ahead of a word that
  extends, in slots that the bound does not count (run record Engine step
  cost: a second stream register set). Eight other forms of the two sets were tried in
  the model, and none met both figures.
- Engine placed utilization 71.4%: the second set's 163 flops and their
  logic (synthesis 17,827 cells in r7, 18,616 now). Scaled by the cell
  count, r7's 68.9% gives 71.9%, so the placement stages add no more than
  in r7.
- Top func hold at FF +11.7 ps: the worst path is the fabric input
  ``job_data[47]`` into ``u_job_ingress.input_data[47]``, which the routed
  ECO read at +13.8 ps. Sign-off reads these port paths about 2 ps lower.
  The three tries were r10's flow (+12.3 ps), a fast-path target of 13 ps
  and of 14 ps; 14.5 ps cost 701 buffers, which breaks the hold-cell target.
- Engine setup repair 969 and slew repair 482 cells: the second set's logic
  (r9, with one set, had 645 and 474). The bound on the set-1 paths added
  17; a margin on every path would have added 195.
- Top setup plus slew repair 2,657 cells: with no hold repair after the
  tree, the tree stage's setup repair was taken back in full and the repair
  on the global routes met the reset paths to ``job_ready`` and
  ``res_valid`` with 612 buffers (run record Top's hold repaired on the
  global routes). r10 had 2,083 and 3,166 hold cells.
- Engine IR drop 0.52% against 0.48%: about the same power (51.32 against
  51.35 mW) in 112 um2 more cell area, with the worst drop on VSS beside
  lane 1's sequence memories on the west side (at 24.2, 58.3 um, the clock
  buffer of ``u_target_even``). No change of the grid was tried.
- Engine mutants 25 of 30: the three clock-gate enables are a tool row;
  survivors 15 and 29 are argued to change no port and 92 has no test
  (run record Engine mutants: jobs for the stream survivors).
- Engine hand-off view at SS: ``ring_in_valid`` setup 450.9 ps in the view
  against 439.7 ps flat. The view is the more pessimistic. No cause found.

Worst paths
-----------

For each level's sign-off and for flat timing of the cluster with the four
engines inside, the table gives the worst setup and hold path of each mode
at SS and FF, over every path group. The first seven columns were printed
by ``make worst-paths`` in r12's tree (r11's printed the same). The last
column was written from the RTL and the plan.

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
     - ``u_ctrl.row_oe[2]$_SDFF_PP0_/D``
     - +33.6
     - core reset, after its 545 ps outside the engine, into the controller's scoreboard row for the gap-open step (synchronous reset)
   * - engine
     - func
     - SS
     - hold
     - ``u_ctrl.end_lane[1]$_DFFE_PP_``
     - ``u_ctrl.slot_word[1][4]$_DFF_P_/SI``
     - +30.7
     - scan link between two controller flops, the end test's lane and the first pipeline slot's word
   * - engine
     - func
     - FF
     - setup
     - ``ring_rst_n``
     - ``u_ring_stop.u_handshake.u_dst_remote.stage2$_DFF_PN0_/RESETN``
     - +64.2
     - ring reset into the core-side reset synchronizer of the ring node's handshake, under its bound (recovery)
   * - engine
     - func
     - FF
     - hold
     - ``u_ctrl.pending[6]$_SDFF_PP0_``
     - ``g_lane[2].u_lane.u_fetch.s7_target_part[69]$_DFF_P_/SI``
     - +10.5
     - scan link from the controller's scoreboard into lane 2's aligned target window
   * - engine
     - shift
     - SS
     - setup
     - ``u_ring_stop.u_handshake.held_select[0]$_SDFFE_PP0P_``
     - ``u_ring_stop.u_handshake.held_value[3]$_SDFFE_PP0P_/D``
     - +479.1
     - ring-side register select of a ring read into the core-side held value, a crossing under its maximum delay
   * - engine
     - shift
     - SS
     - hold
     - ``u_ctrl.end_lane[1]$_DFFE_PP_``
     - ``u_ctrl.slot_word[1][4]$_DFF_P_/SI``
     - +30.7
     - as in func
   * - engine
     - shift
     - FF
     - setup
     - ``u_ring_stop.u_handshake.held_select[0]$_SDFFE_PP0P_``
     - ``u_ring_stop.u_handshake.held_value[3]$_SDFFE_PP0P_/D``
     - +687.9
     - as at SS
   * - engine
     - shift
     - FF
     - hold
     - ``u_ctrl.pending[6]$_SDFF_PP0_``
     - ``g_lane[2].u_lane.u_fetch.s7_target_part[69]$_DFF_P_/SI``
     - +10.5
     - as in func
   * - cluster
     - func
     - SS
     - setup
     - ``u_dispatcher.beat[32]$_DFFE_PP_``
     - ``u_dispatcher.drain_left[6]$_SDFFE_PP0P_/D``
     - +111.1
     - a job header field in the dispatcher's beat register into the count of load beats left to send
   * - cluster
     - func
     - SS
     - hold
     - ``u_walker.delivered_low[3]$_SDFFE_PP0P_``
     - ``u_walker.delivered_low[0]$_SDFFE_PP0P_/SI``
     - +35.9
     - scan link within the walker's count of delivered codes
   * - cluster
     - func
     - FF
     - setup
     - ``u_job_ingress.u_fifo.u_wr_remote.stage2$_DFF_PN0_``
     - ``job_ready``
     - +330.0
     - the job FIFO's synchronized core reset on the fabric side, which drops ``job_ready`` at once, to the port (450 ps outside)
   * - cluster
     - func
     - FF
     - hold
     - ``job_data[47]``
     - ``u_job_ingress.input_data[47]$_DFF_P_/D``
     - +11.7
     - job input port into its input register, with no delay outside
   * - cluster
     - shift
     - SS
     - setup
     - ``u_ring_top.u_handshake.held_select$_SDFFE_PP0P_``
     - ``u_ring_top.u_handshake.held_value[13]$_SDFFE_PP0P_/D``
     - +477.6
     - the top's ring node: ring-side register select into the core-side held value, a crossing under its maximum delay
   * - cluster
     - shift
     - SS
     - hold
     - ``scan_in[35]``
     - ``g_store[2].u_bt_writer.read_pair[19]$_DFF_P_/SI``
     - +25.1
     - scan input of chain 35 into its first flop, in engine 2's backtrace writer
   * - cluster
     - shift
     - FF
     - setup
     - ``u_ring_top.u_handshake.held_select$_SDFFE_PP0P_``
     - ``u_ring_top.u_handshake.held_value[13]$_SDFFE_PP0P_/D``
     - +697.8
     - as at SS
   * - cluster
     - shift
     - FF
     - hold
     - ``job_data[47]``
     - ``u_job_ingress.input_data[47]$_DFF_P_/D``
     - +11.7
     - as in func
   * - flat
     - func
     - SS
     - setup
     - ``u_engine0/g_lane[2].u_lane.u_select.x_q[1]$_DFF_P_``
     - ``u_engine0/g_lane[2].u_lane.u_fetch.target_even_addr[2]$_DFF_P_/D``
     - +35.4
     - lane 2's mismatch candidate (M at step s-x, plus one) through the candidate max into its even target memory address (stage 4)
   * - flat
     - func
     - SS
     - hold
     - ``u_engine0/u_ctrl.end_lane[1]$_DFFE_PP_``
     - ``u_engine0/u_ctrl.slot_word[1][4]$_DFF_P_/SI``
     - +30.9
     - scan link inside engine 0, as at the engine level
   * - flat
     - func
     - FF
     - setup
     - ``u_job_ingress.u_fifo.u_wr_remote.stage2$_DFF_PN0_``
     - ``job_ready``
     - +328.7
     - as at the top
   * - flat
     - func
     - FF
     - hold
     - ``u_engine0/u_ctrl.pending[6]$_SDFF_PP0_``
     - ``u_engine0/g_lane[2].u_lane.u_fetch.s7_target_part[69]$_DFF_P_/SI``
     - +11.1
     - scan link inside engine 0, as at the engine level

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - engine
     - cluster
   * - setup, func SS / shift SS (ps)
     - +33.6 / +479.1
     - +111.1 / +477.6
   * - hold, func SS / FF (ps)
     - +30.7 / +10.5
     - +35.9 / +11.7
   * - hold, shift SS / FF (ps)
     - +30.7 / +10.5
     - +25.1 / +11.7
   * - static IR drop, worst rail
     - 0.52%
     - 2.13%, VDDA 0.11%
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - cells at synthesis
     - 18,616
     - 16,046 (top)
   * - standard cells as routed, area
     - 20,405, 3,242 um2
     - 21,937, 3,910 um2
   * - power, workload at TT
     - 51.32 mW
     - 261.91 mW
   * - SLVT share of the cluster with four engines
     - 
     - 5.57%
   * - scan flush
     - 8 chains, 4,263 flops
     - 40 chains, 23,460 flops

The engine's routed hold stage buffered 11 register inputs, the same as in
the trial (run record Engine hold as routed, and the set-1 stream paths).
The top's routed ECO put in 532 buffers (ring ports and fast paths).

Not run or not checked
----------------------

- The shift hold at the engines' scan inputs was not read on its own. The
  top's worst hold in shift at FF is +11.7 ps (``job_data[47]``), so every
  path into an engine's ``scan_in`` holds at least that.
- No model test holds the two back-pressure jobs to the conditions they
  reach, so a later change of the model or the tail rule could leave them
  catching nothing.
- The ECO levels were not built; release 1.2 is rebuilt from its commit.
- Estimates: every path through the register files and the backtrace
  memories (typical-only views), power and IR drop with the memories at
  2 mW and 6 mW each, and the PLL's assumed figures.
