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

The engine's layout was signed off at commit c330f94 (SIGNOFF PASS). Its
extension path has since been changed to stream its windows, because the
former engine missed the requirement's step-cost rule. The changed engine
is taken through placement, but its layout is not signed off again. Four
repeat jobs of the `review` set still exceed the step-cost bound, so that
bench run fails at both levels and stands in `signoff/pending` (see
[runs/engine/stream_review.rst](runs/engine/stream_review.rst)). While it
fails, sign-off measures neither coverage nor mutants. The engine no longer
fits the engine outline fixed at RTL freeze (see
[runs/engine/step_cost_stream.rst](runs/engine/step_cost_stream.rst)). The
cluster is routed to GDS with the four engines and the PLL in place, and its
whole run passes every check but one, so it is **not signed off**. That item
(lvs wells, where the command counts the engines' wells as untapped from the
level above) stands in `signoff/pending` with a reason that starts with
'tool:', and the engine's own wells check stands in for it. The RTL is frozen
at commit 2047caa; a later RTL change needs a reason from a report, a review or
a failing test, named in its commit.

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput, sustained workload | at least 14.0 diagonals per cycle | 14.39 (14.92 before the streamed extension) | bench `test=workload`, sign-off of the engine, b6430b9 |
| step cost | 32 cycles a step plus one per extra window, with the plan's fixed terms | 4 jobs of the `review` set over their bound (**not met**, pending); R5 273 cycles, identical 4,096-base pair 202, both counted at the engine | bench, every run, 85d6cd2 |
| testbench, coverage, mutants | all runs pass, 90% lines and branches, 85% of mutants | 11 of 12 runs (`review` fails its bound); coverage and mutants not measured while a run fails; last measured at b6430b9: lines 100%, mutants 30/30 (cluster), 25/30 (engine, **below the bar**, 25/30 again at 0a28644 without the `review` run) | sign-off of each level, 85d6cd2 |
| engine setup, SS, func | no negative slack | +11.5 ps | sign-off of the engine, c330f94 |
| engine hold, FF, func | no negative slack | +11.6 ps | sign-off of the engine, c330f94 |
| engine static IR drop | 0.75% (share of 3%) | 0.38% VDD, 0.40% VSS (estimate: typical-only memory views) | sign-off of the engine, c330f94 |
| engine utilization | 56% | 55.7% in a die widened to 92.988 x 117.72 um; 59.9% in the 90.126 x 117.72 um outline fixed at RTL freeze | `make place-engine`, b6430b9 |
| engine setup at placement, SS | no negative slack | +15.5 ps (flow estimate, ideal clocks) | `make place-engine`, b6430b9 |
| engine DRC and LVS | clean | clean | sign-off of the engine, c330f94 |
| cluster setup and hold, every mode and corner | no negative slack | pass; func +73 ps setup at SS, +8.7 ps hold at FF; shift +484 ps, +7.7 ps | sign-off of the cluster, a4a63ec |
| flat timing, four engines' netlists and parasitics | no negative slack | func SS +18.3 / +25.7 ps, func FF +249.4 / +4.0 ps, shift SS +476.6 / +25.7 ps, shift FF +704.9 / +4.0 ps (setup / hold) | `scripts/flat_timing.tcl`, 16bcc27 |
| cluster static IR drop | 2.25% (share of 3%), VDDA 2% | 2.12% VDD, 1.62% VSS, 0.11% VDDA (estimate: typical-only memory views) | sign-off of the cluster, a4a63ec |
| cluster DRC and LVS | clean | DRC clean; LVS all items but wells (tool row, see above) | sign-off of the cluster, a4a63ec |
| SLVT share | at most 32% | 0.23% (routed cluster with four engines) | `scripts/slvt_share.py`, 16bcc27 |
| PLL keep-out | no cell, no signal shape | none | `scripts/keepout.py`, 16bcc27 |
| scan shift through every chain | every chain | 40 chains, 22,228 flops, pass | `scripts/scan_shift.py`, a4a63ec |
| cells | engine 24,000, top 13,000 (plan) | engine 17,613, top 16,309 (synthesis) | `make synth-engine`, b6430b9; top 5fd39ea |

Figures that rest on the kit memories' typical-only views (register files and
backtrace SRAMs) are estimates. Power and IR drop take every memory at the
specification's 2 mW (register file) and 6 mW (256x256 SRAM): the kit views'
placeholder clock energies are removed in run-time copies
(`make memory-views`), because sign-off adds the specified power to them.

## Building and testing

The test command is `make ci`; `.ci/run` calls it on a clean clone. It runs
the model's tests, the documents' build, the testbench with coverage and
mutants at both levels, the engine's flow through placement with its rule
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies, floorplan and scan rules), the equivalence of
the placed engine netlist with its RTL, and the early sign-off of both levels.
It takes about 11 minutes on 15 cores.

`make signoff` rebuilds both levels from the sources to GDS, runs the sign-off
command on each and then our own checks (`scripts/`: SLVT share, PLL
keep-out, scan flush, four-state reset check, flat timing, VDDA drop). It
ends with `make views`, which writes the hand-off views of both levels from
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
