Scan order on the clock tree
============================

The chains were ordered by location after the first global placement, before
the flops moved and before the clock tree was built. We traced every scan link
of r6's routed layouts back from the capturing flop's SI pin to the launching
flop's QN, and compared the leaf buffer or clock gate that drives the two
clock pins:

.. list-table::
   :header-rows: 1

   * - r6, flop-to-flop links
     - engine
     - cluster (top only)
   * - links
     - 4,248
     - 6,400
   * - links on one leaf buffer
     - 2,685
     - 1,733
   * - links across leaves with hold buffers
     - 454 of 1,563
     - 2,433 of 4,667
   * - links on one leaf with hold buffers
     - 8 of 2,685
     - 102 of 1,733
   * - hold buffers on scan links, port links included
     - 507 of 1,259
     - 2,893 of 7,547
   * - slew buffers on scan links
     - 1
     - 2,003 of 8,110
   * - link length, flop to flop, total and longest
     - 7,056 um, 54 um
     - 53,305 um, 142 um

A link across leaves carries the skew between them and the derate of the
clock path that the two flops do not share. At the top, where the flops of a
strip drift far apart during placement, 681 links were longer than 20 um and
took most of the slew buffers.

Fix
---

The engine's clock tree stage and the cluster's stage after the tree
(``flow/engine/cts.tcl``, ``flow/cluster/cts_repair.tcl``) now order each chain
again before the timing repair. The flops of a chain are grouped by the cell
that drives their clock pin. The groups follow each other by the distance of
their centres, with 20 um added where the two leaves hang from different
buffers, and the flops of a group by a nearest-neighbour path with two-opt.
The flops of each chain, its two end flops and its ports stay as stitched, so
no chain starts or ends on another flop and the port hold fixes of
``shift_hold.tcl`` keep their targets. The SI pins are linked again in the
database and buffers left feeding nothing are removed. The new order goes to
``scan_chains_tree.txt`` beside ``scan_chains.txt``, and the chain-end
readers and the scan flush check read it.

Hold repair may now also use the kit's RVT delay cells (``HB1xp67`` to
``HB4xp67``), which the general ban on ``*xp*`` cells had kept out. At FF,
``HB4xp67`` gives 37.8 ps for 0.102 um2 against 16.7 ps for 0.073 um2 of
``BUFx2`` at a small load. They are allowed around the hold repair calls
alone, and SLVT stays barred at the top. The repair picked mostly ``HB1xp67``
in the engine (354 of 637) and a mix at the top (1,672 ``HB1``, 735 ``HB4``,
408 ``HB3``, 241 ``HB2``, 329 buffers).

A new engine moves the top's placement and tree. On the engine with the new
order alone, the register that sets the mean of the ``ref_clk`` ports took its
clock 90 ps later at FF than in r6, and the shift hold of ``scan_out[38]``
read -136.3 ps in the flow, where the eight ``BUFx2`` allowed gave 70 ps. Its
mend now uses ``HB4xp67``. On the final engine's views three of them took it
from -77.5 to +35.2 ps.

Chain 38 still takes its 120 ps of clock delay (see Chain 38 port register
clock).
All eleven of its flops are clock_ctrl's own ``ref_clk`` flops ahead of the
mux, so whichever two end it, they stay about 0.5 ns ahead of the core port
registers that set the mean of its ports.

Results
-------

We ran the engine (``make final-engine engine-views``) and then the cluster
on the new engine's views (``make final-cluster``). The middle column is the
cluster alone on r6's engine views, which gave the same global placement and
tree as r6, so it shows what the order does at the top by itself.

.. list-table:: Engine
   :header-rows: 1

   * - item
     - r6
     - new order
     - new order and delay cells
   * - links on one leaf buffer
     - 2,685
     - 3,953
     - 3,953
   * - hold buffers (``hold*``), area
     - 1,259, 105.9 um2
     - 853, 74.9 um2
     - 637, 43.5 um2
   * - of them on scan links
     - 507
     - 76
     - 62
   * - setup repair buffers (``rebuffer*``)
     - 1,593
     - 1,703
     - 1,701
   * - slew buffers (``load_slew*``)
     - 122
     - 125
     - 125
   * - setup, func, SS
     - +18.3 ps
     - +20.0 ps
     - +17.0 ps
   * - hold, func, SS / FF
     - +31.5 / +10.2 ps
     - +31.6 / +10.2 ps
     - +30.5 / +10.5 ps
   * - setup, shift, SS
     - +466.7 ps
     - +470.2 ps
     - +470.4 ps
   * - power at TT, IR drop
     - 51.5 mW, 0.49%
     - not run
     - 51.5 mW, 0.46%

