Engine ECO flow: a functional change on the released routed engine
===================================================================

Release 1.2 carries the tail-stream change (``eco/rtl.patch``, with its model and
vector patches) into release 1.1's routed engine without rebuilding it. The released
RTL stays as it is, and ``make eco-source`` applies the patches to a copy in
``build/eco/src``. The ECO flow works from that copy and from release 1.1's engine
database, and writes its outputs under ``build/engine_eco`` with the names of
``build/engine``.

The flow was first developed on a stand-in change of our own (last section). All
other figures are from the real patch.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - target
     - output
     - what it does
   * - ``release-engine``
     - ``build/release_1_1/build/engine``
     - release 1.1's engine, built from commit 6e51d75 in a tree of its own and
       checked against the SHA-256 of run r7's final DEF
   * - ``synth-engine-eco``
     - ``synth/wfa_engine.v``, ``synth/stages``
     - synthesis of the patched copy with the released script and settings
   * - ``cones-engine-eco``
     - ``cones/patch.tsv``, ``cones/cones.rpt``
     - ``flow/scripts/eco_cones.py``: changed endpoints and the cells to add,
       one edit a line
   * - ``final-engine-eco``
     - ``final/wfa_engine.{odb,def,v,gds,lef,sdc}``,
       ``final/wfa_engine_{SS,TT,FF}.{lib,spef}``, ``scan_chains_tree.txt``,
       ``reports/eco.rpt``, ``reports/eco_repair.rpt``,
       ``reports/frozen_except.toml``, ``reports/route_wns.rpt``
     - ``flow/engine/eco.tcl`` on a copy of the released database, then the
       timing report, the GDS and the three corners' views
   * - ``frozen-except-engine-eco``
     - ``signoff/engine_eco_except.toml``
     - copies the stage's list of removed cells and new flops into the file
       that the ECO level's configuration includes
   * - ``check-frozen-except-engine-eco``
     - none
     - fails if the committed list is not the stage's own; ``signoff-engine-eco``
       runs it first

Paths without a folder are under ``build/engine_eco``. The scan and floorplan checks
run as ``make check-scan-engine-eco`` and ``make check-floorplan-engine-eco``.

The released database
---------------------

The flow of later commits no longer builds release 1.1's engine. The review fixes
changed the engine's constraints, and ``make`` rebuilt ``build/engine`` under the ECO
as soon as they were merged: the new final DEF holds 63,643 components against r7's
63,629. The ECO therefore takes its start database, netlist and scan chains from
``build/release_1_1``, which ``make release-engine`` fills from the release commit
and which has no rule that a later change can trigger. The rebuild took 1 minute
24 seconds, and its final DEF, ODB, netlist, scan chains and SPEF were
byte-identical to r7's. ``ENGINE_RELEASE_FROM=FOLDER`` copies an earlier build of the
release instead, under the same check. The frozen check of the ECO level starts
from the same DEF.

Finding the change
------------------

The patched synthesis netlist is compared with the released *routed* netlist, which
is what the database holds. The stand-in's runs compared it with the released
synthesis netlist, and sign-off's equiv then found 132 registers wrong, because the
release's repairs had rebuilt cones and swapped pins after synthesis, so a database
net need not carry the signal of the synthesis net of its name.

Registers, ports, macro outputs and constants are the leaves of the comparison, with
registers paired by name. The flow swaps each plain flop for a scan flop on the
same nets, so a pair of masters of different kinds counts as one register only where
Liberty gives both the same outputs and, with SE low and SI either way, the same next
state. ``SDFHx*`` and ``DFFHQNx*`` pass (both keep the state in IQN and drive QN from
it). ``SDFLx1`` against ``DFFHQNx1`` was seen to fail on its clock edge. The scan pins
have no partner, the clones of the pipeline clock gate are compared with the gate
that they were cloned from, and clock pins must reach the same port or gate through
the tree's buffers.

Each endpoint then falls into one of three tiers: the same structure down to the
leaves, different values on 2,048 random patterns, or a proof by ABC's ``cec``. Each
difference that ABC finds comes back as a pattern, and the check runs again on what
is left.

Carrying the change
-------------------

Every endpoint that differs gets its patched cone as new cells. A net of the cone is
taken from the database instead where a routed net has the same structure, or the
same values and a proof, and lies at most one level of logic deeper. Every reused
net is therefore proved on the logic that the database holds. The replacement of
released drivers that the stand-in used is gone: it saved cells on the stand-in, but
it gave two drivers to one net on the real patch, and a whole-cone copy with proved
reuse needs no such step.

