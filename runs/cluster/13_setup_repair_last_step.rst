Last step of the top's setup repair
===================================

The top's setup repair after the tree and on the global routes left out its
last step, which prices near misses higher and may change the clock tree.
The reason given was to keep the tree as the tree stage and the chain 38
clock delay left it. The trial of the release 1.1 recovery found that
leaving it out changed one hold cell, and the step was still left out.

We now let the step run. In the rebuild of this branch the router's log of
the tree stage shows both sides of it. The step closed a near miss on
``job_ready``, from -0.15% to +0.49% of the period (about -1.4 ps to
+4.5 ps on the flow's estimate), with 0.05% less area. It also left the clock tree
alone, because the tree had been edited after the tree builder (macro clock
buffers and the chain 38 clock delay), which is the state that the flag was
meant to keep.

.. list-table:: Top's repairs after the tree (flow's figures)
   :header-rows: 1

   * - figure
     - first rebuild, step left out
     - second rebuild, step run
   * - setup WNS after the tree stage
     - -49.3 ps
     - 0.0 ps
   * - setup WNS on the global routes, before their repair
     - -30.7 ps
     - -15.9 ps
   * - setup repair at the tree stage: buffers removed, inserted, cells resized
     - 219, 56, 2,100
     - 219, 27, 1,679
   * - hold cells at the tree stage
     - 1,328
     - 1,324
   * - setup repair on the global routes: buffers inserted, cells resized
     - 18, 73
     - 150, 931
   * - hold cells on the global routes
     - 743
     - 702

The two rebuilds also differ by the scope of design repair at the tree stage
(28 buffers in 20 nets, against 2 buffers in the 2 nets over a limit, as
the run record Scope of the top's design repair gives), so the table does
not separate the two changes. The sign-off of the second rebuild is in the
run record Sign-off after the review fixes.

Other settings without a written reason
---------------------------------------

We read the stage scripts of both levels for settings that carry no reason
beside them. None was changed and none was tried without its setting:

- ``global_placement -density 0.6 -pad_left 1 -pad_right 1`` at the top
  (``flow/cluster/global.tcl``), and ``-density 0.65`` in the engine.
- ``optimize_mirroring`` after the top's placement repair and after its
  tree repair.
- ``set_global_routing_layer_adjustment`` of 0.25 on the signal layers at
  both levels.
- The engine's setup margins, 10 ps after the tree and 5 ps on the global
  routes (the hold margins there have their reason).
- ``improve_placement`` after the engine's placement and tree repairs.
- ``place_pins -corner_avoidance 2 -min_distance 2`` in the engine and
  ``-min_distance 2`` at the top.
- ``tapcell -distance 25`` at both levels.
- The top's tree options (``-sink_clustering_size 24
  -sink_clustering_max_diameter 40 -apply_ndr none`` and the buffer list).
  Trials of larger clusters are in the release 1.1 recovery record, but the
  script gives no reason.
