# Dungun-WFA

Dungun-WFA is the gap-affine wavefront alignment cluster of a long-read
sequencer's analysis chip, built in ASAP7 for a 1.1 GHz core clock. It takes
jobs of a query and a target of up to 4,096 bases each and returns the score
and an edit transcript. Four alignment engines (`wfa_engine`) are hardened once
and placed four times. The top (`dungun_cluster`) holds the job dispatcher,
the backtrace store, the transcript walker, the result path, the register ring
node, clock and reset control and the analog team's PLL.

![Routed cluster, release 1.4, run r14](doc/images/cluster_routed.png)

## Release 1.4

Release 1.4 adds spare cells to both levels, a read-only revision register
on the ring whose bits a metal-only change can set, and a metal-only ECO on
that base, signed off at the levels `engine_eco` and `cluster_eco`. It also
carries the fixes for the release 1.3 review's findings. It is commit
94b2ed5, judged by run r14 from a fresh clone with an empty `build/`
([runs/signoff_release_1_4.rst](runs/signoff_release_1_4.rst)). No level is
signed off. Verdicts as printed:

| level | `make signoff` | `signoff run --release` |
|---|---|---|
| engine | SIGNOFF OPEN, 27 passed; open: mutants | SIGNOFF FAIL, 28 passed; failed: mutants |
| engine_eco | SIGNOFF OPEN, 28 passed; open: mutants | SIGNOFF FAIL, 29 passed; failed: mutants |
| cluster | SIGNOFF OPEN, 27 passed; open: lvs, levels | SIGNOFF FAIL, 28 passed; failed: lvs, levels |
| cluster_eco | SIGNOFF OPEN, 28 passed; open: lvs, levels | SIGNOFF FAIL, 29 passed; failed: lvs, levels |

Every open or failed item is a row of `signoff/pending` or follows from one:
the engine's mutants (tool row, 25 of 30 against the bar of 26, at both
engine levels), the top's lvs wells (tool row, at both top levels) and the
top's levels item, which follows the engine's OPEN. Our own checks fail on the step cost of the wide random draw and the comparison with release 1.1 (both in `signoff/pending`); every other own check passes, the spare reports and the hand-off view checks of both base levels included. The ECO levels' hand-off views are written but not checked by those view checks (`target_eco_views`).

Targets of release 1.4 against release 1.3 (r12) and release 1.1 (r7).
Bold marks a miss. The record gives each miss's cause, and `signoff/pending`
lists it under `target_*`.

| target | r7, 40d2776 | r12, 4cbf9af | r14, 94b2ed5 |
|---|---|---|---|
| random repeat jobs over the step-cost bound, of 900 / 7,200; wide low-complexity pairs, of 6,000 | 29 / 215 | 0 / 6 | 0 / 6; 17, and both fixed jobs, by up to 4 cycles (`make check-step-cost-lowcomplexity`, seeds 101 to 106, on r14's model; the specification's bound is missed, `step_cost_wide`, `step_cost_lowcomplexity`) |
| random jobs slower than release 1.1, of 8,100 | | 11 | 11 (`step_cost_release`) |
| every vector set's job within the bound and at the model's cycles | yes | yes | yes |
| `diagonals_per_cycle` (at least 14.0); R5; identical pair (cycles) | 14.39; 273; 202 | 14.39; 273; 202 | 14.39; 273; 202 |
| engine placed utilization with the spares (rule 72%) | 68.9% | 71.4% | 71.9% |
| engine setup SS / hold FF | +16.1 / +9.7 ps | +33.6 / +10.5 ps | **+27.2** / +11.8 ps |
| top func setup SS / hold FF; shift hold FF | +56.8 / +12.8; +4.8 ps | +111.1 / +11.7; +11.7 ps | **+65.3** / +11.7; **+11.0** ps |
| flat timing func setup SS / hold FF | +29.1 / +10.6 ps | +35.4 / +11.1 ps | **+34.5** / +11.7 ps |
| engine hold, setup, slew repair cells | 380, 680, 432 | 364, 969, 482 | 309, 901, 480 |
| top hold, setup plus slew repair cells | 2,381, 2,318 | 2,265, 2,657 | **2,988**, 2,002 |
| power at TT on the workload, engine / top (estimate) | 51.35 / 261.99 mW | 51.32 / 261.91 mW | **51.52** / **262.94** mW |
| static IR drop, engine / top, worst rail (estimate) | 0.48% / 2.14% | 0.52% / 2.13% | 0.43% / **2.14%** |
| mutants, engine / top (all; control) | 25/30; 18/20 / 30/30; 17/20 | 25/30; 17/20 / 30/30; 16/20 | 25/30; 17/20 / 30/30; 16/20 |
| coverage, lines / branches, engine; top | 100% / 99.58%; 100% / 99.40% | 100% / 99.63%; 100% / 99.44% | 100% / 99.64%; 100% / 99.45% |
| hand-off views of both levels, within 10 ps of flat timing | written, checked | engine view at SS 11.2 ps from flat | written, checked, at most 1.0 ps from flat |