.. list-table::
   :header-rows: 1

   * - comparison figure
     - tail-stream patch
   * - endpoints with the same structure
     - 2,426
   * - endpoints proved equal
     - 4,667
   * - changed endpoints (register D pins), random or shown by ABC
     - 159, of which 43 shown by ABC
   * - lane registers among them
     - 140 (``stream_target``, ``stream_query``, ``stream_left``,
       ``stream_alive`` of each lane)
   * - controller registers among them
     - 19 (``stream_step``, ``stream_word``, ``stream_gen``, ``stream_fresh``,
       ``slot_stream[6]``, ``slot_gen[6]``)
   * - new and removed registers
     - 0 and 0
   * - nets taken from the database
     - 865
   * - new cells of the cones
     - 740

Copying the same cones with nothing reused would take 1,631 cells.

The ECO stage
-------------

``flow/engine/eco.tcl`` runs in the router on a copy of the released database, with
the corners and constraints of the routing stages:

- Fill is removed and an incremental global route is opened.
- The new cells are created (prefix ``eco_``) and the endpoints are connected to
  them. Constants get tie cells of their own. New flops would become scan flops,
  take the leaf clock net of the nearest register of their clock and join its
  chain. The real patch adds none.
- Cells that drive nothing are removed, repeatedly, starting from the drivers of the
  nets that the edits left.
- Each new cell starts between the drivers of its inputs and the loads of its
  outputs, over 12 passes, and the new cells alone are legalised. A released net
  counts by its driver alone, because its other loads may lie in any lane.
- The global route is closed and the slack read on global routes. The repair then
  runs as at the release's global route stage: design repair, setup at SS with a
  margin of 5 ps, and hold at FF with a margin of 10 ps and the delay cells freed.
  It may change the new logic and buffer the released nets that gained loads.
  Every released cell stays locked in place, and the rest of the block is held
  with dont_touch.
- The new and repaired cells are legalised, the global route is closed again and
  the slack read once more. The detailed route follows, called again from its wires
  while markers remain, up to four calls.
- Fill, supply connections, the database, DEF, netlist and each corner's SPEF are
  written as the release writes them, and the list of removed cells and new flops
  goes to ``reports/frozen_except.toml``.

Timing
------

The first run on the real patch kept the stand-in's placement (the middle of all
pins) and repaired on placement estimates with every released net held. Setup
missed by 590 ps. Every worst path ran through two released nets that the new cones
read in all four lanes and whose drivers had stayed small (``reports/route_paths.rpt``,
SS)::

      67   63.0  403.2  176.8  687.9 ^ _20462_/Y (AND2x2_ASAP7_75t_L)
     120   79.2  865.7  580.8 1268.7 v _20467_/Y (INVx1_ASAP7_75t_R)
       1    4.3   62.5  238.0 1506.7 v eco_434/Y (OA332x2_ASAP7_75t_L)
     ...
                              -590.3   slack (VIOLATED)

In the release ``_06690_`` (the output of ``_20467_``) had one load and ``_06685_``
eleven. 795 released nets gain loads on the final run. We freed the nets that gain
loads and their drivers for the repair, placed new cells between drivers and loads,
and moved the repair onto global routes. That closed setup, but the repair sized
286 released cells and moved 139. With every released cell locked in place the
repair buffered those nets instead, and no released cell was sized or moved. That
is the flow as committed. The last row is the same flow after the merge of the
review fixes, on release 1.1's engine built from its commit. Its constraints and
its patched synthesis netlist (17,766 cells against 17,771) differ a little from
the runs above it.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - run, commit
     - global route, before repair (flow)
     - global route, after repair (flow)
     - routed (flow)
     - setup, SS
     - hold, FF
     - released cells sized, moved
   * - held nets, placement estimates, e8ec742
     - -555.1 (placement)
     - -457.3 (placement)
     - -590.3
     - not run
     - +10.1 (flow)
     - 0, 0
   * - drivers of nets that gain loads free, cbfa9bb
     - -906.0
     - -13.1
     - +3.1
     - +10.7
     - +9.1
     - 286, 139
   * - released cells locked, 336a0a8
     - -906.0
     - -13.1
     - +9.5
     - +12.9
     - +9.9
     - 0, 0
   * - the same on the merged constraints, 965425d
     - -556.2
     - -10.9
     - +7.2
     - +13.6
     - +9.7
     - 0, 0

