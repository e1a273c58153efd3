Engine area and power recovery
==============================

The routed engine of r6 carried about 4,000 cells that its function does not
need: a tie cell for every write-mask pin of the register files, the global
placer's own buffering, and hold cells that stood in front of pins where the
clock plan or the repair margins asked for more than sign-off does. We
removed each at its cause in the engine's flow and compared the routed
engine with r6's. Synthesis was taken from r6 unchanged.

Causes and fixes
----------------

- Tie cells. Synthesis gives one TIEHI for all 1,152 constant write-mask
  pins, and repair_design in the placement stage split it into 1,180 tie
  cells, one a pin, for too many pins or too much wire on one tie. The TIEHI cell has no load limit in Liberty, so the split came from the
  repair's own rule on pins and wire. Each register file now gets one tie
  cell per constant beside the middle of its tied pins, held with
  set_dont_touch on the cell and its net, and later repairs leave them.
  Every ``wmask_in`` pin of the 18 register files with a
  tied mask reads one TIEHI in the final netlist.
- Setup buffers. Timing-driven global placement inserted 1,732 buffers and
  inverters (``rebuffer*``), mostly inverter trees, and later repairs left
  1,593 setup buffers in all. Global placement now leaves the netlist alone.
  repair_design adds about 300 slew buffers instead, and setup still closes.
- Clock power. Global placement prices the registers' clock pins and lines
  registers up for their clock, and the tree's leaves take up to 48
  registers within 50 um at a slew of 40 ps at SS. The tree has 115 leaf
  buffers (168 in r6). Without a given slew the leaf count swung between 115
  and 184 with one gate moved.
- Macro clocks. The shallower register tree (about 233 ps at SS, 276 in r6)
  left the macro tree's three RVT stages later than any tap, and the memories
  came only 5 ps ahead. The macro tree is now SLVT, aims 80 ps ahead at SS
  (less than half of that remains at FF), and where even the port leaves it
  late a buffer between the port and the register tree delays the registers
  instead. Hold cells at macro pins fell from 212 to 77.
- Hold margins. The tree stage padded hold to 12 ps on placement estimates
  and global routing padded again to 10 ps on its own estimates, so the
  ``load_data`` inputs ended with a fourth hold cell and 25 ps of hold at FF.
  The tree stage now mends misses only. Hold repair may also use the kit's
  hold buffers (HB1xp67 to HB4xp67), which the platform bars to ease
  congestion. One HB4xp67 gives about 35 ps at FF, and a ``load_data`` input
  needs about 38 ps. Detailed routing and the DRC deck found no fault.

One side effect was found with flat timing against the released cluster.
The gate that joins ``ring_rst_n`` into the clear of the core-side reset
synchronizer ended three slew buffers deep, and the cluster's one-period
bound on that path from its ring reset register failed by 119 ps. The
engine's own constraints allow that path 4 ns. The repairing stages now add
a bound of their own, 30 ps after the port's arrival, and the engine's part
of the path is 56 ps (about 75 ps in r6). Joining the gate to the port's own
net also met the bound, but then the port drove a gate besides its input
buffer and the electrical check failed.

Results
-------

Cells were counted on the routed databases by instance name. A hold cell
counts as a scan link when its chain starts at a scan flop's ``QN`` or ends
at an ``SI`` pin or starts at ``scan_in``.

.. list-table:: Routed engine, r6 and this run
   :header-rows: 1

   * - figure
     - r6
     - this run
   * - cells, taps and fill left out
     - 22,252
     - 19,819
   * - hold cells (``hold*``)
     - 1,259
     - 500
   * - of them scan links
     - 507
     - 207
   * - of them ``load_data`` inputs
     - 484
     - 192
   * - of them in front of macro pins
     - 212
     - 77
   * - of them other
     - 56
     - 24
   * - setup buffers (``rebuffer*``), INV and BUF
     - 1,593 (1,241 and 352)
     - 772 (479 and 293)
   * - slew buffers (``load_slew*``)
     - 122
     - 424
   * - rebuilt gates (``remap*``)
     - 195
     - 146
   * - TIEHI and TIELO
     - 1,155 and 27
     - 22 and 13
   * - clock tree buffers (``clkbuf*``)
     - 206
     - 146
   * - placed utilization (floorplan rule, limit 72%)
     - 71.9%
     - 68.9%

The scan flush passes on all 8 chains, SLVT cells are 7.6% of the engine's
(5.3% of the released cluster with four of these engines), and the floorplan
rule passes.

.. list-table:: Whole sign-off of the engine, r6 and this run
   :header-rows: 1

   * - figure
     - r6
     - this run
   * - verdict
     - OPEN, 27 passed, mutants open
     - OPEN, 27 passed, mutants open
   * - setup, func SS (ps)
     - +18.3
     - +26.7
   * - hold, func SS and FF (ps)
     - +31.5 and +10.2
     - +27.3 and +7.8
   * - setup, shift SS (ps)
     - +466.7
     - +514.4
   * - power at TT (mW)
     - 51.53
     - 51.35
   * - clock power (mW)
     - 2.53
     - 2.33
   * - static drop, VDD and VSS
     - 0.49% and 0.47%
     - 0.43% and 0.50%
   * - clock insertion and skew (ps)
     - 277 and 8.3
     - 230 and 15.6
   * - cell area (um2)
     - 3,294
     - 3,145

The figures were recorded into the table of sign-off figures with this run,
because cell area moved by more than the record check's 2%. The thinnest
hold of the engine alone is at ``scan_in[7]`` (+7.8 ps at FF). Inside the
engine the thinnest is +8.4 ps, on register paths of ``u_ctrl``, against
+10.2 ps in r6, because the margin is now added once on global routes.

What was not checked
--------------------

The cluster was not laid out again. Flat timing ran the released cluster
(r6's netlist and parasitics) with this engine, whose clock insertion is
about 45 ps shorter and whose ring clock tree is about 30 ps shorter than
r6's. A cluster built on the new views will balance against them, so the
flat figures below stand only for this mixed case. The GDS match of the
engine inside the cluster was not run, because the released cluster's GDS
holds r6's engine.

.. list-table:: Flat timing with the released cluster (ps, setup and hold)
   :header-rows: 1

   * - mode and corner
     - r6
     - this engine
   * - func SS
     - +22.4 and +30.6
     - +29.2 and +27.2
   * - func FF
     - +350.6 and +9.7
     - +350.6 and +2.2
   * - shift SS
     - +461.8 and +34.0
     - +501.9 and +27.8
   * - shift FF
     - +680.0 and +10.0
     - +709.6 and +2.7

The thinnest hold in both FF runs is at the cluster's own ``ring_in_data``
and ``ring_in_valid`` inputs. Their input delay counts from the ring
register nearest the mean ring clock arrival, which is now an engine's
``u_ring_stop`` register, 12 ps earlier at FF than in r6. The cluster's flow
will see the engine's new ring clock insertion in its views and repair these
inputs against it, so the figure holds only until the cluster is built again.

Hold cell counts move by up to 150 between layouts that differ in one gate,
mostly at the ``load_data`` inputs, where one HB4xp67 is just short of the
38 ps needed at FF.
