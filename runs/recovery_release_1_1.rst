Area and power recovery of release 1.1
======================================

The routed databases of r6 (commit f8d90aa) carried many cells that the
function does not need. In the engine, 1,259 hold cells, 1,593 setup repair
buffers and 1,182 tie cells stood beside 13,340 cells of synthesis. At the top,
7,547 hold cells, 8,199 slew and load repair buffers and 1,597 setup repair
buffers stood beside the 16,046 cells of its synthesis. We measured them by
class with the new own check ``scripts/cell_table.py``, traced each class to
its cause, changed the layout flow of both levels, and rebuilt both levels
from a fresh clone in run r7 (commit 40d2776). RTL, constraints' intent,
outlines and margins stay as released. The engine's part is recorded in
``engine/area_power_recovery.rst`` and the scan order in
``cluster/11_scan_order_tree.rst``. The figures below are r7's.

Causes and fixes
----------------

- Tie cells (engine). Synthesis gives one TIEHI for all 1,152 constant
  write-mask pins of the register files, and design repair in the placement
  stage split it into one cell a pin. Each register file now gets one tie
  cell for each constant beside its pins, held against later repairs.
- Scan-link hold (both levels). The chains were ordered by location before
  the flops moved and before the tree stood, so most links joined flops on
  different leaf buffers and carried their skew and the derate of the
  unshared clock path. After the tree, each chain is ordered again by leaf
  buffer and position, with the same flops, ends and ports.
- Hold cell choice (both levels). Hold repair alone may use the kit's delay
  cells ``HB1xp67`` to ``HB4xp67``, which the platform bars. At FF the largest
  gives 2.3 times the delay of a ``BUFx2`` for 1.4 times its area.
- Macro-pin hold. The engine's register file tree is built in SLVT and aimed
  80 ps ahead of the registers at SS, since less than half of that remains at
  FF. At the top, each backtrace macro's clock pin gets a buffer of its own,
  and the macros are hung 80 to 100 ps ahead of the top's registers instead
  of 50 ps, which left about 30 ps at FF against 55 ps of hold and brought
  about 2,400 buffers onto their write data.
- Port and functional hold. The engine's tree stage mends only hold misses,
  and its 10 ps margin is added once, on the global routes. The top's ECO
  gives one buffer to each register input left under 10 ps at FF after
  routing, and its shift hold stage aims the scan inputs at 20 ps (engines)
  and 50 ps (top chains), because sign-off read them up to 38 ps below the
  flow's estimate.
- Slew repair at the top. On the global routes, design repair of a layout
  that met every limit still buffered about 7,600 nets that cross the
  backtrace macros or feed a block, for edge rates that no Liberty or SDC
  limit asks for. It now runs only where a slew, capacitance or fanout limit
  is broken.
- Setup repair. The engine's timing-driven global placement kept about 1,700
  buffers and inverters of its own, mostly inverter trees, and now leaves the
  netlist alone. At the top, the reset hold from ``clock_ctrl`` to
  ``job_ready`` and ``res_valid`` missed its bound by 33 ps on the global
  routes once the engines' new views moved the top's placement, and the
  setup repair's final sizing step then added 6,777 buffers over the whole
  top to close it. The top's placement stages now time that path 40 ps
  tighter, so that it meets on the global routes.
