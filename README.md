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

Neither level is signed off. One `make signoff` from a fresh clone at commit
b3aa6e8, with an empty `build/` (run r2 of 2026-12-21, recorded in
[runs/signoff_clean.rst](runs/signoff_clean.rst)), rebuilt both levels from
the sources to GDS and gave:

- engine: **SIGNOFF OPEN**. Every layout, timing, power and logic check
  passes. The `review` bench run fails, because four repeat jobs take more
  engine cycles than the requirement's step-cost rule allows (case T4 of the
  design review), and the same run fails at gate level. While a run fails,
  sign-off measures neither coverage nor mutants.
- cluster: **SIGNOFF OPEN**, with the same open items and the lvs wells
  item, where the command counts the engines' n-wells as untapped from the
  level above (a 'tool:' row; the engine's own wells check and
  `scripts/gds_match.py` stand in).

Every open item is a row of `signoff/pending` with its reason. The RTL was
frozen at commit 2047caa; the changes since then (the streamed extension
path, the kept reset bypass cells, the shared ring read handshake, the
job-cycle register and the launch past a held word) each name their reason
in their commit.

Since run r2 the engine launches while the windows of a held word and of
the stream fit in the free slots
([runs/engine/step_cost_hold.rst](runs/engine/step_cost_hold.rst)). Every
bench run then passes at both levels, and the four repeat jobs take 1,020,
2,805, 553 and 2,194 cycles against bounds of 1,020, 2,807, 553 and 2,196.
The pending rows of the `review` run, coverage and mutants no longer match
a failure, and the engine's gate-level runs pass as well. The cluster's
gate-level runs and a whole sign-off have not been repeated, and the figures
below are still those of run r2.

| target | specification | measured (run r2, b3aa6e8) |
|---|---|---|
| throughput, sustained workload | at least 14.0 diagonals per cycle | 14.39 (bench `test=workload`; 14.92 with the former group route) |
| step cost | 32 cycles a step plus one cycle per extra window, with the plan's derived fixed terms | R5 273 engine cycles (bound 273, was 430), identical 4,096-base pair 202 (bound 202, was 364), both counted at the engine; **not met** on four repeat jobs of the `review` set: 561 against 553, 1,042 against 1,020, 2,825 against 2,807, 2,200 against 2,196 (open) |
| testbench | every run passes | 15 of 16 bench items at the engine, 16 of 17 at the cluster; `review` fails (open); gate level: 22 of 24 at each level, `review` again (open) |
| coverage and mutants | 90% of lines and branches, 85% of mutants (26 of 30 at the engine) | **not measured**, since sign-off runs them only when every run passes (open); last measured at b6430b9, before the `review` run: lines 100% at both levels, mutants 30/30 at the cluster and 25/30 at the engine, below its bar |
| engine setup, SS, func / shift | no negative slack | +32.9 ps / +470.2 ps |
| engine hold, SS and FF, func / shift | no negative slack | SS +24.5 ps, FF +11.3 ps / SS +24.5 ps, FF +11.3 ps |
| cluster setup, SS, func / shift | no negative slack | +71.9 ps / +512.8 ps (engines by their Liberty views) |
| cluster hold, SS and FF, func / shift | no negative slack | SS +29.8 ps, FF +6.7 ps / SS +28.0 ps, FF +1.7 ps |
| flat timing, four engines' netlists and parasitics | no negative slack | **misses hold at FF** (open): func SS +22.6 / +18.6 ps, func FF +339.6 / -2.9 ps, shift SS +464.8 / +21.7 ps, shift FF +682.9 / -0.6 ps (setup / hold, `scripts/flat_timing.tcl`); both misses are `ring_in_data[2]` to `u_ring_top.u_node.req_address[2]` |
| engine static IR drop | 0.75% (share of 3%) | 0.41% VDD, 0.52% VSS (estimate) |
| cluster static IR drop | 2.25% (share of 3%); VDDA 2% | 2.14% VDD, 1.64% VSS; VDDA 0.11% (estimate) |
| DRC, LVS | clean | engine clean; cluster DRC clean, LVS all items but wells (tool row, open) |
| SLVT share | at most 32% | 5.42% (routed cluster with four engines, `scripts/slvt_share.py`) |
| PLL keep-out | no cell, no signal shape | 0 cells, 0 signal shapes (`scripts/keepout.py`) |
| scan shift through every chain | every chain flushes | engine 8 chains, 4,256 flops; cluster 40 chains, 23,432 flops, longest 1,082; every bit right (`scripts/scan_shift.py`); four-state reset check: no unknown output in 3,072 samples (`tools/fourstate.sh`) |
| outlines | engine at most 10,610 um2, cluster at most 105,852 um2 (fixed at RTL freeze) | engine 90.126 x 117.72 um (10,610 um2, 60.1% utilization of the free core), cluster 445.504 x 237.6 um (105,852 um2) |
| cells (synthesis) | engine 24,000 and top 13,000 planned | engine 17,714, top 16,046 |
| power, workload at TT | none given | engine 51.5 mW, cluster 262.8 mW (memories at 2 mW and 6 mW each; estimate) |
| hand-off views | `make views` with its checks | both folders written from the r2 databases; pins, outline, obstructions, GDS and plain SDC checks pass, and the Liberty views at SS, TT and FF lie within 0.8 ps of flat timing on the checked ports |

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
It took 4.5 minutes on 15 cores at b7a9603, where mutants do not run while
the `review` run fails, and about 11 minutes when they do.

`make signoff` rebuilds both levels from the sources to GDS, runs the sign-off
command on each and then our own checks (`scripts/`: SLVT share, PLL
keep-out, scan flush, four-state reset check, flat timing, VDDA drop, the
engine's GDS inside the cluster's, and the engine port trace of the three
clock-gate enable mutants that the sign-off's proof leaves open). It ends with `make views`, which writes the hand-off views of both levels from
the final databases and checks them, as the Integration notes describe.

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
| `make final-engine`, `make final-cluster` | clock tree, routing, GDS, and the engine's views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make views` | hand-off folders of both levels in `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode), each view checked against its database |
| `make signoff` | every level to GDS, the sign-off command, our own checks and the hand-off views |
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

Release 1.0 is the commit that carries these notes, tagged `v1.0` where the
repository keeps tags. Its design, flow and constraints are those of commit
b3aa6e8, which the clean sign-off run r2 built and judged; the commits after
it add only that run's records and documents.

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
