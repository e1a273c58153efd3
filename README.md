# Dungun-WFA

Dungun-WFA is the gap-affine wavefront alignment cluster of a long-read
sequencer's analysis chip, built in ASAP7 for a 1.1 GHz core clock. It takes
jobs of a query and a target of up to 4,096 bases each and returns the score
and an edit transcript. Four alignment engines (`wfa_engine`) are hardened once
and placed four times. The top (`dungun_cluster`) holds the job dispatcher,
the backtrace store, the transcript walker, the result path, the register ring
node, clock and reset control and the analog team's PLL.

![Routed cluster](doc/images/cluster_routed.png)

## Status

Neither level is signed off. Each item that keeps a level from SIGNOFF PASS
is a sign-off tool row or follows from one. One `make signoff` from a fresh
clone at commit f8d90aa, with an empty `build/` (run r6 of 2026-12-21, recorded in
[runs/signoff_clean.rst](runs/signoff_clean.rst)), rebuilt both levels from
the sources to GDS and gave:

- engine: **SIGNOFF OPEN**, 27 checks passed, open: mutants. Every bench,
  gate-level, coverage, layout, timing and power check passes. The mutant
  draw catches 25 of 30 against a bar of 26. Three survivors hold a
  clock-gate enable at 1. The command's help says its proof replaces such
  power-saving enables, and here it does not (a 'tool:' row).
  `scripts/gate_enable_mutants.py` stands in and finds that none of the
  three moves a port of any engine in any bench run. The other two
  survivors have no test.
- cluster: **SIGNOFF OPEN**, 27 checks passed, open: lvs and levels. The lvs
  wells item counts the engines' n-wells as untapped from the level above (a
  'tool:' row; the engine's own wells check and `scripts/gds_match.py` stand
  in), and levels follows the engine's OPEN verdict.

Every open item is a row of `signoff/pending` with its reason, or follows
from one. The RTL was frozen at commit 2047caa; the changes since then (the streamed extension
path, the kept reset bypass cells, the shared ring read handshake, the
job-cycle register and the launch past a held word) each name their reason
in their commit.

The step-cost bound holds for every job of every vector set, and the bench
checks it in every run. It is not met by every job that the engine can take:
`model/repeat_bound.py` finds 29 of 900 random repeat jobs over it, by one
to five cycles after the last launch. This check fails, no sign-off item
measures it, and it stays open (the plan, Step-cost bound).