- Clock network. The engine's placement lines registers up for their clock
  (a setting of the router's own, in ``tools/hooks``), and its leaves take up
  to 48 registers within 50 um at 40 ps of slew at SS.

Before and after
----------------

Cells, area and power by ``make cell-table-engine`` and ``make
cell-table-cluster`` (``scripts/cell_table.py`` at commit 81dbfa4) on r6's
and r7's routed databases and sign-off power tables. The top's columns count
its own cells; its power includes the four engines at their own sign-off
power. Targets are those of this release's recovery.

.. list-table:: Engine (``wfa_engine``)
   :header-rows: 1

   * - class
     - r6
     - r7
     - target
   * - hold-fix cells, all
     - 1,259
     - 380
     - at most 629
   * - of them scan links (from QN)
     - 472
     - 21
     -
   * - of them macro pins
     - 45
     - 80
     -
   * - of them ports
     - 525
     - 253
     -
   * - of them functional paths
     - 217
     - 26
     -
   * - setup repair (``rebuffer*``, ``remap*``)
     - 1,788
     - 680
     -
   * - slew and load repair
     - 122
     - 432
     -
   * - tie cells (on register file pins)
     - 1,182 (1,168)
     - 35 (20, one per file and constant)
     - one per write-mask bus and what other pins need
   * - clock tree buffers and gates
     - 249
     - 190
     -
   * - standard cells, area
     - 22,232, 3,294.5 um2
     - 19,557, 3,130.0 um2
     -
   * - placed utilization (floorplan rule, limit 72%)
     - 71.9%
     - 68.9%
     - below 71.9%
   * - power at TT on the workload (clock network)
     - 51.53 mW (2.53 mW)
     - 51.35 mW (2.33 mW)
     - below 51.53 mW

.. list-table:: Top (``dungun_cluster``)
   :header-rows: 1

   * - class
     - r6
     - r7
     - target
   * - hold-fix cells, all
     - 7,547
     - 2,381
     - at most 3,773
   * - of them scan links (from QN)
     - 2,839
     - 725
     -
   * - of them macro pins (backtrace macros, engines)
     - 3,137 (2,385, 752)
     - 946 (321, 625)
     -
   * - of them ports
     - 735
     - 312
     -
   * - of them functional paths
     - 836
     - 398
     -
   * - slew and load repair
     - 8,199
     - 498
     -
   * - setup repair
     - 1,597
     - 1,820
     -
   * - slew and setup repair together
     - 9,796
     - 2,318
     - at most 4,898
   * - clock tree buffers and gates
     - 585
     - 613
     -
   * - standard cells, area
     - 34,349, 4,985.3 um2
     - 21,730, 3,860.6 um2
     -
   * - power at TT on the workload (top's clock network)
     - 262.85 mW (2.12 mW)
     - 261.99 mW (2.22 mW)
     - below 262.85 mW
   * - static IR drop, VDD
     - 2.1423%
     - 2.1351%
     - not above 2.14%

The top's 7,547 hold-fix cells of r6 are its 7,448 ``hold*`` cells with 84
shift hold and 15 ECO hold cells, so the targets are 629 and 3,773.

.. list-table:: Margins from sign-off and flat timing (ps, r6 and r7)
   :header-rows: 1

   * - figure
     - engine r6
     - engine r7
     - cluster r6
     - cluster r7
   * - setup, func SS
     - +18.3
     - +16.1
     - +62.0
     - +56.8
   * - setup, shift SS
     - +466.7
     - +484.4
     - +500.7
     - +506.3
   * - hold, func SS and FF
     - +31.5, +10.2
     - +28.2, +9.7
     - +29.2, +9.0
     - +33.8, +12.8
   * - hold, shift SS and FF
     - +31.5, +10.2
     - +28.2, +9.7
     - +29.2, +7.9
     - +33.8, +4.8
   * - flat, func SS (setup, hold)
     -
     -
     - +22.4, +30.6
     - +29.1, +28.9
   * - flat, func FF (setup, hold)
     -
     -
     - +350.6, +9.7
     - +350.9, +10.6
   * - flat, shift SS (setup, hold)
     -
     -
     - +461.8, +34.0
     - +479.6, +28.9
   * - flat, shift FF (setup, hold)
     -
     -
     - +680.0, +10.0
     - +686.5, +10.6

Trials that were not kept
-------------------------

- Larger leaf clusters at the top (32 sinks within 60 um): register skew
  rose to 67 ps, insertion by 55 ps, and hold cells to 6,529.
- A hold margin of 10 ps instead of 15 after the top's tree: 638 hold cells
  fewer, but shift hold at FF fell to +5.5 ps at ``u_engine1/scan_in[8]``
  and func hold at SS to +26.2 ps.
- Clocking the engines 25 to 50 ps later at the top: hold cells at the
  engines' outputs fell from 836 to 441 to 570, but shift hold into the
  engines' scan inputs failed by up to 17.4 ps at FF.
- Only ``HB3xp67`` and ``HB4xp67`` for hold: the engine fell to 547 hold
  cells, but its scan inputs then needed 122 more cells at the top.
- Leaving out the setup repair's last gasp at the top, without the tighter
  reset hold bound: the 6,777 buffers of its final sizing step stayed (the
  run differed by one hold cell). The flag is kept, because the tree then
  stays as the tree stage left it.

What moved the wrong way or went unchecked
------------------------------------------

- The engine's setup margin at SS fell from +18.3 to +16.1 ps and its hold at
  FF from +10.2 to +9.7 ps. The top's shift hold at FF fell from +7.9 to
  +4.8 ps (``scan_in[27]`` into ``u_engine3/scan_in[3]``), its func setup at
  SS from +62.0 to +56.8 ps. All still pass.
- The engine's slew and load buffers rose from 122 to 432, because design
  repair now adds what the placer's own buffering used to cover.
- The top's setup repair buffers rose from 1,597 to 1,820, and its clock
  network's power from 2.12 to 2.22 mW (a buffer for each backtrace macro's
  clock pin). The top's power fell by 0.86 mW in all, most of it through the
  four engines (0.17 mW each).
- Hold counts move by up to about 150 between layouts that differ in one
  gate, mostly at the engines' ``load_data`` inputs.
- The top's design repair on the global routes runs only where a limit is
  broken. Where one is, it buffers for edge rates again all over the top, as
  in r6. Each stage's log shows whether it ran.
- r7's routed DEFs of both levels are byte-identical to those of a build of
  the same flow from r6's synthesis netlists in another folder, at the
  pinned thread counts, so the figures repeat.
