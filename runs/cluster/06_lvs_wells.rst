Cluster lvs wells item: retried and traced
==========================================

We ran the cluster's lvs check again with the newer sign-off command (1.6d,
``signoff run signoff/cluster.toml --only lvs``) on the routed cluster of the
last whole run (inputs at a4a63ec). The item is unchanged, and with the row
in ``signoff/pending`` it now reads OPEN::

  OPEN  lvs          6 of 7 items passed, 410 s
        fail wells: 1360 n-wells reach no tap (fill every row): 406.08,206.55 um,
        306.288,206.55 um, 372.627,206.55 um, 272.835,206.55 um, 406.08,223.83 um and 1355 more
        note: traced to their pins, and not checked inside: wfa_engine

The report names only five of the wells, so we counted the n-wells of both
GDS files with KLayout (layer 1/0, merged):

.. list-table::
   :header-rows: 1

   * - n-wells
     - count
   * - in the engine's own GDS
     - 340
   * - in the cluster's GDS, inside the four engine instances
     - 1,360 (4 x 340)
   * - in the cluster's GDS, the top's own rows
     - 2,588
   * - crossing an engine's edge
     - 0

The count the check reports is exactly the engines' n-wells, and every one of
the five named points, taken into engine coordinates (u_engine2 at 244.512 um
and u_engine3 at 344.304 um, both at 118.8 um), lies on an engine n-well at
local (61.776, 87.75), (28.323, 87.75) or (61.776, 105.03) um. None of the
top's 2,588 n-wells is reported, so the top's own tap rows pass.

The merge is not at fault. ``scripts/gds_match.py`` finds the engine inside the
cluster's GDS equal to the engine's signed-off GDS on all 36 layers, and the
engine's own lvs run finds every one of those wells tapped. The row stays a
tool row, and the engine's wells item with the GDS comparison stands in for it.
