Clean sign-off of release 1.5
=============================

Release 1.5 closes ``job_ready``, ``res_valid`` and the ring nodes' replies
only on their own clock's edges at a reset of another domain, through a new
reset link in every crossing (run record Fabric ports at a core reset). It
is a new layout of both levels, with the ECO levels rebuilt on it from the
same revision patch. Run r16 ran ``make -k -j3 signoff SIGNOFF_FLAGS=--record``
once from a fresh clone of commit 8edc94d, with ``build/`` linked to an
empty folder and the thread counts pinned in ``tools/tools.mk``. The
sign-off command was then run with ``--release`` on each of the four levels,
on the same databases, each into a folder of its own, while the make run
went on with the other levels and the own checks.

Verdicts as printed::

  SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN cluster (not signed off): 28 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN cluster_eco (not signed off): 29 passed; open: lvs; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL cluster (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF FAIL cluster_eco (not signed off): 30 passed; failed: lvs; not applicable: antenna, rebuilt, faults

The first four come from ``make signoff``, the last four from ``signoff run
--release``. Both engine levels are signed off. The engine caught 26 of 30
mutants (control 17 of 20), where release 1.4 caught 25, so its mutant rows
left ``signoff/pending``. The top's only open item is the lvs wells tool row
(the same 1,360 wells), at both top levels, and its levels item now passes.

``make -k`` ended with exit 2 after 2 hours 28 minutes, on five failures of
our own checks, all rows of ``signoff/pending``: ``check-step-cost-wide`` (6
of 7,200), ``check-step-cost-lowcomplexity`` and its ECO copy (17 of 6,000
pairs and both fixed jobs), ``check-step-cost-release`` (11 of 8,100) and
``check-floorplan-engine``::

  FAIL placed utilization is 0.721, over 0.72
  utilization synthesized 0.630 placed 0.721 over 4351.2 um2

The last is new in this release (``floorplan_engine``). The reset link adds
eight flops and their logic to the engine's ring stop, and release 1.4
placed 71.9%. Every other own check passed at the base and ECO levels: SLVT
share (5.29%), PLL keep-out, scan flush (engine 8 chains, 4,269 flops;
cluster 40 chains, 23,500 flops), four-state check, flat timing, the
engine's GDS in the cluster's, the clock-gate enable mutants, the cluster's
floorplan rules, the cell tables, the spare reports, VDDA drop (0.11%) and
the hand-off view checks of both base levels. The pictures in
``doc/images`` were drawn by ``make pictures`` in r16's tree.

Figures
-------

Against release 1.4 (r14), from the sign-off reports, ``make worst-paths``,
the cell tables and the spare reports of r16:

=======================================  ===================  ===================
figure                                   r14, 94b2ed5         r16, 8edc94d
=======================================  ===================  ===================
engine setup SS / hold FF                +27.2 / +11.8 ps     +21.5 / +11.2 ps
top func setup SS / hold FF              +65.3 / +11.7 ps     +146.1 / +12.3 ps
top shift hold FF                        +11.0 ps             +10.6 ps
flat func setup SS / hold FF             +34.5 / +11.7 ps     +36.5 / +11.2 ps
engine hold, setup, slew repair          309, 901, 480        459, 718, 480
top hold; setup plus slew repair         2,988; 2,002         2,651; 2,007
top reset tree cells                     181                  129
power TT, engine / top (estimate)        51.52 / 262.94 mW    51.48 / 262.81 mW
IR drop, engine / top (estimate)         0.43% / 2.142%       0.48% / 2.141%
engine placed utilization                71.9%                72.1%
mutants engine; top (all, control)       25, 17; 30, 16       26, 17; 28, 15
workload diagonals per cycle             14.39                14.40
=======================================  ===================  ===================

The top's setup moved off the reset paths: the worst path at SS is the
walker's ``u_walker.t[0]`` into ``read_step[6]``, as in r14, now +146.1 ps.
The top's worst hold in ``func`` at FF is a scan link of the result buffer
(+12.3 ps), and in ``shift`` ``scan_in[32]`` into
``u_dispatcher.job_accepted`` (+10.6 ps). The engine's worst setup is the
``core_rst_n`` port into ``u_loader.valid_q`` (+21.5 ps). The ring reset
bound through the engine, by ``make ring-reset-bound`` on r16's hand-off
views, gave 880.9 ps flat and 1,043.2 ps by the view at SS, with 162.2 ps of
insertion delay. None of these changes was traced path by path.

Worst paths
-----------

``make worst-paths`` in r16's tree printed the table that the README
carries, and ``make worst-paths-eco`` the same paths and slacks for the ECO
levels (the two outputs differ only in the level names).

Left
----

- Mutant survivors in the reset link: the engine's 5 (the wait's constant)
  and 105 (a far reset that no longer restarts the wait), and the top's 17
  (the same as 105 in an engine) and 28 (the first stage of a port-side
  ``reset_sync`` stuck at 1). Each shortens a wait or a synchronizer by an
  edge, which a bench without wire delays cannot see. The top's 106 (the ring
  side's ``ack_seen`` cleared to 1) changes nothing while no read waits. No
  test was written for them.
- The design review's X1 and X2 were shown only in scratch simulations, and
  X3 is reached by no run.
- The engine's placed utilization misses the 72% rule, and the engine's
  setup and hold, the top's shift hold, the engine's IR drop and the
  engine's hold cells miss release 1.4's figures (``signoff/pending``). No
  fix was tried for any of them.
- The ECO levels' hand-off views were not checked, and the Liberty entries
  of the engine's ``ring_rst_n`` in the integration notes are r14's.
- The first release run r15 (a90ebf9) was stopped in its engine sign-off
  when the review of the reset link reported, and judged nothing.
