# Dungun-WFA

Dungun-WFA is the gap-affine wavefront alignment cluster of a long-read
sequencer's analysis chip, built in ASAP7 for a 1.1 GHz core clock. It takes
jobs of a query and a target of up to 4,096 bases each and returns the score
and an edit transcript. Four alignment engines (`wfa_engine`) are hardened once
and placed four times. The top (`dungun_cluster`) holds the job dispatcher,
the backtrace store, the transcript walker, the result path, the register ring
node, clock and reset control and the analog team's PLL.

![Routed cluster, release 1.5, run r16](doc/images/cluster_routed.png)

## Release 1.5

Release 1.5 makes `job_ready`, `res_valid` and the ring nodes' replies
change only on their own clock's edges when another domain's reset begins,
through a reset link of its own in every crossing (interface, Resets at the
ports), and is laid out anew at both levels with the ECO levels rebuilt on
it. It is commit 8edc94d, judged by run r16 from a fresh clone with an empty
`build/` ([runs/signoff_release_1_5.rst](runs/signoff_release_1_5.rst)).
Both engine levels are signed off; the cluster levels are not. Verdicts as
printed:

| level | `make signoff` | `signoff run --release` |
|---|---|---|
| engine | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| engine_eco | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| cluster | SIGNOFF OPEN, 28 passed; open: lvs | SIGNOFF FAIL, 29 passed; failed: lvs |
| cluster_eco | SIGNOFF OPEN, 29 passed; open: lvs | SIGNOFF FAIL, 30 passed; failed: lvs |