The top's hold at FF is r12's +11.7 ps, on `job_data[14]` into
`u_job_ingress.input_data[14]`, and not r7's +12.8 ps, which was the aim.

Spare cells, from `make spare-report-engine` and `make spare-report-cluster`
on the final DEFs (the plan, Spare cells):

| level | modules | cells | area | share of standard cells | farthest standard cell from a spare of every kind (limit) |
|---|---|---|---|---|---|
| engine | 19 | 247 | 24.38 um2 | 1.19% of cells, 0.75% of area | 26.8 um (38 um) |
| cluster | 25 | 351 | 50.24 um2 | 1.55% of cells, 1.27% of area | 54.8 um (60 um) |

Each engine module holds two NAND2, two NOR2, two inverters, an AND2, an
AOI22, an XNOR2, a BUFx2, an HB2xp67 hold cell, a DFFHQN flop and a TIELO.
The top's modules hold the same kinds at larger drives with two flops, and
one more flop on `ref_clk` stands beside `clock_ctrl`. The pictures
`doc/images/engine_spares.png` and `doc/images/cluster_spares.png` mark them.

The ECO moves the revision register to 0x01 at both levels (`eco/revision.patch`).
Bit 0's load moves from its pair's low tie to its high tie: two pin edits and
one net routed again at each level, no cell added, removed, moved or resized,
and no spare used. The ECO levels pass every item that the base levels pass,
with the same slacks, power and drop as their bases, and their bench at gate
level passes on the ECO netlists (24 of 24 at each level). The masks that
change for hand-off are M2, V1, V2 and M3 for the engine, and M2, V1, V2, M3, V3 and M4 for the cluster with its engines (`make masks-engine-eco`,
`make masks-cluster-eco`). No step-cost rule fits the spares, so the ECO
carries the revision change alone, and the step-cost figures of the ECO
design are the base's (run record Engine step cost: a rule for the tail
misses). The ECO engine is pictured in `doc/images/engine_eco.png` with the
edited tie pair marked.

The worst path of each level, mode, corner and check, as `make worst-paths`
printed it in r14's tree (flat is the cluster timed with the four engines'
netlists and parasitics). `make worst-paths-eco` prints the same paths and
slacks for `engine_eco` and `cluster_eco`.

