Runs
====

Every run that decided something has a record in ``engine/`` or ``cluster/``. Setup slack
is at SS in func, hold at FF in func, both in ps. Figures from the flow's own reports are
marked (flow); the others are the sign-off command's. Paths through the register files and
the backtrace SRAMs rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 9 10 9 9 9 9 9 14

   * - run, commit
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - die, um
   * - first placement, 3a3071f
     - engine
     - placement
     - +49.4 (flow)
     - 0
     - not timed
     - 0
     - not run
     - 90.126 x 117.45
   * - clock tree and routing (``engine/cts_macro_clocks.rst``, ``engine/route_macro_edges.rst``), 2a3be13
     - engine
     - GDS
     - +10.3 (flow)
     - 0
     - +11.8 (flow)
     - 0
     - 0
     - 90.126 x 117.72
   * - first whole sign-off (``engine/signoff_full.rst``), 2a3be13
     - engine
     - sign-off
     - +11.5
     - 0
     - +11.6
     - 0
     - 0
     - 90.126 x 117.72
   * - second whole sign-off, SIGNOFF PASS, bf95533
     - engine
     - sign-off
     - +11.5
     - 0
     - +11.6
     - 0
     - 0
     - 90.126 x 117.72
   * - first placement, 3a3071f
     - cluster
     - placement
     - -314.7 (flow)
     - -2990.8
     - not timed
     - 0
     - not run
     - 442.9 x 251.5
   * - floorplan from the engine's size (``cluster/01_floorplan_engine_row.rst``)
     - cluster
     - placement
     - 0 (flow)
     - 0
     - -19.5 (flow, before repair)
     - 0
     - not run
     - 445.504 x 237.6
   * - clock tree and routing (``cluster/02_clock_tree.rst``, ``cluster/03_routed_signoff.rst``)
     - cluster
     - GDS
     - -5.3
     - -5.3
     - +8
     - 0
     - 0 (router)
     - 445.504 x 237.6
   * - top scan chains, routed (``cluster/04_top_scan.rst``), a4a63ec
     - cluster
     - GDS
     - +73
     - 0
     - +8.7
     - 0
     - 0 (router)
     - 445.504 x 237.6
   * - whole sign-off (``cluster/05_signoff_full.rst``), a4a63ec
     - cluster
     - sign-off
     - +73.3
     - 0
     - +8.7
     - 0
     - 0
     - 445.504 x 237.6
   * - lvs retried, wells traced (``cluster/06_lvs_wells.rst``), a4a63ec
     - cluster
     - lvs only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 445.504 x 237.6
   * - shared flow scripts, layouts unchanged (``cluster/07_shared_flow_scripts.rst``), 86f4a2a
     - both
     - routing
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - not run
     - unchanged
   * - reset bypass cells and shared handshake, laid out again (``cluster/08_reset_bypass.rst``), f4909e9
     - cluster
     - GDS
     - +109.1
     - 0
     - +8.6 (shift -9.7 at a scan input)
     - 1 (global route)
     - 0 (router)
     - 445.504 x 237.6
   * - streamed extension windows (``engine/step_cost_stream.rst``), b6430b9
     - engine
     - placement
     - +15.5 (flow)
     - 0
     - not timed
     - not run
     - not run
     - 92.988 x 117.72
   * - review fixes of the stream (``engine/stream_review.rst``), bfef856
     - engine
     - bench
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - streamed engine in its fixed outline, trial (``engine/fixed_outline.rst``), 7259fac
     - engine
     - GDS
     - +14.5 (flow)
     - 0
     - +11.4 (flow)
     - 0
     - 0 (router)
     - 90.126 x 117.72
   * - streamed engine in the cluster, trial (``engine/fixed_outline.rst``), 8d1668a
     - cluster
     - GDS, slack only
     - +69.1
     - 0
     - +2.3 (worst of all modes)
     - 0
     - 0 (router)
     - 445.504 x 237.6
   * - clean ``make signoff``, r1 (``signoff_clean.rst``), b7a9603
     - engine
     - sign-off, stopped
     - +32.9
     - 0
     - +11.3
     - 0
     - 0
     - 90.126 x 117.72
   * - clean ``make signoff``, r2, SIGNOFF OPEN (``signoff_clean.rst``), b3aa6e8
     - engine
     - sign-off
     - +32.9
     - 0
     - +11.3
     - 0
     - 0
     - 90.126 x 117.72
   * - clean ``make signoff``, r2, SIGNOFF OPEN (``signoff_clean.rst``), b3aa6e8
     - cluster
     - sign-off
     - +71.9
     - 0
     - +6.7
     - 0
     - 0
     - 445.504 x 237.6
   * - ring port hold ECO on the r2 layout (``cluster/09_ring_port_eco.rst``), 26a243a
     - cluster
     - ECO, timing only
     - +71.9
     - 0
     - +8.8
     - 0
     - 0 (router)
     - 445.504 x 237.6
   * - launches past a held word (``engine/step_cost_hold.rst``), 728c65b
     - engine
     - GDS
     - +13.9 (flow)
     - 0
     - +9.8 (flow)
     - 0
     - 0
     - 90.126 x 117.72
   * - engine mutant survivors and tail streams (``engine/mutant_survivors.rst``), a74f8ac
     - engine
     - bench and mutants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - engine mutant survivors and tail streams (``engine/mutant_survivors.rst``), a74f8ac
     - cluster
     - bench and mutants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - port trace of the clock-gate enable survivors (``engine/gate_enable_trace.rst``), ac5350d
     - engine
     - bench, port trace
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - clean ``make signoff``, r3, SIGNOFF OPEN, stopped in the views (``signoff_clean.rst``), d06d970
     - engine
     - sign-off
     - +32.9
     - 0
     - +11.3
     - 0
     - 0
     - 90.126 x 117.72
   * - clean ``make signoff``, r3, SIGNOFF OPEN, flat timing passes (``signoff_clean.rst``), d06d970
     - cluster
     - sign-off
     - +71.9
     - 0
     - +8.8
     - 0
     - 0
     - 445.504 x 237.6
   * - clean ``make signoff``, r4, SIGNOFF OPEN (mutants) (``signoff_clean.rst``), c25862f
     - engine
     - sign-off
     - +18.3
     - 0
     - +10.2
     - 0
     - 0
     - 90.126 x 117.72
   * - clean ``make signoff``, r4, SIGNOFF FAIL (clocks) (``cluster/10_chain38_clock.rst``), c25862f
     - cluster
     - sign-off
     - +37.2
     - 0
     - +9.2
     - 0
     - 0
     - 445.504 x 237.6
   * - chain 38 clock delay on r4's tree (``cluster/10_chain38_clock.rst``), f8d90aa
     - cluster
     - ECO, clocks and slack only
     - +62.0
     - 0
     - +9.0
     - 0
     - 0 (router)
     - 445.504 x 237.6
   * - clean ``make signoff``, r5, stopped in the engine's sign-off, 8604f81
     - engine
     - sign-off, stopped
     - not read
     - not read
     - not read
     - 0
     - not run
     - 90.126 x 117.72
   * - clean ``make signoff``, r6, SIGNOFF OPEN (mutants, tool row) (``signoff_clean.rst``), f8d90aa
     - engine
     - sign-off
     - +18.3
     - 0
     - +10.2
     - 0
     - 0
     - 90.126 x 117.72
   * - clean ``make signoff``, r6, SIGNOFF OPEN (lvs wells, levels) (``signoff_clean.rst``), f8d90aa
     - cluster
     - sign-off
     - +62.0
     - 0
     - +9.0
     - 0
     - 0
     - 445.504 x 237.6
   * - scan order on the clock tree, delay cells for hold (``cluster/11_scan_order_tree.rst``), c471b8e
     - engine
     - routing, timing group
     - +17.0
     - 0
     - +10.5
     - 0 (13 edges over the adjusted capacity, all with free tracks)
     - 0 (router)
     - 90.126 x 117.72
   * - scan order on the clock tree, delay cells for hold (``cluster/11_scan_order_tree.rst``), c471b8e
     - cluster
     - GDS, timing group
     - +93.1
     - 0
     - +11.8
     - 0
     - 0 (router)
     - 445.504 x 237.6
   * - engine area and power recovery (run record of that title), 1482ee1
     - engine
     - sign-off
     - +26.7
     - 0
     - +7.8
     - 0
     - 0
     - 90.126 x 117.72
   * - top recovery: design repair only on broken limits, macro clock buffers 100 ps ahead (``recovery_release_1_1.rst``), 834d80f, r6's engine views
     - cluster
     - GDS, timing, power and ir groups
     - +65.7
     - 0
     - +10.6
     - 0
     - not run
     - 445.504 x 237.6
   * - the three recovery branches merged, first build on the merged engine's views (``recovery_release_1_1.rst``), 67e1c57
     - cluster
     - GDS, flow reports
     - 0 (flow)
     - 0
     - not read
     - 0
     - 0 (router)
     - 445.504 x 237.6
   * - reset hold timed tighter in placement (``recovery_release_1_1.rst``), 64521b6
     - cluster
     - GDS, all sign-off groups but design, bench, coverage, mutants, gatesim, drc, lvs
     - +56.8
     - 0
     - +12.8
     - 0
     - 0 (router)
     - 445.504 x 237.6
   * - clean ``make signoff``, r7, release 1.1 (``signoff_release_1_1.rst``), 40d2776
     - engine
     - sign-off
     - +16.1
     - 0
     - +9.7
     - 0
     - 0
     - 90.126 x 117.72
   * - clean ``make signoff``, r7, release 1.1 (``signoff_release_1_1.rst``), 40d2776
     - cluster
     - sign-off
     - +56.8
     - 0
     - +12.8
     - 0
     - 0
     - 445.504 x 237.6
   * - tail streams that start at once, reference model of the ECO (``engine/tail_stream_model.rst``), 4fcbdf9
     - engine
     - model only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - ECO stage on a stand-in change, first run (run record "Engine ECO flow"), 35ef457
     - engine
     - route
     - -332.3 (flow)
     - -34858 (flow)
     - +10.1 (flow)
     - not read
     - 0
     - 90.126 x 117.72
   * - review fixes rebuilt from synthesis (``signoff_review_fixes.rst``), 15def01
     - engine
     - sign-off
     - +36.0
     - 0
     - +10.4
     - 0
     - 0
     - 90.126 x 117.72
   * - review fixes rebuilt from synthesis (``signoff_review_fixes.rst``), 15def01
     - cluster
     - sign-off
     - +69.2
     - 0
     - +11.4
     - 0
     - 0
     - 445.504 x 237.6
   * - shift hold target of the engines' scan inputs at 45 ps (``signoff_review_fixes.rst``), bce4b2d
     - cluster
     - GDS, sign-off slack and electrical
     - +149.9
     - 0
     - +12.1
     - 0
     - 0 (router)
     - 445.504 x 237.6
   * - tail streams that start at once, RTL of the ECO (``engine/tail_stream_rtl.rst``), a964e0a
     - engine
     - bench, coverage, mutants, synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - tail streams that start at once, RTL of the ECO (``engine/tail_stream_rtl.rst``), a964e0a
     - cluster
     - bench, coverage and mutants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - ECO on the tail-stream patch, released nets held, repair on placement estimates (run record "Engine ECO flow"), e8ec742
     - engine
     - route, sign-off equiv and rtl
     - -590.3 (flow)
     - -62335 (flow)
     - +10.1 (flow)
     - not read
     - 0 (router)
     - 90.126 x 117.72
   * - ECO on the tail-stream patch, drivers of nets that gain loads free for the repair (run record "Engine ECO flow"), cbfa9bb
     - engine
     - route, sign-off slack, clocks and electrical
     - +10.7
     - 0
     - +9.1
     - not read
     - 0 (router)
     - 90.126 x 117.72
   * - ECO on the tail-stream patch, released cells locked during the repair (run record "Engine ECO flow"), 336a0a8
     - engine
     - route, sign-off equiv, rtl, frozen, slack, clocks and electrical
     - +12.9
     - 0
     - +9.9
     - not read
     - 0 (router)
     - 90.126 x 117.72
   * - ECO on the tail-stream patch, on release 1.1's engine built from its commit, merged constraints (run record "Engine ECO flow"), 965425d
     - engine
     - whole sign-off
     - +13.6
     - 0
     - +9.7
     - not read
     - 0
     - 90.126 x 117.72
   * - clean ``make signoff``, r8, release 1.2 (``signoff_release_1_2.rst``), 5e3038c
     - engine
     - sign-off
     - +36.0
     - 0
     - +10.4
     - 0
     - 0
     - 90.126 x 117.72
   * - clean ``make signoff``, r8, release 1.2 (``signoff_release_1_2.rst``), 5e3038c
     - cluster
     - sign-off
     - +149.9
     - 0
     - +12.1
     - 0
     - 0
     - 445.504 x 237.6
   * - clean ``make signoff``, r8, release 1.2 (``signoff_release_1_2.rst``), 5e3038c
     - engine_eco
     - sign-off
     - +13.6
     - 0
     - +9.7
     - 0
     - 0
     - 90.126 x 117.72
   * - clean ``make signoff``, r8, release 1.2, ``cluster_eco`` checks rerun at 208e6b4 (``signoff_release_1_2.rst``)
     - cluster_eco
     - sign-off
     - +56.8
     - 0
     - +12.8
     - 0
     - 0
     - 445.504 x 237.6
   * - a second stream register set, reference model (``engine/tail_stream_sets_model.rst``), 719ff6f
     - engine
     - model only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - mid-stream resets, probed bench build (``engine/midstream_resets.rst``), 7a43220
     - engine
     - bench, probed build
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - a second stream register set, RTL (``engine/tail_stream_sets_rtl.rst``), cba22f7
     - engine
     - GDS
     - +26.9 (flow)
     - 0 (flow)
     - +9.3 (flow)
     - 27 edges (flow)
     - 0 (flow)
     - 90.126 x 117.72
   * - trial ``make signoff`` of the rolled-in sources, r9 (``trial_rollin_r9.rst``), e580583 and d351822
     - engine
     - sign-off
     - +28.9
     - 0
     - +10.5
     - 0
     - 0
     - 90.126 x 117.72
   * - trial ``make signoff`` of the rolled-in sources, r9 (``trial_rollin_r9.rst``), e580583 and d351822
     - cluster
     - sign-off
     - +56.0
     - 0
     - +11.6
     - 0
     - 0
     - 445.504 x 237.6
   * - trial build of the two stream sets, r10 (``trial_sets_r10.rst``), a0f1d0f
     - engine
     - sign-off
     - +30.9
     - 0
     - +7.0
     - 0
     - 0
     - 90.126 x 117.72
   * - trial build of the two stream sets, r10 (``trial_sets_r10.rst``), a0f1d0f
     - cluster
     - sign-off
     - +81.0
     - 0
     - +12.3
     - 0
     - 0
     - 445.504 x 237.6
   * - jobs for the stream survivors (``engine/mutant_survivors_sets.rst``), aaa6655
     - engine
     - bench and mutants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - jobs for the stream survivors (``engine/mutant_survivors_sets.rst``), aaa6655
     - cluster
     - bench and mutants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - engine routed hold stage and set-1 path bound, trial on r10's tree database (``engine/route_hold.rst``), 9ace2ba
     - engine
     - route
     - +31.3 (flow)
     - 0
     - +11.1 (flow)
     - 0
     - 0
     - 90.126 x 117.72
   * - top hold on the global routes, trial on r10's netlist (``cluster/14_hold_on_global_routes.rst``), 3d58767
     - cluster
     - route and ECO
     - +103.3 (flow)
     - 0
     - +13.8 (flow)
     - 0
     - 0 (router)
     - 445.504 x 237.6
   * - release candidate, r11 (``signoff_release_1_3.rst``), 3d58767
     - engine
     - sign-off
     - +33.6
     - 0
     - +10.5
     - 0
     - 0
     - 90.126 x 117.72
   * - release candidate, r11 (``signoff_release_1_3.rst``), 3d58767
     - cluster
     - sign-off
     - +111.1
     - 0
     - +11.7
     - 0
     - 0
     - 445.504 x 237.6
   * - release 1.3, r12 (``signoff_release_1_3.rst``), 4cbf9af
     - engine
     - sign-off, ``--release``
     - +33.6
     - 0
     - +10.5
     - 0
     - 0
     - 90.126 x 117.72
   * - release 1.3, r12 (``signoff_release_1_3.rst``), 4cbf9af
     - cluster
     - sign-off, ``--release``
     - +111.1
     - 0
     - +11.7
     - 0
     - 0
     - 445.504 x 237.6
   * - revision register, engine laid out again (``revision_register.rst``), da4ed12
     - engine
     - GDS
     - +22.8 (flow)
     - 0
     - +11.8 (flow)
     - not read
     - 0 (router)
     - 90.126 x 117.72
   * - a rule for the tail misses, reference model (``engine/step_cost_rule.rst``), 404d263
     - engine
     - model only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - bench check of the engine clock gates (``engine/clock_gating_check.rst``), 7b88455
     - engine
     - bench, coverage and mutants
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - model tests that hold the survivor jobs (``engine/mutant_jobs_held.rst``), c217b25
     - engine
     - model tests
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - a stale stream after a core reset, probed bench build (``engine/stale_stream_reset.rst``), adb4cd9
     - engine
     - bench, probed build
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - flow timed as sign-off on r12's databases (``cluster/15_flow_against_signoff.rst``), 859f359
     - engine
     - extraction, final reports and views
     - +34.8 (flow)
     - 0
     - +10.5 (flow)
     - unchanged
     - not run
     - 90.126 x 117.72
   * - flow timed as sign-off on r12's databases (``cluster/15_flow_against_signoff.rst``), 859f359
     - cluster
     - extraction, final reports and views
     - +111.1 (flow)
     - 0
     - +11.7 (flow)
     - unchanged
     - 445.504 x 237.6
     - not run
   * - spare cells (``spare_cells.rst``), 95cd2a1
     - engine
     - final DEF, ``--only slack``
     - +40.8
     - 0
     - +11.5
     - not read
     - 0 (router)
     - 90.126 x 117.72
   * - spare cells (``spare_cells.rst``), 482ad1a
     - cluster
     - final DEF
     - +36.7 (flow)
     - 0 (flow)
     - +13.8 (flow)
     - not read
     - not read
     - 445.504 x 237.6
   * - metal-only ECO, revision 0x01 on this build's base (``engine/metal_eco.rst``), 6895c81
     - engine_eco
     - frozen, equiv, routing, slack
     - +32.2
     - 0
     - +11.5
     - not read
     - 0
     - 90.126 x 117.72
   * - metal-only ECO, revision 0x01 on this build's base (``engine/metal_eco.rst``), 6895c81
     - cluster_eco
     - frozen, slack
     - +98.4
     - 0
     - +11.7
     - not read
     - 0 (router)
     - 445.504 x 237.6
   * - top reset trees, two runs from r12's placement (``cluster/16_reset_tree.rst``), 9683699
     - cluster
     - route and ECO, slack only
     - +78.8
     - 0
     - -3.4 (shift FF)
     - 0
     - 0 (router)
     - 445.504 x 237.6
   * - spare cells, review fixes (``spare_cells.rst``), b00fa1f
     - engine
     - final DEF
     - +27.7 (flow)
     - 0 (flow)
     - +11.8 (flow)
     - not read
     - not read
     - 90.126 x 117.72
   * - spare cells, review fixes (``spare_cells.rst``), c3ad7c1
     - cluster
     - final DEF
     - +36.9 (flow)
     - 0 (flow)
     - +13.3 (flow)
     - not read
     - not read
     - 445.504 x 237.6
   * - first release run, r13, stopped (``signoff_release_1_4.rst``), 7a82d12
     - engine
     - sign-off, ``--release``
     - +27.2
     - 0
     - +11.8
     - 0
     - 0
     - 90.126 x 117.72
   * - first release run, r13, stopped (``signoff_release_1_4.rst``), 7a82d12
     - cluster
     - sign-off, ``--release``; ECO level not reached
     - +19.5
     - 0
     - +13.1
     - 0
     - 0
     - 445.504 x 237.6
   * - reset-tree engine pins on the engines' edges, on r13's build (``signoff_release_1_4.rst``), 94b2ed5
     - cluster
     - GDS, slack only
     - +65.3
     - 0
     - +11.7
     - 0
     - 0 (router)
     - 445.504 x 237.6
   * - release 1.4, r14 (``signoff_release_1_4.rst``), 94b2ed5
     - engine
     - sign-off, ``--release``
     - +27.2
     - 0
     - +11.8
     - 0
     - 0
     - 90.126 x 117.72
   * - release 1.4, r14 (``signoff_release_1_4.rst``), 94b2ed5
     - engine_eco
     - sign-off, ``--release``
     - +27.2
     - 0
     - +11.8
     - 0
     - 0
     - 90.126 x 117.72
   * - release 1.4, r14 (``signoff_release_1_4.rst``), 94b2ed5
     - cluster
     - sign-off, ``--release``
     - +65.3
     - 0
     - +11.7
     - 0
     - 0
     - 445.504 x 237.6
   * - release 1.4, r14 (``signoff_release_1_4.rst``), 94b2ed5
     - cluster_eco
     - sign-off, ``--release``
     - +65.3
     - 0
     - +11.7
     - 0
     - 0
     - 445.504 x 237.6
   * - wide low-complexity pairs against the step-cost bound, reference model (``engine/step_cost_lowcomplexity.rst``), b3d0f33
     - engine
     - model only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not built
   * - trial of the crossing reset link in the working tree (``cluster/17_port_close.rst``), 9d2316b and 08fe4ef
     - engine
     - sign-off, FAIL on record
     - +26.3
     - 0
     - +10.7
     - 0
     - 0
     - 90.126 x 117.72
   * - trial of the crossing reset link in the working tree (``cluster/17_port_close.rst``), 9d2316b and 08fe4ef
     - cluster
     - sign-off, FAIL on exceptions, record
     - +89.2
     - 0
     - +13.2
     - 0
     - 0
     - 445.504 x 237.6
   * - release 1.5, r15 (``cluster/17_port_close.rst``), a90ebf9
     - engine
     - stopped in sign-off
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     - 90.126 x 117.72
   * - release 1.5, r16 (``signoff_release_1_5.rst``), 8edc94d
     - engine
     - sign-off, ``--release``
     - +21.5
     - 0
     - +11.2
     - 0
     - 0
     - 90.126 x 117.72
   * - release 1.5, r16 (``signoff_release_1_5.rst``), 8edc94d
     - engine_eco
     - sign-off, ``--release``
     - +21.5
     - 0
     - +11.2
     - 0
     - 0
     - 90.126 x 117.72
   * - release 1.5, r16 (``signoff_release_1_5.rst``), 8edc94d
     - cluster
     - sign-off, ``--release``
     - +146.1
     - 0
     - +12.3
     - 0
     - 0
     - 445.504 x 237.6
   * - release 1.5, r16 (``signoff_release_1_5.rst``), 8edc94d
     - cluster_eco
     - sign-off, ``--release``
     - +146.1
     - 0
     - +12.3
     - 0
     - 0
     - 445.504 x 237.6
