# Dungun-WFA

Dungun-WFA is the gap-affine wavefront alignment cluster of a long-read
sequencer's analysis chip, built in ASAP7 for a 1.1 GHz core clock. It takes
jobs of a query and a target of up to 4,096 bases each and returns the score
and an edit transcript. Four alignment engines (`wfa_engine`) are hardened once
and placed four times. The top (`dungun_cluster`) holds the job dispatcher,
the backtrace store, the transcript walker, the result path, the register ring
node, clock and reset control and the analog team's PLL.

![Routed cluster](doc/images/cluster_routed.png)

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

## Release 1.1

Release 1.1 is commit 6e51d75. The repository keeps no tags, so this
section names the commit. Its design, flow and constraints are those of
commit 40d2776, which run r7 built and judged: one `make -k signoff
SIGNOFF_FLAGS=--record` from a fresh clone with an empty `build/`, at the
pinned thread counts ([runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst)).
The commits after it change documents, pictures, run records and the cell
table's naming of two instance prefixes only. After the release, commit
182532a moves the box-area helpers that the floorplan check and the cell
table both used into one module (`flow/geometry.py`), and 4b9f85c builds the
chain-end reader of the cluster flow on the scan scripts' own chains reader.
Both checks give the same figures on r7's databases, and the flow rebuilt
with 4b9f85c gives placed and routed DEFs byte-identical to r7's at both
levels. Release 1.1 keeps the RTL, constraints' intent, outlines and margins
of release 1.0, and recovers area and power in the layout flow at both levels
([runs/recovery_release_1_1.rst](runs/recovery_release_1_1.rst)).

Neither level is signed off. Verdicts as printed:

| level | `make signoff` (r7) | `signoff run --release` (r7 databases) |
|---|---|---|
| engine | SIGNOFF OPEN, 27 passed; open: mutants | SIGNOFF FAIL, 28 passed; failed: mutants |
| cluster | SIGNOFF OPEN, 27 passed; open: lvs, levels | SIGNOFF FAIL, 28 passed; failed: lvs, levels |

Every sign-off check at both levels passes except mutants at the engine and
lvs and levels at the cluster, each a row of `signoff/pending` or following
from one. The release bars count every
listed row as a failure, so `--release` fails at both levels. `make signoff`
itself ends with one failed own check, the random repeat jobs against the
step-cost bound (`step_cost_random`), and every other own check passes.

### Recovery against r6

Figures from `scripts/cell_table.py` on the routed databases of r6 (commit
f8d90aa, the last clean run of release 1.0's design) and of r7, and from the
sign-off runs of each.

| figure | engine r6 | engine r7 | top r6 | top r7 | target |
|---|---|---|---|---|---|
| hold-fix cells | 1,259 | 380 | 7,547 | 2,381 | at most half of r6 (629, 3,773) |
| of them on scan links | 472 | 21 | 2,839 | 725 | |
| of them on macro pins, ports, functional paths | 45, 525, 217 | 80, 253, 26 | 3,137, 735, 836 | 946, 312, 398 | |
| slew and load repair buffers | 122 | 432 | 8,199 | 498 | |
| setup repair cells | 1,788 | 680 | 1,597 | 1,820 | |
| slew and setup repair at the top | | | 9,796 | 2,318 | at most half of r6 (4,898) |
| tie cells (on register file pins) | 1,182 (1,168) | 35 (20) | 19 | 18 | one per write-mask bus and what other pins need |
| standard cells, area | 22,232, 3,294 um2 | 19,557, 3,130 um2 | 34,349, 4,985 um2 | 21,730, 3,861 um2 | |
| placed utilization (floorplan rule) | 71.9% | 68.9% | | | below 71.9% |
| power at TT on the workload | 51.53 mW | 51.35 mW | 262.85 mW | 261.99 mW | lower than r6 |
| static IR drop, VDD | 0.49% | 0.43% | 2.14% (2.1423) | 2.14% (2.1351) | top not above r6 |

The top's figures count its own cells; its power includes the four engines.
The causes, fixes and trials are in
[runs/recovery_release_1_1.rst](runs/recovery_release_1_1.rst).

### Targets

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

### Open items

- Engine mutants (`engine:mutants:all`, a 'tool:' row): 25 of 30 caught
  against the bar of 26. Three survivors hold a clock-gate enable at 1, which
  the command's help says its proof replaces as a power-saving enable, and
  here it does not. `scripts/gate_enable_mutants.py` stands in: with each of the three edits, no port of any engine moves in any of the 12 cluster bench runs (48 runs, 681,213 trace lines in r7). The
  other two survivors (bit 12 of the tail stream's target, set only within
  64 bases of a 4,096-base end, and the ring acknowledge synchronizer
  inverted) have no test.
- Cluster lvs wells (`cluster:lvs:wells`, a 'tool:' row): the command counts
  the 1,360 n-wells of the four engines as untapped from the level above.
  The engine's own wells check passes, and `scripts/gds_match.py` shows that
  the engine inside the cluster's GDS is that same layout (36 layers equal in r7).
- Cluster levels: follows from the engine's run being OPEN.
- Step cost on random repeat jobs (`step_cost_random`, the project's own
  row): 29 of 900 random repeat jobs in the reference model take 1 to 5
  cycles more than the bound, all after the last launch of a step. Every job
  of every vector set meets it. `make check-step-cost-random` fails while
  this stands (the plan, Step-cost bound).
- Margins that fell from r6 while passing: engine setup at SS +18.3 to
  +16.1 ps, engine hold at FF +10.2 to +9.7 ps, cluster func setup at SS
  +62.0 to +56.8 ps, cluster shift hold at FF +7.9 to +4.8 ps.

Figures that rest on the kit memories' typical-only views (register files and
backtrace SRAMs) are estimates, and so are those that rest on the PLL's
assumed figures (see [doc/integration.rst](doc/integration.rst)). Power and
IR drop take every memory at the specification's 2 mW (register file) and
6 mW (256x256 SRAM): the kit views' placeholder clock energies are removed in
run-time copies (`make memory-views`), because sign-off adds the specified
power to them.

## Earlier releases

| release | commit | run | engine | cluster |
|---|---|---|---|---|
| 1.0 | d8e0a30 (design of b3aa6e8) | r2 | SIGNOFF OPEN; `--release` FAIL | SIGNOFF OPEN; `--release` FAIL |
| 1.1 | 6e51d75 (design of 40d2776) | r7 | SIGNOFF OPEN; `--release` FAIL | SIGNOFF OPEN; `--release` FAIL |

Release 1.1 is measured against run r6 (f8d90aa), the last clean run of
release 1.0's design with its later fixes, which gave SIGNOFF OPEN at both
levels on tool rows alone ([runs/signoff_clean.rst](runs/signoff_clean.rst)).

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
step-cost bound, and the table of each level's cells, area and power by
class in `build/cell_table/`). Each own check is a make target of its own and
runs under `make -k`, so one failure leaves the others running. The random
repeat-job check fails while its miss stands (`step_cost_random` in
`signoff/pending`), so `make signoff` ends with that failure; run it as
`make -k signoff` to let every other target finish. A whole run took
1 hour 42 minutes on 15 cores (run r7).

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
| `make release-engine`, `make final-engine-eco` | release 1.1's engine built from its own commit in `build/release_1_1`, then the functional ECO of the patches in `eco/` on that database, in `build/engine_eco` (run record Engine ECO flow) |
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