The flow's figures use the layout's constraints. The released engine reads -13.1 ps
on the same global-route estimate and +16.1 ps setup and +9.7 ps hold at sign-off,
also with the merged constraints. The ECO's worst setup path is the release's own,
``core_rst_n`` into ``u_ring_stop.job_cycles[15]``. It lost 2.5 ps because the
buffered ``core_rst_n`` net gained a load (3 against 2) for the new cones' resets.

Utilization
-----------

The floorplan rule bounds placed cell area, fill and taps left out, at 0.72 of the
core less the macros and their halo (4,351.2 um2). It was written for the
placement, which read 0.689 in the release. The ECO's final DEF reads 0.730, which is
0.010 over the rule, against 0.719 on the release's final DEF. The release's final
DEF is already 0.030 above its placement because of the clock tree, the repairs and
the hold cells. The ECO adds 44.6 um2 net:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area, um2
   * - new cells of the cones, as routed
     - 710
     - 83.1
   * - cells of the repair (buffers, delay cells)
     - 300
     - 22.1
   * - removed released cells
     - 536
     - 60.5
   * - net change
     - +474
     - +44.6

Thirty of the 740 cone cells were taken out again by the repair. The cones cost
22.6 um2 more than the logic that they replace, and the buffers on the nets that
gained loads make up the rest.

Frozen
------

The ECO level keeps ports, pins, pin order, outline, placement and clock tree from
release 1.1's final DEF. The placement item lists the 536 removed cells, which the
stage writes with their reason into ``reports/frozen_except.toml``, and
``signoff/engine_eco_except.toml`` is the committed copy. The real patch adds no
flop, so the clock tree is unchanged. The list is stable for a given patch and set
of constraints: a second run of the stage gave a byte-identical DEF and list. It
changes when synthesis of the patched copy does (the merge of the review fixes took
it from 614 cells to 536), and ``check-frozen-except-engine-eco`` then fails until
``make frozen-except-engine-eco`` is run and the file committed.

Results
-------

One whole sign-off of the ECO level (``signoff run signoff/engine_eco.toml -j 6``)
and our own checks on the final run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off verdict
     - SIGNOFF FAIL, 28 passed, failed: record, open: mutants, not applicable:
       antenna, rebuilt, levels, faults
   * - record
     - ERROR, ``runs/signoff.csv`` has no row for engine_eco. The release run
       writes it with ``SIGNOFF_FLAGS=--record``, and we did not record this run.
   * - mutants
     - OPEN, 25 of 30 caught against the bar of 26, on the pending row
   * - equiv, rtl, frozen
     - PASS
   * - slack
     - PASS, setup +13.6 ps (func, SS), hold +9.7 ps (func, FF)
   * - routing, drc, lvs, electrical, clocks
     - PASS
   * - scan shift on the ECO netlist and chains file
     - PASS, 8 chains, 4,256 flops, longest 594, 1,214 shift cycles
   * - floorplan rules on the ECO's final DEF
     - FAIL, placed utilization 0.730 over 0.72 (see above)

Open items and what was not run:

- Placed utilization stays over the rule on the final DEF, by 0.010.
- The equivalence macro (``equiv-engine-eco``) was not run on this netlist. On
  the stand-in it gave no answer on a netlist after the clock tree, and sign-off's
  equiv stands as the check.
- The paths for a new flop (scan swap, chain insertion, clock leaf) and for a
  removed register have not run on the real patch, which has neither. A new flop
  ran on the stand-in.
- The cluster's ECO level starts from ``build/cluster/final``, which the flow of
  later commits also rebuilds differently from release 1.1. Nothing at the cluster
  was run here.

The stand-in change
-------------------

The stand-in changed the launch condition of a tail stream in ``engine_ctrl`` and
added two flops (``tail_armed``, ``tail_seen``). Its second run routed clean and
passed the scan shift check, but sign-off found 132 of 4,264 registers wrong in
equiv, setup at -378.8 ps, and frozen failing on 444 removed cells and the two new
clock sinks. Placed utilization read 0.727. The comparison against the routed
netlist and the repair above are the mends of the first two. The new flops were
chained into chain 3, which grew to 596, and that chains file passed the scan check
unedited.

Running it
----------

Put the change in ``eco/`` as patches against the repository root and run::

    make eco-source release-engine
    make final-engine-eco frozen-except-engine-eco
    make check-scan-engine-eco check-floorplan-engine-eco

``build/engine_eco/cones/cones.rpt`` lists every changed endpoint, and
``build/engine_eco/reports/eco.rpt`` holds the stage's figures.
