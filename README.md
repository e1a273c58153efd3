# Dungun-WFA

Dungun-WFA is the gap-affine wavefront alignment cluster of a long-read
sequencer's analysis chip, built in ASAP7 for a 1.1 GHz core clock. It takes
jobs of a query and a target of up to 4,096 bases each and returns the score
and an edit transcript. Four alignment engines (`wfa_engine`) are hardened once
and placed four times. The top (`dungun_cluster`) holds the job dispatcher,
the backtrace store, the transcript walker, the result path, the register ring
node, clock and reset control and the analog team's PLL.

![Routed cluster, trial run r10](doc/images/cluster_routed.png)

## Release 1.2

Release 1.2 adds the tail-stream change as a functional ECO on release 1.1's
routed engine (patches in `eco/`, applied by make to a copy in `build/`), and
the fixes of release 1.1's review at the engine and cluster levels. It was
judged by run r8 from a fresh clone of 5e3038c, with the `cluster_eco`
configuration mended in 208e6b4 and its four affected checks run again
([runs/signoff_release_1_2.rst](runs/signoff_release_1_2.rst)). No level is
signed off. Verdicts of `signoff run --release` as printed:

| level | verdict |
|---|---|
| engine | SIGNOFF FAIL, 28 passed; failed: mutants |
| cluster | SIGNOFF FAIL, 28 passed; failed: lvs, levels |
| engine_eco | SIGNOFF FAIL, 29 passed; failed: mutants |
| cluster_eco | SIGNOFF FAIL, 29 passed; failed: lvs, levels |

Every failure is a row of `signoff/pending` or follows from one (mutant and
wells tool rows). `make signoff` gave OPEN at engine, engine_eco and cluster.

ECO targets, r7 against r8:

| target | r7 | r8 |
|---|---|---|
| random repeat jobs over the step-cost bound, of 900 | 29 | 2, by 3 cycles (open, `step_cost_random_eco`) |
| `diagonals_per_cycle` at least 14.0; R5; identical pair | 14.39; 273; 202 | 14.39; 273; 202 |
| engine cells added, removed, resized, moved; nets rerouted | | 1,010, 536, 0, 0; 3,329 |
| top layout unchanged | | netlist, ports, clock tree: 0 changes; DEF equal to r7's |
| engine placed utilization under 72% | 71.9% (final DEF) | **73.0%** (open, `floorplan_engine_eco`) |
| equiv and rtl at both ECO levels | | pass |
| engine setup SS / hold FF | +16.1 / +9.7 ps | +13.6 / +9.7 ps |
| flat timing func SS setup / FF hold | +29.1 / +10.6 ps | +11.0 / +10.6 ps |
| scan flush, four-state check, other own checks | pass | pass |
| mutants engine / top; line coverage | 25/30 / 30/30; 100% | 25/30 / 30/30; 100% |