| target | specification | measured (run r6, f8d90aa) |
|---|---|---|
| throughput, sustained workload | at least 14.0 diagonals per cycle | 14.39 (bench `test=workload`, goal item passes) |
| step cost | 32 cycles a step plus one cycle per extra window, with the plan's derived fixed terms | met by every job of every vector set, counted at the engine: R5 273 cycles (bound 273), identical 4,096-base pair 202 (202), the review set's repeat jobs 1,020, 2,805, 553 and 2,194 (bounds 1,020, 2,807, 553, 2,196); **not met** by 29 of 900 random repeat jobs in the model (`python3 -m model.repeat_bound`, seeds 7, 8 and 9, run at b0a57bc, which has r6's rule; open) |
| testbench | every run passes | engine 16 of 16 bench items, cluster 17 of 17; gate level 24 of 24 at each level |
| coverage | 90% of lines and of branches | engine 100% / 99.58%, cluster 100% / 99.40% |
| mutants | 85% of 30 drawn, 70% of 20 in control logic | cluster 30 of 30 and 17 of 20; engine **25 of 30** (open, tool row) and 18 of 20 |
| engine setup, SS, func / shift | no negative slack | +18.3 ps / +466.7 ps |
| engine hold, SS and FF, func / shift | no negative slack | SS +31.5 ps, FF +10.2 ps / SS +31.5 ps, FF +10.2 ps |
| cluster setup, SS, func / shift | no negative slack | +62.0 ps / +500.7 ps (engines by their Liberty views) |
| cluster hold, SS and FF, func / shift | no negative slack | SS +29.2 ps, FF +9.0 ps / SS +29.2 ps, FF +7.9 ps |
| flat timing, four engines' netlists and parasitics | no negative slack | func SS +22.4 / +30.6 ps, func FF +350.6 / +9.7 ps, shift SS +461.8 / +34.0 ps, shift FF +680.0 / +10.0 ps (setup / hold, `scripts/flat_timing.tcl`) |
| engine static IR drop | 0.75% (share of 3%) | 0.49% VDD, 0.47% VSS (estimate) |
| cluster static IR drop | 2.25% (share of 3%); VDDA 2% | 2.14% VDD, 1.64% VSS; VDDA 0.11% (estimate) |
| DRC, LVS | clean | engine clean; cluster DRC clean, LVS all items but wells (tool row, open) |
| SLVT share | at most 32% | 3.88% (routed cluster with four engines, `scripts/slvt_share.py`) |
| PLL keep-out | no cell, no signal shape | 0 cells, 0 signal shapes (`scripts/keepout.py`) |
| scan shift through every chain | every chain flushes | engine 8 chains, 4,256 flops; cluster 40 chains, 23,432 flops, longest 1,082; every bit right (`scripts/scan_shift.py`); four-state reset check: no unknown output in 3,072 samples (`tools/fourstate.sh`) |
| outlines | engine at most 10,610 um2, cluster at most 105,852 um2 (fixed at RTL freeze) | engine 90.126 x 117.72 um (10,610 um2, 60.6% of the free core at synthesis, 71.9% placed), cluster 445.504 x 237.6 um (105,852 um2); both goal items pass |
| cells (synthesis) | engine 24,000 and top 13,000 planned | engine 17,827, top 16,046 |
| power, workload at TT | none given | engine 51.5 mW, cluster 262.9 mW (memories at 2 mW and 6 mW each; estimate) |
| hand-off views | `make views` with its checks | both folders written from the r6 databases; pins, outline, obstructions, GDS and plain SDC checks pass, and the Liberty views at SS, TT and FF lie within 2.4 ps of flat timing on the checked ports |

Figures that rest on the kit memories' typical-only views (register files and
backtrace SRAMs) are estimates, and so are those that rest on the PLL's
assumed figures (see [doc/integration.rst](doc/integration.rst)). Power and
IR drop take every memory at the specification's 2 mW (register file) and
6 mW (256x256 SRAM): the kit views' placeholder clock energies are removed in
run-time copies (`make memory-views`), because sign-off adds the specified
power to them.

## Building and testing

The test command is `make ci`; `.ci/run` calls it on a clean clone. It runs
the model's tests, the documents' build, the testbench with coverage and
mutants at both levels, the engine's flow through placement with its rule
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies, floorplan and scan rules), the equivalence of
the placed engine netlist with its RTL, and the early sign-off of both levels.
It took 9.3 minutes on 15 cores at 0e64699, with mutants at both levels.

`make signoff` rebuilds both levels from the sources to GDS, runs the sign-off
command on each and then our own checks (`scripts/`: SLVT share, PLL
keep-out, scan flush, four-state reset check, flat timing, VDDA drop, the
engine's GDS inside the cluster's, the engine port trace of the three
clock-gate enable mutants that the sign-off's proof leaves open, and the table
of each level's cells, area and power by class in `build/cell_table/`). It ends
with `make views`, which writes the hand-off views of both levels from the
final databases and checks them, as the Integration notes describe. A whole
run took about two hours on 15 cores (run r6).

The project needs the installed sign-off command `signoff` (only its verdict
SIGNOFF PASS is a sign-off), OpenROAD and OpenSTA, Verilator, KLayout,
Python 3 with pytest and docutils, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The synthesis, layout, simulation and
equivalence tools that the team uses, their versions and the step each one
runs are in [tools/README.rst](tools/README.rst).

| target | what it builds |
|---|---|
| `make synth-engine`, `make synth-cluster` | netlists and cell counts in `build/engine/synth`, `build/cluster/synth` |
| `make place-engine`, `make place-cluster` | floorplan, power grid, scan swap and stitch, placement |
| `make final-engine`, `make final-cluster` | clock tree, routing, the cluster's hold ECO on the routed layout, GDS, and the engine's views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make views` | hand-off folders of both levels in `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode), each view checked against its database |
| `make signoff` | every level to GDS, the sign-off command, our own checks and the hand-off views |
| `make cell-table-engine`, `make cell-table-cluster` | cells and area by class and power at TT by group of a routed level, from its last sign-off run, in `build/cell_table/` |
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