| level | mode | corner | check | startpoint | endpoint | slack (ps) |
|---|---|---|---|---|---|---|
| engine | func | SS | setup | `core_rst_n` | `u_ctrl.slot_valid[8]$_SDFF_PP0_/D` | +27.2 |
| engine | func | SS | hold | `u_ctrl.end_word[3]$_DFFE_PP_` | `u_ctrl.end_word[2]$_DFFE_PP_/SI` | +32.6 |
| engine | func | FF | setup | `ring_rst_n` | `u_ring_stop.u_handshake.u_dst_remote.stage2$_DFF_PN0_/RESETN` | +72.0 |
| engine | func | FF | hold | `u_ctrl.stream1_step[0]$_DFFE_PP_` | `u_ctrl.hold_word[4]$_DFFE_PP_/SI` | +11.8 |
| engine | shift | SS | setup | `u_ring_stop.u_handshake.held_select[0]$_SDFFE_PP0P_` | `u_ring_stop.u_handshake.held_value[6]$_SDFFE_PP0P_/D` | +486.5 |
| engine | shift | SS | hold | `u_ctrl.end_word[3]$_DFFE_PP_` | `u_ctrl.end_word[2]$_DFFE_PP_/SI` | +32.6 |
| engine | shift | FF | setup | `u_ring_stop.u_handshake.held_select[0]$_SDFFE_PP0P_` | `u_ring_stop.u_handshake.held_value[6]$_SDFFE_PP0P_/D` | +690.3 |
| engine | shift | FF | hold | `u_ctrl.stream1_step[0]$_DFFE_PP_` | `u_ctrl.hold_word[4]$_DFFE_PP_/SI` | +11.8 |
| cluster | func | SS | setup | `u_walker.t[0]$_SDFFE_PP0P_` | `u_walker.read_step[2]$_SDFFE_PP0P_/D` | +65.3 |
| cluster | func | SS | hold | `u_walker.order[0][1]$_SDFFE_PP0P_` | `u_walker.order[0][0]$_SDFFE_PP0P_/SI` | +35.0 |
| cluster | func | FF | setup | `u_job_ingress.u_fifo.u_wr_remote.stage2$_DFF_PN0_` | `job_ready` | +331.5 |
| cluster | func | FF | hold | `job_data[14]` | `u_job_ingress.input_data[14]$_DFF_P_/D` | +11.7 |
| cluster | shift | SS | setup | `u_result_path.u_fifo.g_entry[3].entry[64]$_DFF_P_` | `u_result_path.total[0]$_DFFE_PP_/D` | +456.9 |
| cluster | shift | SS | hold | `u_walker.order[0][1]$_SDFFE_PP0P_` | `u_walker.order[0][0]$_SDFFE_PP0P_/SI` | +35.0 |
| cluster | shift | FF | setup | `u_result_path.u_fifo.g_entry[3].entry[64]$_DFF_P_` | `u_result_path.total[0]$_DFFE_PP_/D` | +684.9 |
| cluster | shift | FF | hold | `scan_in[32]` | `g_store[0].u_bt_writer.read_pair[64]$_DFF_P_/SI` | +11.0 |
| flat | func | SS | setup | `u_engine0/g_lane[3].u_lane.u_select.limit[2]$_DFF_P_` | `u_engine0/g_lane[3].u_lane.u_select.i_q[9]$_DFF_P_/D` | +34.5 |
| flat | func | SS | hold | `u_engine0/u_ctrl.end_word[3]$_DFFE_PP_` | `u_engine0/u_ctrl.end_word[2]$_DFFE_PP_/SI` | +32.6 |
| flat | func | FF | setup | `u_job_ingress.u_fifo.u_wr_remote.stage2$_DFF_PN0_` | `job_ready` | +331.5 |
| flat | func | FF | hold | `job_data[14]` | `u_job_ingress.input_data[14]$_DFF_P_/D` | +11.7 |
| flat | shift | SS | setup | `u_engine3/u_ring_stop.u_handshake.held_select[0]$_SDFFE_PP0P_` | `u_engine3/u_ring_stop.u_handshake.held_value[6]$_SDFFE_PP0P_/D` | +486.5 |
| flat | shift | SS | hold | `u_engine1/u_ctrl.end_word[3]$_DFFE_PP_` | `u_engine1/u_ctrl.end_word[2]$_DFFE_PP_/SI` | +32.6 |
| flat | shift | FF | setup | `u_engine3/u_ring_stop.u_handshake.held_select[0]$_SDFFE_PP0P_` | `u_engine3/u_ring_stop.u_handshake.held_value[6]$_SDFFE_PP0P_/D` | +690.3 |
| flat | shift | FF | hold | `u_engine3/u_ctrl.stream1_step[0]$_DFFE_PP_` | `u_engine3/u_ctrl.hold_word[4]$_DFFE_PP_/SI` | +11.8 |

