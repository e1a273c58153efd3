Scope of the top's design repair
================================

The top's repairs after the clock tree and on the global routes
(``repair_and_legalize`` in ``flow/cluster/repair.tcl``) ran design repair
only when some net broke a slew, capacitance or fanout limit, but then ran it
over the whole top. Design repair also buffers nets that meet every limit,
for edge rates and long wires that no Liberty or SDC limit asks for, so one
broken net anywhere brought back the buffering that skipping the repair had
removed. In r7 the tree stage found two slew violations, and the repair
inserted 20 buffers in 16 nets and resized 12 cells. On the global routes no
limit was broken and the repair was skipped.

Fix
---

The repair now acts on the nets that break a limit and on no other
(``repair_broken_limits``). The nets are read from the timer's report of
violators, and the stage stops if the number of pins read there differs
from the timer's own counts. Every other signal net is set dont_touch for
the repair and released after it. Nets that were dont_touch before (the
clock mux nets, the macro tie nets) and the nets of the clock network are
left out of both steps, so they keep their state.

Trial
-----

We ran both repairs on a copy of r7's input to the routing stage
(``shift_hold.odb``) in ``build/``, which is not committed. The copy was
routed globally with the stage's layers and adjustment, which left no limit
broken. The driver of the signal net with the widest span among those that
a buffer drives (``net2652``, 117 um, driven by ``load_slew2652``) was then
swapped from ``BUFx4_ASAP7_75t_L`` to ``HB1xp67_ASAP7_75t_R``. That broke
the slew limit at five pins (572 ps against 320 ps) and the capacitance
limit at the driver (25.2 fF against 23.0 fF), all on that one net. Each
repair then ran in a session of its own on the same copy, between
``global_route -start_incremental`` and ``-end_incremental`` as in the
stage. We counted the cells and the connections of every net before and
after.

.. list-table::
   :header-rows: 1

   * - on the copy with one broken net
     - nets over a limit alone
     - whole top
   * - nets that the repair reports as repaired
     - 1
     - 6,123
   * - buffers inserted
     - 3
     - 6,825
   * - cells resized
     - 1 (the weak driver, to ``BUFx2_ASAP7_75t_L``)
     - 4,274 (3,891 counted as a different cell at the end)
   * - signal nets whose connections changed, new nets left out
     - 1 (``net2652``)
     - 5,778
   * - pins over a limit after the repair
     - 0
     - 0
   * - dont_touch nets before and after
     - 6 and 6
     - 6 and 6
   * - nets held during the repair
     - 22,814
     - none

The whole-top repair reported 458 long wires, 6,778 nets into or over the
blocks that it buffered for sharper edges, and 319 nets that met their
limits too narrowly for its taste. None of them broke a limit.

The count check was seen to fail once. With one pin added to the timer's
count, as if a line of the report had not been read, the restricted repair
stopped with an error (6 pins read in the report, 7 counted) before it
changed anything.

In the flow
-----------

In the rebuild of this branch the tree stage again found two nets over the
slew limit. The repair held 21,700 other nets and inserted 2 buffers in
those 2 nets. The first rebuild, with the whole-top repair and the same
engine, inserted 28 buffers in 20 nets there, and r7 20 buffers in 16 nets.
On the global routes no limit was broken in any of the three, and the repair
was skipped. The rebuild's sign-off is in the run record Sign-off after the
review fixes.