The cluster's only open item is its lvs wells, a tool row of
`signoff/pending` at both top levels. Our own checks fail on the step cost of
the wide random draw, of the wide low-complexity jobs (at the base and ECO
levels) and against release 1.1, and on the engine's placed utilization
(72.1% against the plan's 72% rule), all rows of `signoff/pending`; every
other own check passes, the spare reports and the hand-off view checks of
both base levels included. The ECO levels' hand-off views are written but
not checked by those view checks (`target_eco_views`).

Targets of release 1.5 against release 1.4 (r14) and release 1.3 (r12).
Bold marks a miss. The record gives each miss's cause, and `signoff/pending`
lists it under `target_*` or its own key.

| target | r12, 4cbf9af | r14, 94b2ed5 | r16, 8edc94d |
|---|---|---|---|
| random repeat jobs over the step-cost bound, of 900 / 7,200; wide low-complexity pairs, of 6,000 | 0 / 6 | 0 / 6 | 0 / 6; 17, and both fixed jobs, by up to 4 cycles (`make check-step-cost-lowcomplexity`, seeds 101 to 106, model unchanged since r14; the specification's bound is missed, `step_cost_wide`, `step_cost_lowcomplexity`) |
| random jobs slower than release 1.1, of 8,100 | 11 | 11 | 11 (`step_cost_release`) |
| every vector set's job within the bound and at the model's cycles | yes | yes | yes |
| `diagonals_per_cycle` (at least 14.0); R5; identical pair (cycles) | 14.39; 273; 202 | 14.39; 273; 202 | 14.40; 273; 202 |
| engine placed utilization with the spares (rule 72%) | 71.4% | 71.9% | **72.1%** (`floorplan_engine`) |
| engine setup SS / hold FF | +33.6 / +10.5 ps | +27.2 / +11.8 ps | **+21.5** / **+11.2** ps |
| top func setup SS / hold FF; shift hold FF | +111.1 / +11.7; +11.7 ps | +65.3 / +11.7; +11.0 ps | +146.1 / +12.3; **+10.6** ps |
| flat timing func setup SS / hold FF | +35.4 / +11.1 ps | +34.5 / +11.7 ps | +36.5 / **+11.2** ps |
| engine hold, setup, slew repair cells | 364, 969, 482 | 309, 901, 480 | **459**, 718, 480 |
| top hold, setup plus slew repair cells | 2,265, 2,657 | 2,988, 2,002 | 2,651, **2,007** |
| power at TT on the workload, engine / top (estimate) | 51.32 / 261.91 mW | 51.52 / 262.94 mW | 51.48 / 262.81 mW |
| static IR drop, engine / top, worst rail (estimate) | 0.52% / 2.13% | 0.43% / 2.14% | **0.48%** / 2.14% |
| mutants, engine / top (all; control) | 25/30; 17/20 / 30/30; 16/20 | 25/30; 17/20 / 30/30; 16/20 | 26/30; 17/20 / 28/30; 15/20 |
| coverage, lines / branches, engine; top | 100% / 99.63%; 100% / 99.44% | 100% / 99.64%; 100% / 99.45% | 100% / 99.32%; 100% / 99.29% |
| hand-off views of both levels, within 10 ps of flat timing | engine view at SS 11.2 ps from flat | written, checked, at most 1.0 ps from flat | written, checked |

The top's IR drop is 2.1406% against r14's 2.142%. The mutant survivors
that lie in the new reset link (the engine's 5 and 105, the top's 17 and 28)
change only a wait or a synchronizer depth that a bench without wire delays
cannot see; the record lists them.

Spare cells, from `make spare-report-engine` and `make spare-report-cluster`
on the final DEFs of run r16 (the plan, Spare cells):

| level | modules | cells | area | share of standard cells | farthest standard cell from a spare of every kind (limit) |
|---|---|---|---|---|---|
| engine | 19 | 247 | 24.38 um2 | 1.19% of cells, 0.74% of area | 26.4 um (38 um) |
| cluster | 25 | 351 | 50.24 um2 | 1.51% of cells, 1.25% of area | 55.6 um (60 um) |

Each engine module holds two NAND2, two NOR2, two inverters, an AND2, an
AOI22, an XNOR2, a BUFx2, an HB2xp67 hold cell, a DFFHQN flop and a TIELO.
The top's modules hold the same kinds at larger drives with two flops, and
one more flop on `ref_clk` stands beside `clock_ctrl`. The pictures
`doc/images/engine_spares.png` and `doc/images/cluster_spares.png` mark them.

The ECO moves the revision register to 0x01 at both levels
(`eco/revision.patch`), applied to a copy of release 1.5's sources. Bit 0's
load moves from its pair's low tie to its high tie, and no spare is used.
The ECO levels pass every item that the base levels pass, and their bench at
gate level passes on the ECO netlists. No step-cost rule fits the spares, so
the ECO carries the revision change alone, and the step-cost figures of the
ECO design are the base's. The ECO engine is pictured in
`doc/images/engine_eco.png` with the edited tie pair marked.

The worst path of each level, mode, corner and check, as `make worst-paths`
printed it in r16's tree (flat is the cluster timed with the four engines'
netlists and parasitics).

| level | mode | corner | check | startpoint | endpoint | slack (ps) |
|---|---|---|---|---|---|---|
| engine | func | SS | setup | `core_rst_n` | `u_loader.valid_q$_SDFF_PP0_/D` | +21.5 |
| engine | func | SS | hold | `u_ctrl.stream_gen[1]$_SDFFE_PP0P_` | `g_lane[1].u_lane.u_fetch.s5_write$_SDFF_PP0_/SI` | +28.1 |
| engine | func | FF | setup | `ring_rst_n` | `u_ring_stop.u_handshake.u_reset.u_port_reset.stage2$_DFF_PN0_/RESETN` | +74.9 |
| engine | func | FF | hold | `u_ctrl.end_word[0]$_DFFE_PP_` | `u_ctrl.end_word[1]$_DFFE_PP_/SI` | +11.2 |
| engine | shift | SS | setup | `u_ring_stop.u_handshake.held_select[2]$_SDFFE_PP0P_` | `u_ring_stop.u_handshake.held_value[6]$_DFFE_PP_/D` | +399.0 |
| engine | shift | SS | hold | `u_ctrl.stream_gen[1]$_SDFFE_PP0P_` | `g_lane[1].u_lane.u_fetch.s5_write$_SDFF_PP0_/SI` | +28.1 |
| engine | shift | FF | setup | `u_ring_stop.u_handshake.held_select[2]$_SDFFE_PP0P_` | `u_ring_stop.u_handshake.held_value[6]$_DFFE_PP_/D` | +663.7 |
| engine | shift | FF | hold | `u_ctrl.end_word[0]$_DFFE_PP_` | `u_ctrl.end_word[1]$_DFFE_PP_/SI` | +11.2 |
| cluster | func | SS | setup | `u_walker.t[0]$_SDFFE_PP0P_` | `u_walker.read_step[6]$_SDFFE_PP0P_/D` | +146.1 |
| cluster | func | SS | hold | `u_dispatcher.phase_left[0]$_SDFFE_PP0P_` | `u_dispatcher.status[1]$_SDFFE_PP0P_/SI` | +31.2 |
| cluster | func | FF | setup | `core_rst_n` | `u_core_reset.stage2$_DFF_PN0_/RESETN` | +243.6 |
| cluster | func | FF | hold | `u_result_path.g_held[1].held_word[49]$_DFF_P_` | `u_result_path.g_held[1].held_word[56]$_DFF_P_/SI` | +12.3 |
| cluster | shift | SS | setup | `u_result_path.u_fifo.g_entry[3].entry[64]$_DFF_P_` | `u_result_path.emitting$_DFFE_PP_/D` | +480.9 |
| cluster | shift | SS | hold | `u_dispatcher.phase_left[0]$_SDFFE_PP0P_` | `u_dispatcher.status[1]$_SDFFE_PP0P_/SI` | +31.2 |
| cluster | shift | FF | setup | `u_result_path.u_fifo.g_entry[3].entry[64]$_DFF_P_` | `u_result_path.emitting$_DFFE_PP_/D` | +701.6 |
| cluster | shift | FF | hold | `scan_in[32]` | `u_dispatcher.job_accepted$_SDFF_PP0_/SI` | +10.6 |
| flat | func | SS | setup | `u_engine0/g_lane[2].u_lane.u_fetch.hold_left[6]$_DFFE_PP_` | `u_engine0/u_ring_stop.steps_computed[15]$_SDFFE_PP0P_/D` | +36.5 |
| flat | func | SS | hold | `u_engine1/u_ctrl.stream_gen[1]$_SDFFE_PP0P_` | `u_engine1/g_lane[1].u_lane.u_fetch.s5_write$_SDFF_PP0_/SI` | +28.1 |
| flat | func | FF | setup | `core_rst_n` | `u_core_reset.stage2$_DFF_PN0_/RESETN` | +243.6 |
| flat | func | FF | hold | `u_engine0/u_ctrl.end_word[0]$_DFFE_PP_` | `u_engine0/u_ctrl.end_word[1]$_DFFE_PP_/SI` | +11.2 |
| flat | shift | SS | setup | `u_engine0/u_ring_stop.u_handshake.held_select[2]$_SDFFE_PP0P_` | `u_engine0/u_ring_stop.u_handshake.held_value[6]$_DFFE_PP_/D` | +399.0 |
| flat | shift | SS | hold | `u_engine1/u_ctrl.slot_word[5][0]$_DFFE_PP_` | `u_engine1/u_ctrl.slot_word[6][0]$_DFF_P_/D` | +29.7 |
| flat | shift | FF | setup | `u_engine1/u_ring_stop.u_handshake.held_select[2]$_SDFFE_PP0P_` | `u_engine1/u_ring_stop.u_handshake.held_value[6]$_DFFE_PP_/D` | +663.7 |
| flat | shift | FF | hold | `u_engine0/u_ctrl.end_word[0]$_DFFE_PP_` | `u_engine0/u_ctrl.end_word[1]$_DFFE_PP_/SI` | +11.2 |

`make worst-paths-eco` prints the same paths and slacks for `engine_eco` and `cluster_eco`.

The specification's targets as measured in r16:

| target | specification | measured (run r16, 8edc94d) |
|---|---|---|
| throughput, sustained workload | at least 14.0 diagonals per cycle | 14.40 (bench `test=workload`) |
| step cost | 32 cycles a step plus one cycle per extra window on any lane, with the plan's derived fixed terms | met by every job of every vector set in every bench run (R5 273 cycles, bound 273; identical 4,096-base pair 202, bound 202) and by the 900 random repeat jobs of seeds 7 to 9; **not met** by 6 of 7,200 jobs of seeds 10 to 33, by 1 or 2 cycles (`step_cost_wide`), and by wide low-complexity jobs by up to 4 cycles, the worst figure known: the two fixed jobs by 4 and 3 and 17 of 6,000 pairs of seeds 101 to 106 by 1 to 3 (`make check-step-cost-lowcomplexity`), and 127 of 48,000 pairs of seeds 101 to 148 by 1 to 4 in one run of the model (`step_cost_lowcomplexity`) |
| testbench | every run passes | engine 16 of 16 bench items, cluster 17 of 17; gate level 24 of 24 at each of the four levels |
| coverage | 90% of lines and of branches | engine 100% / 99.32%, cluster 100% / 99.29% |
| mutants | 85% of 30 drawn, 70% of 20 in control logic | engine 26 of 30 and 17 of 20; cluster 28 of 30 and 15 of 20 |
| setup and hold, every mode, SS and FF | no negative slack | engine setup +21.5 ps, hold +11.2 ps; cluster setup +146.1 ps, hold +10.6 ps (engines by their Liberty views) |
| flat timing, four engines' netlists and parasitics | no negative slack | func SS +36.5 / +28.1 ps, func FF +243.6 / +11.2 ps, shift SS +399.0 / +29.7 ps, shift FF +663.7 / +11.2 ps (setup / hold, `scripts/flat_timing.tcl`) |
| static IR drop | engine 0.75%, cluster 2.25% (shares of 3%); VDDA 2% | engine 0.48%, cluster 2.14%; VDDA 0.11% (estimates) |
| DRC, LVS | clean | engine clean; cluster DRC clean, LVS all items but wells (tool row, open) |
| SLVT share | at most 32% | 5.29% (5,633 of 106,479 standard cells, `scripts/slvt_share.py`) |
| PLL keep-out | no cell, no signal shape | 0 cells, 0 signal shapes (`scripts/keepout.py`) |
| scan shift through every chain; four-state reset check | every chain flushes; no unknown control output | engine 8 chains, 4,269 flops; cluster 40 chains, 23,500 flops, longest 1,083; no unknown output in 3,072 samples |
| outlines | engine at most 10,610 um2, cluster at most 105,852 um2 (fixed at RTL freeze) | engine 90.126 x 117.72 um, cluster 445.504 x 237.6 um; both goal items pass |
| cells (synthesis) | engine 24,000 and top 13,000 planned | engine 18,702, top 17,137 |

Paths through the register files and backtrace memories, power and IR drop
rest on the memories' typical-only views and are estimates, as are the PLL's
figures, which the analog team has yet to confirm.

## Earlier releases

| release | commit | run and record | engine | cluster |
|---|---|---|---|---|
| 1.0 | d8e0a30 (design of b3aa6e8) | r2 | SIGNOFF OPEN; `--release` FAIL | SIGNOFF OPEN; `--release` FAIL |
| 1.1 | 6e51d75 (design of 40d2776) | r7, [runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst) | SIGNOFF OPEN (mutants); `--release` FAIL | SIGNOFF OPEN (lvs, levels); `--release` FAIL |
| 1.2 | 208e6b4 (ECO levels on release 1.1's layout) | r8, [runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst) | engine and engine_eco SIGNOFF OPEN (mutants); `--release` FAIL | cluster OPEN (lvs, levels), cluster_eco FAIL then mended; `--release` FAIL (lvs, levels) |
| 1.3 | 4cbf9af | r12, [runs/signoff_release_1_3.rst](runs/signoff_release_1_3.rst) | SIGNOFF OPEN (mutants); `--release` FAIL | SIGNOFF OPEN (lvs, levels); `--release` FAIL |
| 1.4 | 94b2ed5 (spares, revision register, ECO levels) | r14, [runs/signoff_release_1_4.rst](runs/signoff_release_1_4.rst) | engine and engine_eco SIGNOFF OPEN (mutants); `--release` FAIL | cluster and cluster_eco SIGNOFF OPEN (lvs, levels); `--release` FAIL |

Each earlier release is rebuilt from its commit, for example release 1.4
with `git checkout 94b2ed5 && make -k signoff`, release 1.3
with `git checkout 4cbf9af && make -k signoff` and release 1.2 with
`git checkout 208e6b4 && make -k signoff`. Release 1.2's ECO levels started
from release 1.1 rebuilt in a tree of their own and added cells, and that
stage is gone at later commits.

Release 1.1 recovered area and power in the layout flow against run r6
([runs/recovery_release_1_1.rst](runs/recovery_release_1_1.rst)); its
targets table, open items and figures are in its record.

## Building and testing

The test command is `make ci`; `.ci/run` calls it on a clean clone. It runs
the model's tests, the documents' build, the testbench with coverage and
mutants at both levels, the mid-stream reset runs, the engine's flow through placement with its rule
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies, floorplan and scan rules), the equivalence of
the placed engine netlist with its RTL, and the early sign-off of both levels.
It took about 11 minutes on 15 cores at d9170a6 from a clean clone, with mutants at both levels. The engine's placed utilization over the
floorplan rules' 72% lets CI go on only while `signoff/pending` lists it
(`floorplan_engine`), and only when no other floorplan rule fails; the check
was seen to stop CI with a second failing rule and without the row.

`make signoff` rebuilds both levels from the sources to GDS, builds the ECO
levels on them, runs the sign-off command on each, writes and checks the
hand-off views of both levels (as the Integration notes describe), and then
runs our own checks (`scripts/` and
`make own-checks`: SLVT share, PLL keep-out, scan flush, four-state reset
check, flat timing, VDDA drop, the engine's GDS inside the cluster's, the
bench's catch of the three clock-gate enable mutants whose assertions the
sign-off's mutant runs leave out, the floorplan rules, the random repeat jobs against the
step-cost bound (seeds 7 to 9, and the wider draw of seeds 10 to 33), the
wide low-complexity jobs against it (`make check-step-cost-lowcomplexity`,
two fixed jobs and the draw of seeds 101 to 106), the random repeat jobs
against release 1.1's cycles, the table of each level's cells,
area and power by class in `build/cell_table/`, and each level's spare cells
in `build/spares/`, held to the plan's Spare cells section), and those of
them that an ECO can change on the ECO levels (`own-checks-eco`). Each own check is a make
target of its own and runs under `make -k`, so one failure leaves the others
running. The wide draw, the low-complexity jobs (at the base and the ECO
levels), the comparison with release 1.1 and the engine's floorplan rules
(placed utilization) fail while their misses stand (`step_cost_wide`,
`step_cost_lowcomplexity`, `step_cost_release` and `floorplan_engine` in
`signoff/pending`), so `make signoff` ends with those failures; run it as
`make -k signoff` to let every other target finish. A whole run took 2 hours 28 minutes on 15 cores
(run r16, `make -k -j3`, four levels, with the `--release` runs of the finished levels beside it).

Each tool runs at one thread count, pinned in `tools/tools.mk` (synthesis 2,
place and route 4, simulation 2, equivalence 2). The layout scripts set no
count of their own. The timing checks take theirs from
`scripts/check_setup.tcl` and the sign-off command its job count from the
Makefile (`SIGNOFF_JOBS`). At these counts the routed DEFs of both levels in run r7 are
byte-identical to those of a second build of the same flow in another
folder, which started from r6's synthesis netlists, so the results repeat
([runs/recovery_release_1_1.rst](runs/recovery_release_1_1.rst)).

The layout pictures are drawn into `build/`. `make pictures` copies them into
`doc/images/` when a release commits them. *Layout pictures* lists each
picture's layout, area, scale and hidden layers, and the run it came from.

The project needs the installed sign-off command `signoff` (only its verdict
SIGNOFF PASS is a sign-off), OpenROAD and OpenSTA, Verilator, KLayout,
ImageMagick, Python 3 with pytest and docutils, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and
equivalence tools that the team uses, their versions, hooks and the step each
one runs are in [tools/README.rst](tools/README.rst).

| target | what it builds |
|---|---|
| `make synth-engine`, `make synth-cluster` | netlists and cell counts in `build/engine/synth`, `build/cluster/synth` |
| `make place-engine`, `make place-cluster` | floorplan, power grid, scan swap and stitch, placement |
| `make final-engine`, `make final-cluster` | clock tree, scan order on the tree, routing, the hold ECO of each level on its routed layout, GDS, and the engine's views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make final-engine-eco`, `make final-cluster-eco` | the metal-only ECO of the patches in `eco/` on the final databases of `build/engine` and `build/cluster`, with GDS, parasitics and the engine's views, in `build/engine_eco` and `build/cluster_eco` |
| `make masks-engine-eco`, `make masks-cluster-eco` | the GDS layers on which an ECO level differs from its base (`masks.txt` in its build folder) |
| `make views` | hand-off folders of both levels in `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode), each view checked against its database |
| `make signoff` | every level to GDS, the sign-off command, the hand-off views and our own checks |
| `make own-checks` | our own checks of the final layouts, each as its own target (`check-*`, `cell-table-*`) |
| `make cell-table-engine`, `make cell-table-cluster` | cells and area by class and power at TT by group of a routed level, from its last sign-off run, in `build/cell_table/` |
| `make pictures` | the layout pictures copied into `doc/images/` |
| `make sim` | the bench's runs in RTL simulation (the four-state runs are in `tools/README.rst`) |
| `make sim-probed` | the mid-stream reset runs, in a build of the bench that watches engine 0 from inside (run record Engine: resets in mid-stream) |
| `make ci` | everything that CI runs |

`build/` is never committed. Every result is rebuilt from the committed files.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`engine`, `top`, `common`, the PLL stub) |
| `tb/` | the self-checking cluster testbench, the scan and four-state benches, our models of the kit memories and the PLL |
| `model/` | the Python reference model, its tests and the vector generator |
| `tests/cases/` | generated job, result and cost vectors |
| `constraints/` | SDC by level and mode |
| `eco/` | the patches of the ECO levels, applied to a copy of the sources, and any spare maps that come with them |
| `flow/` | the layout stages in Tcl and the floorplan, pin and scan scripts in Python |
| `views/pll/` | the PLL's abstract and timing views |
| `signoff/`, `designs/` | sign-off configurations, the locked limits, design descriptions and open items |
| `scripts/` | the project's own checks |
| `doc/` | the specification (`plan.rst`), interfaces, design review and integration notes |
| `runs/` | the table of runs (`runs/README.rst`), a record of each run that decided something, sign-off excerpts |
| `tools/` | all that names the team's own tools |
