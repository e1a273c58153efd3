Shared scan stitch, chain order and repair scripts
==================================================

The scan stitch code of both levels moved into ``flow/engine/scan_stitch.tcl``,
the chain order of both levels into ``flow/scripts/scan_order.py`` (which takes
the level as its first argument), and the cluster's repair after the tree and
on the global routes into ``flow/cluster/repair.tcl``. No setting, margin or
thread count changed.

We built both levels from the sources at 9c8ba60 (engine to its final views,
cluster to routing), then again after the move, once incrementally and once
from an empty build folder at 86f4a2a, and compared the results:

.. list-table::
   :header-rows: 1

   * - result
     - after the move
   * - engine and cluster placed DEF
     - identical
   * - cluster DEF after the tree and its repair, and routed DEF
     - identical
   * - engine final DEF, LEF, Liberty at SS, TT and FF, netlist
     - identical
   * - every database, the cluster's netlists and SPEF
     - identical (sha1)
   * - scan chain lists of both levels
     - identical
   * - engine GDS
     - same layout, bytes differ in the time stamps only

``make check-floorplan-engine`` (14,296 rules), ``make check-floorplan-cluster``
(34,163) and ``make ci-layout`` passed on both builds. A build from empty took
about 6 minutes 20 seconds (synthesis 8 s, engine 2 minutes, cluster 4 minutes).
The bench, equivalence and sign-off were not run for this change, since no
netlist or layout moved.

The engine GDS carried KLayout's time stamps, so every rebuild changed the
cluster's merge input. It is now written without them.
