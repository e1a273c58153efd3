Trial build of the two stream sets (r10)
========================================

Run r10 built both levels once from a fresh clone of commit a0f1d0f (the
rolled-in sources with the second stream register set, the set-1 tail
start beside a start or move into set 0, and the mid-stream reset runs),
with ``build/`` linked to an empty folder and the pinned thread counts. It
is a trial of the release candidate, not a release.

``make -k -j2 signoff`` built and signed off the engine, whose run failed
only on ``record``, since runs/signoff.csv still held r8's figures::

  fail cell_area_um2: 3242.2, recorded as 3133.3 (within 62.7)
  fail synth_cells: 18616, recorded as 17746 (within 355)
  fail wire_length_um: 1.8811e+05, recorded as 1.7882e+05 (within 3.58e+03)

That stopped the top, which make builds only after the engine's sign-off.
In the same tree the engine's sign-off was then run again with
``--record`` into a folder of its own, and the top's flow, its sign-off
(with ``--record``), the hand-off views and the own checks were run by
hand in make's order. The top's ``levels`` item read the first engine
report and failed on it. The records written in that clone were not
committed.

Verdicts as printed::

  SIGNOFF OPEN engine (not signed off): 27 passed; open: mutants
  SIGNOFF FAIL cluster (not signed off): 27 passed; failed: levels; open: lvs

Figures
-------

=====================================  ==============  ==============  ==============
figure                                 r7 (1.1)        r9 (rolled in)  r10 (two sets)
=====================================  ==============  ==============  ==============
engine cells, synthesis                17,827          17,729          18,616
engine registers                                       4,262           4,269
engine placed utilization (rule 72%)   68.9%           68.8%           **71.4%**
engine setup SS / hold FF              +16.1 / +9.7    +28.9 / +10.5   +30.9 / **+7.0**
top func setup SS / hold FF            +56.8 / +12.8   +56.0 / +13.4   +81.0 / **+12.3**
top shift hold FF                      +4.8            +11.6           +12.3
flat func setup SS / hold SS           +29.1 / +28.9   +23.9 / +28.7   **+24.6** / +34.1
engine / cluster power, TT             51.35 / 261.99  51.32 / 261.90  51.33 / 261.88 mW
engine / top IR drop (worst rail)      0.48% / 2.14%   0.48% / 2.13%   **0.53%** / 2.13%
engine mutants; control                25/30; 18/20   25/30; 18/20    24/30; 16/20
engine lines; branches                 100%; 99.58%    100%; 99.59%    100%; 99.63%
``diagonals_per_cycle``; R5; pair      14.39; 273; 202 14.39; 273; 202 14.39; 273; 202
=====================================  ==============  ==============  ==============

Figures in bold are worse than r7's, which the release's targets ask to
keep. The engine's worst hold at FF is the ring domain's scan input into
the ring node (``scan_in[7]`` to ``u_ring_stop.u_node.second_local``, +7.0
ps), then ``ring_in_data[5]`` (+8.5 ps); the engine's layout repairs hold
with a 10 ps margin on its global-route parasitics, which these port paths
lose at sign-off. The engine's IR drop rose with its cell area (3,242 um2
against 3,115 um2 in r9).

Sign-off excerpts
-----------------