.. list-table:: Cluster
   :header-rows: 1

   * - item
     - r6
     - new order, r6's engine
     - new order, delay cells, new engine
   * - links on one leaf buffer
     - 1,733
     - 5,923
     - 5,890
   * - link length, total
     - 53,305 um
     - 14,358 um
     - 14,136 um
   * - hold buffers (``hold*``, ``eco_hold*``, ``shift_hold*``)
     - 7,448 + 15 + 84
     - 5,437 + 19 + 83
     - 3,387 + 5 + 26
   * - of them on scan links
     - 2,893
     - 834
     - 831
   * - slew buffers (``load_slew*``)
     - 8,110
     - 6,647
     - 7,008
   * - of them on scan links
     - 2,003
     - 359
     - 336
   * - setup repair buffers (``rebuffer*``)
     - 1,597
     - 1,591
     - 1,690
   * - setup, func / shift, SS
     - +62.0 / +500.7 ps
     - not run
     - +93.1 / +499.7 ps
   * - hold, func, SS / FF
     - +29.2 / +9.0 ps
     - not run
     - +29.7 / +11.8 ps
   * - hold, shift, SS / FF
     - +29.2 / +7.9 ps
     - not run
     - +15.2 / +7.0 ps
   * - flat timing, func, SS / FF (setup / hold)
     - +22.4 / +30.6, +350.6 / +9.7 ps
     - not run
     - +26.2 / +30.0, +338.9 / +11.3 ps
   * - flat timing, shift, SS / FF (setup / hold)
     - +461.8 / +34.0, +680.0 / +10.0 ps
     - not run
     - +466.8 / +31.4, +683.8 / +11.6 ps

Timing figures are the sign-off command's timing group at each level, and
flat timing is ``scripts/flat_timing.tcl``. Every item of the timing group
passed at both levels, and so did placement, routing, power and IR at both,
and crossings and structure at both. At the top, power and IR left out
the engines' own power, which the top takes from a passing whole run of the
engine, and we made none. The top's own cells drew 5.57 mW against r6's
5.61 mW (56.7 mW in all against 262.9 mW), so its drop of 0.83% says nothing
against r6's 2.14%.
The scan flush passed at both levels with the new chain lists (8 chains of
4,256 flops, and 40 chains of 23,432 flops). The router left no violation.

The worst shift hold at the top is now the engine's scan input, ``scan_in[5]``
into ``u_engine0`` (+7.0 ps at FF, +15.2 ps at SS), where the flow's estimate
read +26.7 ps. The remaining scan hold buffers at the top sit mostly on links
within one leaf (617 links), because the cluster's repair after the tree aims
at 15 ps of hold, and the link we traced had about 13 ps without its buffer
(an ``SDFHx1`` clock-to-output of 31 ps at FF against 10 ps of uncertainty and
7 ps of hold time). The engine's setup repair added about 110 buffers,
which we did not trace.

The equivalence and RTL checks passed at both levels (with ``scan_en`` and
``test_mode`` at 0, as always), and so did macros, grid and size. The
engine's gate-level simulation, DRC (no violation in the 36 windows that the
deck ran on) and LVS passed too. The rest of the sign-off was not run on
these layouts: the bench, coverage and mutants, whose RTL is unchanged, the
top's gate-level simulation, DRC and LVS, and the project checks. Of our own
checks, the four-state run and the clock-gate enable mutants run on the RTL
and were not run again.

We also tried allowing only ``HB3xp67`` and ``HB4xp67``. The engine then
took 547 hold buffers (45.7 um2) and kept +15.8 ps of setup in the flow, but
its scan input pins asked the top for more hold, and the top on its views
needed 3,610 + 124 + 15 hold buffers, 122 of them ``BUFx2`` in front of the
engines' scan inputs. We kept all four delay cells.