## Release 1.0

Release 1.0 is commit d8e0a30, tagged `v1.0` where the repository keeps
tags. Its design, flow and constraints are those of commit b3aa6e8, which the
clean sign-off run r2 built and judged. This section describes the release as
it stood. Since then the engine launches past a held word, the cluster flow
has its hold ECO and the chain 38 clock delay, the bench has the band-edge
`long_match` jobs, and the own checks have the gate enable port trace; the
Status above gives the state of run r6. `signoff run --release` was not run
on r6; its bars count every listed row as a failure.

It contains the RTL of the engine and the cluster, the testbench, model and
vectors, the constraints of both modes, the flow from RTL to GDS, the
sign-off configurations with the locked limits, our own checks, the PLL's
views, the hand-off views target (`make views`) and the documents in `doc/`.
The layouts themselves are rebuilt by `make signoff`, since `build/` is
never committed.

| level | `make signoff` (r2) | `signoff run --release` |
|---|---|---|
| engine | SIGNOFF OPEN | SIGNOFF FAIL: bench, coverage, mutants, gatesim |
| cluster | SIGNOFF OPEN | SIGNOFF FAIL: bench, coverage, mutants, gatesim, lvs, levels |

The release bars count every listed row as a failure, so the rows below
stop the release at both levels.

Open items:

- Step cost: four repeat jobs of the `review` set take 561, 1,042, 2,825 and
  2,200 engine cycles against bounds of 553, 1,020, 2,807 and 2,196. With
  one streaming word and one in the hold, a third neighbour that extends at
  the same time goes round the delay line. The `review` run fails in the
  bench and at gate level at both levels.
- Coverage and mutants are not measured while that run fails. Last measured
  at b6430b9: 100% of lines at both levels, mutants 30/30 at the cluster and
  25/30 at the engine (bar 26/30); the added survivor is a stream address bit
  that no sequence of 4,096 bases or fewer reaches.
- Cluster lvs wells: the command counts the 1,360 n-wells of the four engines
  as untapped from the level above (a 'tool:' row). The engine's own wells
  check passes, and `scripts/gds_match.py` shows that the engine inside the
  cluster's GDS is that same layout.
- Cluster levels: follows from the engine's run being OPEN.
- Flat timing of the cluster with the four engines' netlists and parasitics
  misses hold at FF by 2.9 ps in func and 0.6 ps in shift, on one path from
  `ring_in_data[2]` to `u_ring_top.u_node.req_address[2]`, whose input budget
  is referenced to the ring clock inside `u_engine2`. The cluster's own
  sign-off, which times the engines by their Liberty views, passes it. The
  fix, a hold buffer placed by a scripted ECO on the routed cluster, was not
  made in this release.

Estimates: power, IR drop and every path through the register files and the
backtrace SRAMs rest on the kit's typical-only memory views, and the PLL's
timing, supply and keep-out figures rest on the assumptions listed in
[doc/integration.rst](doc/integration.rst) for the analog team to confirm.
Cluster hold in shift at FF is +1.7 ps in sign-off, the thinnest margin that
passes.