The item lines of the engine's run with ``--record`` and of the top's run,
as printed (item, verdict, count)::

  engine   N/A rebuilt no [[rebuilt]] view is
  engine   N/A frozen the configuration freezes nothing
  engine   PASS lock 2 of 2 items
  engine   N/A antenna the kit has no
  engine   PASS placement 4 of 4 items
  engine   PASS grid 7 of 7 items
  engine   PASS size 2 of 2 items
  engine   PASS structure 6 of 6 items
  engine   PASS design 14 of 14 items
  engine   PASS lvs 7 of 7 items
  engine   PASS crossings 8 of 8 items
  engine   PASS parasitics 3 of 3 items
  engine   PASS electrical 13 of 13 items
  engine   PASS corners 11 of 11 items
  engine   PASS slack 42 of 42 items
  engine   PASS equiv 6 of 6 items
  engine   PASS macros 11 of 11 items
  engine   PASS rtl 6 of 6 items
  engine   PASS bench 16 of 16 items
  engine   PASS routing 5 of 5 items
  engine   PASS exceptions 3 of 3 items
  engine   PASS clocks 16 of 16 items
  engine   PASS constrained 19 of 19 items
  engine   PASS sdc 21 of 21 items
  engine   PASS coverage 3 of 3 items
  engine   PASS power 4 of 4 items
  engine   PASS drc 3 of 3 items
  engine   PASS ir 2 of 2 items
  engine   PASS gatesim 24 of 24 items
  engine   OPEN mutants 1 of 2 items
  engine   N/A levels no macro is a
  engine   PASS goals 1 of 1 items
  engine   N/A faults no [[fault]] is listed
  engine   N/A record 17 figures were written

  cluster  N/A rebuilt no [[rebuilt]] view is
  cluster  N/A frozen the configuration freezes nothing
  cluster  PASS lock 2 of 2 items
  cluster  PASS size 2 of 2 items
  cluster  PASS structure 6 of 6 items
  cluster  PASS design 14 of 14 items
  cluster  N/A antenna the kit has no
  cluster  PASS equiv 6 of 6 items
  cluster  PASS rtl 6 of 6 items
  cluster  PASS placement 4 of 4 items
  cluster  PASS coverage 3 of 3 items
  cluster  PASS bench 17 of 17 items
  cluster  OPEN lvs 6 of 7 items
  cluster  PASS electrical 13 of 13 items
  cluster  PASS parasitics 3 of 3 items
  cluster  PASS corners 11 of 11 items
  cluster  PASS slack 54 of 54 items
  cluster  PASS crossings 23 of 23 items
  cluster  PASS grid 9 of 9 items
  cluster  PASS power 5 of 5 items
  cluster  PASS routing 5 of 5 items
  cluster  PASS macros 15 of 15 items
  cluster  PASS constrained 19 of 19 items
  cluster  PASS clocks 28 of 28 items
  cluster  PASS exceptions 3 of 3 items
  cluster  PASS sdc 22 of 22 items
  cluster  PASS gatesim 24 of 24 items
  cluster  PASS ir 3 of 3 items
  cluster  PASS mutants 2 of 2 items
  cluster  PASS drc 3 of 3 items
  cluster  FAIL levels 0 of 1 items
  cluster  PASS goals 2 of 2 items
  cluster  N/A faults no [[fault]] is listed
  cluster  N/A record 17 figures were written
  cluster  PASS gds_match: wfa_engine equal on 36

Own checks
----------

- The engine's hand-off view check failed at SS on one figure::

    view_timing: MISS wfa_engine SS ring_in_valid setup: flat 439.8 ps, view 450.9 ps, +11.1 ps

  The Liberty view is 11.1 ps more pessimistic than flat timing on that
  ring port, against the check's 10 ps. TT (+7.3 ps) and FF (+5.4 ps)
  pass. ``make -k views`` then left the top's hand-off checks unrun.
- SLVT 4.43%, PLL keep-out 0 cells and 0 signal shapes, scan flush of 8
  and 40 chains (4,263 and 23,460 flops), four-state check (3,072 samples),
  VDDA 0.11%, the engine's floorplan rules (14,912 passed, 71.4% placed)
  and flat timing in both modes at SS and FF pass (func FF hold +10.7 ps,
  r7 +10.6 ps).
- The gate-enable trace passes (48 runs, 1,046,964 trace lines). Its
  three edits are named by release 1.1's mutant numbers (3, 7, 17); in
  this draw the clock-gate survivors are 4, 8 and 17.
- The top's floorplan rules pass (34,167). The step-cost checks give 0 of
  900 over the bound (pass), 6 of 7,200 over (fails, ``step_cost_wide``)
  and 11 of 8,100 slower than release 1.1 (fails, ``step_cost_release``).
- The cell tables pass (engine 51.325 mW, top 261.880 mW, each equal to
  the sign-off's power). Repair cells against r7:

  ==========================  =======  =======  =======
  cells                       r7       r9       r10
  ==========================  =======  =======  =======
  engine hold-fix             380      310      345
  engine setup repair         680      645      **952**
  engine slew and load        432      474      **477**
  top hold-fix                2,381    2,475    **3,166**
  top setup + slew            2,318    2,546    2,083
  ==========================  =======  =======  =======

  The top's hold cells on functional paths rose from 398 (r7) to 1,063 and
  on macro pins from 946 to 1,033. Their cause was not traced.

Not run
-------

- ``--release`` runs. The pictures and excerpts of this run were not
  copied.
- The top's hand-off view checks (see above).

What the release still needs
----------------------------

- Engine hold at FF back to +9.7 ps or better on the ring domain's input
  ports, the engine's IR drop and placed utilization nearer r7's, the
  view check's ring_in_valid figure at SS, and the engine's setup and
  slew repair and the top's hold cells back to r7's counts.
- One clean ``make -k signoff SIGNOFF_FLAGS=--record`` from a fresh clone
  and the ``--release`` runs, from which the pictures, excerpts and the
  worst-path table are taken.