Open items: engine mutants (tool row, 25 of 30), top lvs wells (tool row),
levels, `step_cost_random` (29 of 900 on release 1.1's design),
`step_cost_random_eco` (2 of 900), the ECO engine's placed utilization
(0.730 over 0.72). Figures on the memories' typical-only views and the PLL's
assumed figures are estimates.

### Targets of the full flow

Release 1.2's engine and cluster levels were rebuilt from release 1.1's
design with the review fixes in run r8, whose figures are in its record. The
table below is run r7's (commit 40d2776, release 1.1), the last release
whose README table measured every target of the full flow. The trial runs r9
and r10 of the sources since then are in
[runs/trial_rollin_r9.rst](runs/trial_rollin_r9.rst) and
[runs/trial_sets_r10.rst](runs/trial_sets_r10.rst).


| target | specification | measured (run r7, 40d2776) |
|---|---|---|
| throughput, sustained workload | at least 14.0 diagonals per cycle | 14.39 (bench `test=workload`, goal item passes) |
| step cost | 32 cycles a step plus one cycle per extra window, with the plan's derived fixed terms | met by every job of every vector set, counted at the engine in every bench run (R5 273 cycles, bound 273; identical 4,096-base pair 202, bound 202); **not met** by 29 of 900 random repeat jobs in the model, by 1 to 5 cycles (`make check-step-cost-random`, open) |
| testbench | every run passes | engine 16 of 16 bench items, cluster 17 of 17; gate level 24 of 24 at each level |
| coverage | 90% of lines and of branches | engine 100% / 99.58%, cluster 100% / 99.40% |
| mutants | 85% of 30 drawn, 70% of 20 in control logic | cluster 30 of 30 and 17 of 20; engine **25 of 30** (open, tool row) and 18 of 20 |
| engine setup, SS, func / shift | no negative slack | +16.1 ps / +484.4 ps |
| engine hold, SS and FF, func / shift | no negative slack | SS +28.2 ps, FF +9.7 ps / SS +28.2 ps, FF +9.7 ps |
| cluster setup, SS, func / shift | no negative slack | +56.8 ps / +506.3 ps (engines by their Liberty views) |
| cluster hold, SS and FF, func / shift | no negative slack | SS +33.8 ps, FF +12.8 ps / SS +33.8 ps, FF +4.8 ps |
| flat timing, four engines' netlists and parasitics | no negative slack | func SS +29.1 / +28.9 ps, func FF +350.9 / +10.6 ps, shift SS +479.6 / +28.9 ps, shift FF +686.5 / +10.6 ps (setup / hold, `scripts/flat_timing.tcl`) |
| engine static IR drop | 0.75% (share of 3%) | 0.43% VDD, 0.48% VSS (estimate) |
| cluster static IR drop | 2.25% (share of 3%); VDDA 2% | 2.14% VDD, 1.63% VSS; VDDA 0.11% (estimate) |
| DRC, LVS | clean | engine clean; cluster DRC clean, LVS all items but wells (tool row, open) |
| SLVT share | at most 32% | 5.73% (5,732 of 99,958 standard cells of the routed cluster with four engines, `scripts/slvt_share.py`) |
| PLL keep-out | no cell, no signal shape | 0 cells, 0 signal shapes (`scripts/keepout.py`) |
| scan shift through every chain | every chain flushes | engine 8 chains, 4,256 flops; cluster 40 chains, 23,432 flops, longest 1,082; every bit right (`scripts/scan_shift.py`, chains in their order on the clock tree); four-state reset check: no unknown output in 3,072 samples (`tools/fourstate.sh`) |
| outlines | engine at most 10,610 um2, cluster at most 105,852 um2 (fixed at RTL freeze) | engine 90.126 x 117.72 um (10,610 um2, 60.6% of the free core at synthesis, 68.9% placed), cluster 445.504 x 237.6 um (105,852 um2); both goal items pass |
| cells (synthesis) | engine 24,000 and top 13,000 planned | engine 17,827, top 16,046 |
| power, workload at TT | none given | engine 51.35 mW, cluster 261.99 mW (memories at 2 mW and 6 mW each; estimate) |
| hand-off views | `make views` with its checks | both folders written from the r7 databases; 270 engine and 446 cluster signal pins agree across the views, outline, obstructions, GDS and plain SDC checks pass, and the Liberty views at SS, TT and FF lie within 1.2 ps of flat timing on the checked ports |

### Sources since release 1.2

The sources after release 1.2 carry its tail-stream change in `rtl/`,
`model/` and `tests/cases/` instead of as patches, and the ECO levels
(`engine_eco`, `cluster_eco`) have left `make signoff` and `make ci`; their
ECO stage stays in `flow/` for the next functional ECO, and `eco/` holds no
patch. The engine now has a second stream register set for tail starts
(the plan, Extension windows), which the model, the bench at both levels
and the engine's layout flow take, and the bench has two mid-stream reset
runs in a build of its own (`make sim-probed`). No release has been built
from these sources. Release 1.2 is rebuilt from its commit with
`git checkout 208e6b4 && make -k signoff`.

## Earlier releases

| release | commit | run and record | engine | cluster |
|---|---|---|---|---|
| 1.0 | d8e0a30 (design of b3aa6e8) | r2 | SIGNOFF OPEN; `--release` FAIL | SIGNOFF OPEN; `--release` FAIL |
| 1.1 | 6e51d75 (design of 40d2776) | r7, [runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst) | SIGNOFF OPEN (mutants); `--release` FAIL | SIGNOFF OPEN (lvs, levels); `--release` FAIL |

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

`make signoff` rebuilds both levels from the sources to GDS, runs the sign-off
command on each, writes and checks the hand-off views of both levels (as the
Integration notes describe), and then runs our own checks (`scripts/` and
`make own-checks`: SLVT share, PLL keep-out, scan flush, four-state reset
check, flat timing, VDDA drop, the engine's GDS inside the cluster's, the
engine port trace of the three clock-gate enable mutants that the sign-off's
proof leaves open, the floorplan rules, the random repeat jobs against the
step-cost bound (seeds 7 to 9, and the wider draw of seeds 10 to 33), the
same jobs against release 1.1's cycles, and the table of each level's cells,
area and power by class in `build/cell_table/`). Each own check is a make
target of its own and runs under `make -k`, so one failure leaves the others
running. The wide draw and the comparison with release 1.1 fail while their
misses stand (`step_cost_wide` and `step_cost_release` in `signoff/pending`),
so `make signoff` ends with those failures; run it as `make -k signoff` to
let every other target finish. A whole run took 1 hour 42 minutes on 15
cores (run r7).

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
| `make final-engine`, `make final-cluster` | clock tree, scan order on the tree, routing, the cluster's hold ECO on the routed layout, GDS, and the engine's views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make release-engine`, `make final-engine-eco` | the functional ECO stage: release 1.1's engine built from its own commit in `build/release_1_1`, then the changed cones of the sources (with any patches in `eco/`) copied into that database, in `build/engine_eco` (run record Engine ECO flow); not part of `make signoff` |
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
| `flow/` | the layout stages in Tcl and the floorplan, pin and scan scripts in Python |
| `views/pll/` | the PLL's abstract and timing views |
| `signoff/`, `designs/` | sign-off configurations, the locked limits, design descriptions and open items |
| `scripts/` | the project's own checks |
| `doc/` | the specification (`plan.rst`), interfaces, design review and integration notes |
| `runs/` | the table of runs (`runs/README.rst`), a record of each run that decided something, sign-off excerpts |
| `tools/` | all that names the team's own tools |
