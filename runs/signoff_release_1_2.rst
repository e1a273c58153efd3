Clean sign-off of release 1.2
=============================

Run r8 built all four levels once from a fresh clone of commit 5e3038c, with
``build/`` linked to an empty folder and the pinned thread counts, by ``make
-k -j2 signoff SIGNOFF_FLAGS=--record``. It rebuilt release 1.1's engine and
top from commit 6e51d75 in ``build/release_1_1`` (both final DEFs matched run
r7's SHA-256), built the engine and top with the review fixes, ran the engine
ECO on release 1.1's engine, and signed off each level.

The ``cluster_eco`` run failed on two faults of our own configuration:
``final-cluster-eco`` did not build the top's synthesis netlist that size,
equiv and gate simulation read, and the frozen check takes a start equal to the
final layout for an error (the ECO keeps release 1.1's top DEF byte for byte).
Commit 208e6b4 mends both, changing no other level's input. The same tree was
moved to 208e6b4, the netlist built (13 s), and the four checks run again with
``--record`` into a folder of their own. The ``--release`` runs of all four
levels followed on the same databases, each into a folder of its own,
``cluster_eco`` at 208e6b4.

Verdicts as printed::

  SIGNOFF OPEN engine (not signed off): 27 passed; open: mutants
  SIGNOFF OPEN engine_eco (not signed off): 28 passed; open: mutants
  SIGNOFF OPEN cluster (not signed off): 27 passed; open: lvs, levels
  SIGNOFF FAIL cluster_eco (not signed off): 24 passed; failed: gatesim, size, equiv, frozen; open: lvs, levels
  SIGNOFF PARTIAL cluster_eco: 4 passed (size, equiv, frozen, gatesim, at 208e6b4)

  SIGNOFF FAIL engine (not signed off): 28 passed; failed: mutants
  SIGNOFF FAIL engine_eco (not signed off): 29 passed; failed: mutants
  SIGNOFF FAIL cluster (not signed off): 28 passed; failed: lvs, levels
  SIGNOFF FAIL cluster_eco (not signed off): 29 passed; failed: lvs, levels

The last four are the ``--release`` runs, whose bars count each pending row as
a failure. Every failure there is a row of ``signoff/pending`` or follows from
one: the mutant tool rows of both engine levels, the wells tool rows of both
top levels, and ``levels``, which follows from the engine runs being OPEN.
The tool rows were tried again with signoff 1.6d in this run, with the same
results (25 of 30 mutants, 1,360 wells).

``make -k`` ended with errors from ``signoff-cluster-eco`` (above),
``check-floorplan-engine-eco`` (placed utilization 0.730 over 0.72),
``check-step-cost-random-eco`` (0, 1 and 1 of 300 over the bound at seeds 7, 8
and 9) and ``check-step-cost-random`` (11, 11 and 7). Every other own check
passed. The whole make took about 3 hours 40 minutes with two jobs.

The ECO against r7
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r7 (release 1.1)
     - r8, ECO levels
   * - random repeat jobs over the step-cost bound (of 900)
     - 29, by 1 to 5 cycles
     - 2, by 3 cycles (``step_cost_random_eco``)
   * - ``diagonals_per_cycle``, R5, identical pair (cycles)
     - 14.39, 273, 202
     - 14.39, 273, 202
   * - engine frozen: cells added, removed, resized, moved; nets rerouted
     - 
     - 1,010, 536, 0, 0; 3,329
   * - top frozen: ports, netlist, clock tree
     - 
     - 0 changes each; the DEF is r7's byte for byte
   * - engine placed utilization (final DEF)
     - 0.719
     - 0.730 against the rule's 0.72 (``floorplan_engine_eco``)
   * - engine setup SS / hold FF (ps)
     - +16.1 / +9.7
     - +13.6 / +9.7
   * - top setup SS / hold FF, func (ps)
     - +56.8 / +12.8
     - +56.8 / +12.8; shift hold FF +4.7
   * - flat timing, func SS setup / FF hold (ps)
     - +29.1 / +10.6
     - +11.0 / +10.6
   * - engine equiv, rtl; top equiv, rtl
     - 
     - pass; pass
   * - scan flush
     - 8 and 40 chains pass
     - 8 chains (4,256 flops) and 40 chains (23,432) pass; no new flop
   * - mutants, engine / top
     - 25 of 30 / 30 of 30
     - 25 of 30 / 30 of 30
   * - line coverage, engine / top
     - 100% / 100%
     - 100% / 100%

The ECO changed 159 register D pins (140 in the lanes' stream registers, 19
in the controller's stream and slot state), reused 865 routed nets, and
added 1,010 cells and removed 536, with 795 released nets gaining loads
(the stage's report in r8). The run record Engine ECO flow splits the added
cells on the same patch into 710 cone cells and 300 repair buffers; that split
was not recounted in r8. It added and removed no flop.
The cones and stage are described in the run record Engine ECO flow.

The levels with the review fixes gave engine setup +36.0 ps and hold FF
+10.4 ps, top setup +149.9 ps and hold FF +12.1 ps, and flat timing func SS
setup +39.8 ps and FF hold +10.4 ps.

Worst paths
-----------

``make worst-paths`` and ``make worst-paths-eco`` wrote the worst path of
each mode, corner and check from r8's reports (``build/worst_paths.rst``,
``build/worst_paths_eco.rst``). Setup at SS in func:

- engine: ``core_rst_n`` into ``u_ctrl.bt_free_q``, +36.0 ps, the core reset
  after its input budget into the store-free flag.
- engine_eco: ``core_rst_n`` into ``u_ring_stop.job_cycles[15]``, +13.6 ps,
  as in r7.
- cluster: ``g_store[3].u_bt_writer.complete`` into
  ``u_walker.queue_count[2]``, +149.9 ps, a completion into the walker's
  queue count.
- cluster_eco: ``u_walker.t[0]`` into ``u_walker.release_store[2]``,
  +56.8 ps, as in r7.
- flat, ECO: ``u_engine0/g_lane[2].u_lane.u_select.d_q[0]`` into
  ``u_fetch.s5_target[1]``, +11.0 ps, a changed cone of the tail stream.

Hold at FF is on scan links in every level but the ECO top's shift mode,
where ``scan_in[27]`` into ``u_engine3/scan_in[3]`` holds +4.7 ps, as in r7
(+4.8 ps). The per-mode table for each level was printed and not copied here.

Not run or not met
------------------

- The hand-off views were written and checked for the engine and cluster
  levels only. ``make views`` has no ECO target.
- The design review's reset cases in mid-stream rest on the bench runs that
  the locked testbench has. No run resets in mid-stream.
- Liberty views can't carry the ring reset exception of the engine.