The specification's targets as measured in r14:

| target | specification | measured (run r14, 94b2ed5) |
|---|---|---|
| throughput, sustained workload | at least 14.0 diagonals per cycle | 14.39 (bench `test=workload`) |
| step cost | 32 cycles a step plus one cycle per extra window on any lane, with the plan's derived fixed terms | met by every job of every vector set in every bench run (R5 273 cycles, bound 273; identical 4,096-base pair 202, bound 202) and by the 900 random repeat jobs of seeds 7 to 9; **not met** by 6 of 7,200 jobs of seeds 10 to 33, by 1 or 2 cycles (open, `step_cost_wide`); **not met** by wide low-complexity jobs, by up to 4 cycles: the two fixed jobs by 4 and 3 and 17 of 6,000 pairs of seeds 101 to 106 by 1 to 3 (`make check-step-cost-lowcomplexity` on r14's model), and 127 of 48,000 pairs of seeds 101 to 148 by 1 to 4 in one run of the same draw (open, `step_cost_lowcomplexity`) |
| testbench | every run passes | engine 16 of 16 bench items, cluster 17 of 17; gate level 24 of 24 at each of the four levels |
| coverage | 90% of lines and of branches | engine 100% / 99.64%, cluster 100% / 99.45% |
| mutants | 85% of 30 drawn, 70% of 20 in control logic | cluster 30 of 30 and 16 of 20; engine **25 of 30** (open, tool row) and 17 of 20 |
| setup and hold, every mode, SS and FF | no negative slack | engine setup +27.2 ps, hold +11.8 ps; cluster setup +65.3 ps, hold +11.0 ps (engines by their Liberty views) |
| flat timing, four engines' netlists and parasitics | no negative slack | func SS +34.5 / +32.6 ps, func FF +331.5 / +11.7 ps, shift SS +486.5 / +32.6 ps, shift FF +690.3 / +11.8 ps (setup / hold, `scripts/flat_timing.tcl`) |
| static IR drop | engine 0.75%, cluster 2.25% (shares of 3%); VDDA 2% | engine 0.43%, cluster 2.14%; VDDA 0.11% (estimates) |
| DRC, LVS | clean | engine clean; cluster DRC clean, LVS all items but wells (tool row, open) |
| SLVT share | at most 32% | 5.92% (6,247 of 105,550 standard cells, `scripts/slvt_share.py`) |
| PLL keep-out | no cell, no signal shape | 0 cells, 0 signal shapes (`scripts/keepout.py`) |
| scan shift through every chain; four-state reset check | every chain flushes; no unknown control output | engine 8 chains, 4,263 flops; cluster 40 chains, 23,460 flops, longest 1,082; no unknown output in 3,072 samples |
| outlines | engine at most 10,610 um2, cluster at most 105,852 um2 (fixed at RTL freeze) | engine 90.126 x 117.72 um, cluster 445.504 x 237.6 um; both goal items pass |
| cells (synthesis) | engine 24,000 and top 13,000 planned | engine 18,613, top 16,206 |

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

Each earlier release is rebuilt from its commit, for example release 1.3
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
It took about 6 minutes on 15 cores at 81dbfa4, with mutants at both levels.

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
levels) and the comparison with release 1.1 fail while their misses stand
(`step_cost_wide`, `step_cost_lowcomplexity` and `step_cost_release` in
`signoff/pending`), so `make signoff` ends with those failures; run it as
`make -k signoff` to let every other target finish. A whole run took 2 hours 21 minutes on 15 cores
(run r14, `make -k -j2`, four levels).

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
