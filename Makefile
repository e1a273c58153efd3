SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

.PHONY: all synth-engine synth-cluster equiv-engine cells
all: synth-engine synth-cluster cells

include tools/tools.mk

# LIBRARIES
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_GROUPS := AO INVBUF OA SIMPLE SEQ

# Standard cells of one corner (SS, TT or FF), LVT ahead of SLVT
cell_libs = $(strip $(foreach vt,LVT SLVT,$(foreach group,$(CELL_GROUPS),\
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))))
engine_macro_libs = $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
cluster_macro_libs = $(LIB_DIR)/fakeram7_256x256.lib views/pll/pll_$(1).lib

SYNTH_CORNER := SS
SYNTH_LIBS := $(call cell_libs,$(SYNTH_CORNER))

# SOURCES
ENGINE_LIST := rtl/engine.f
CLUSTER_LIST := rtl/cluster.f
RTL_SOURCES := $(wildcard rtl/*/*.sv)

# SYNTHESIS
ENGINE_SYNTH := build/engine/synth
CLUSTER_SYNTH := build/cluster/synth
ENGINE_NETLIST := $(ENGINE_SYNTH)/wfa_engine.v
CLUSTER_NETLIST := $(CLUSTER_SYNTH)/dungun_cluster.v

synth-engine: $(ENGINE_NETLIST)
synth-cluster: $(CLUSTER_NETLIST)

$(ENGINE_NETLIST): $(ENGINE_LIST) $(RTL_SOURCES) constraints/engine_func.sdc constraints/engine_crossings.sdc $(SYNTH_SCRIPT)
	$(call synthesize,wfa_engine,$(ENGINE_LIST),constraints/engine_func.sdc,$(SYNTH_LIBS),$(call engine_macro_libs),,$(ENGINE_SYNTH))

# The engine is a hardened block and the PLL a black box, so both stay instances here.
# The core clock net keeps its name for the clock definitions on the mux output.
$(CLUSTER_NETLIST): $(CLUSTER_LIST) $(ENGINE_LIST) $(RTL_SOURCES) constraints/cluster_func.sdc constraints/cluster_crossings.sdc constraints/engine_crossings.sdc $(SYNTH_SCRIPT)
	$(call synthesize,dungun_cluster,$(CLUSTER_LIST),constraints/cluster_func.sdc,$(SYNTH_LIBS),$(call cluster_macro_libs,$(SYNTH_CORNER)),wfa_engine,$(CLUSTER_SYNTH),core_clk)

# EQUIVALENCE
equiv-engine: build/engine/equiv/passed

build/engine/equiv/passed: $(ENGINE_NETLIST) $(EQUIV_TEMPLATE)
	$(call equivalence,wfa_engine,$(ENGINE_LIST),$(ENGINE_NETLIST),$(ENGINE_SYNTH)/stages,$(SYNTH_LIBS),$(call engine_macro_libs),core_clk ring_clk,build/engine/equiv)
	touch $@

# CELL COUNTS
# Logic cells per unit at each level, and the cluster as placed: the top plus four engines.
cells: $(ENGINE_SYNTH)/cells.tsv $(CLUSTER_SYNTH)/cells.tsv
	@for level in engine cluster; do \
	  echo "$$level"; column -t -s $$'\t' build/$$level/synth/cells.tsv; echo; \
	done
	@awk -F '\t' 'FNR == 1 { level++; next } \
	  { cells[level] += $$2; slvt[level] += $$3; macros[level] += $$5 } \
	  END { \
	    printf "engine   %6d cells  %5.1f%% SLVT  %d macros\n", cells[1], 100 * slvt[1] / cells[1], macros[1]; \
	    printf "top      %6d cells  %5.1f%% SLVT  %d macros\n", cells[2], 100 * slvt[2] / cells[2], macros[2]; \
	    placed = cells[2] + 4 * cells[1]; \
	    printf "placed   %6d cells  %5.1f%% SLVT  %d macros\n", placed, 100 * (slvt[2] + 4 * slvt[1]) / placed, macros[2] + 4 * macros[1] }' \
	  $(ENGINE_SYNTH)/cells.tsv $(CLUSTER_SYNTH)/cells.tsv | tee build/cells.txt

$(ENGINE_SYNTH)/cells.tsv: $(ENGINE_NETLIST)
$(CLUSTER_SYNTH)/cells.tsv: $(CLUSTER_NETLIST)

-include flow/engine.mk flow/cluster.mk flow/views.mk

# ECO SOURCES
# A functional ECO leaves rtl/, model/ and the locked tests/cases/ as released. Its
# changes stand as patches in eco/, which are applied here to a copy in build/.
# The copy's file lists name the copy's sources.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE := build/eco/src

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/applied: $(ECO_PATCHES) $(RTL_SOURCES) $(wildcard model/*.py model/tests/*.py tests/cases/* tb/*.sv tb/models/*)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl model tb $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	sed -i 's#^\(-f \)\?rtl/#\1$(ECO_SOURCE)/rtl/#' $(ECO_SOURCE)/rtl/engine.f $(ECO_SOURCE)/rtl/cluster.f
	printf '%s\n' $(ECO_PATCHES) > $@

-include flow/engine_eco.mk flow/cluster_eco.mk

# MEMORY VIEWS FOR POWER
# Run-time copies of the kit memories' Liberty without their placeholder energies, so
# that sign-off takes each memory at the specification's power.
MEMORY_VIEWS := $(foreach macro,fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x256,build/views/$(macro).lib)
.PHONY: memory-views
memory-views: $(MEMORY_VIEWS)
build/views/%.lib: $(LIB_DIR)/%.lib flow/scripts/memory_views.py
	python3 flow/scripts/memory_views.py $< $@

# PICTURES
# The layouts are drawn into build/ by the flow. A release copies them into the
# documents with this target and commits them.
.PHONY: pictures
pictures: $(ENGINE_PICTURES) $(CLUSTER_PICTURES) $(ENGINE_ECO_PICTURE)
	mkdir -p doc/images
	cp $^ doc/images/

# CONTINUOUS INTEGRATION
# The README's test command. It runs the model tests, the testbench and mutants
# at both levels, the engine's flow through placement with its netlist proved
# equal to the RTL, the early sign-off of every level and the floorplan rules.
.PHONY: ci ci-model ci-docs ci-bench ci-bench-engine ci-bench-cluster ci-bench-probed ci-bench-eco ci-layout ci-equiv ci-early
ci: ci-model ci-docs ci-bench ci-layout ci-equiv ci-early

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/tests

# The ECO's model tests, in the patched copy of the sources.
.PHONY: ci-model-eco
ci-model-eco: eco-source
	cd $(ECO_SOURCE) && python3 -m pytest -q -p no:cacheprovider model/tests

ci-docs:
	mkdir -p build/doc
	for page in doc/*.rst doc/images/*.rst; do \
	  python3 -m docutils --strict $$page build/doc/$$(basename $$page .rst).html; \
	done

SIGNOFF ?= signoff
SIGNOFF_JOBS := 6
CI_CHECKS ?= lock,design,bench,coverage,mutants

# The two levels run side by side, and the mid-stream reset runs in their own build.
ci-bench: ci-bench-engine ci-bench-cluster ci-bench-probed
ci-bench-probed: sim-probed
ci-bench-engine: $(MEMORY_VIEWS)
	$(SIGNOFF) run signoff/engine.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci-engine
ci-bench-cluster: $(MEMORY_VIEWS)
	$(SIGNOFF) run signoff/cluster.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci-cluster

# The ECO levels' sources and bench, on the patched copy
ECO_CI_CHECKS := lock,design,bench
ci-bench-eco: $(MEMORY_VIEWS) $(ECO_SOURCE)/applied
	$(SIGNOFF) run signoff/engine_eco.toml --only $(ECO_CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci-engine-eco
	$(SIGNOFF) run signoff/cluster_eco.toml --only $(ECO_CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/ci-cluster-eco

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supply pins each fail the placed engine.
ENGINE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ci-layout: $(ENGINE_BUILD)/place.odb
	mkdir -p build/ci
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_TOP=wfa_engine CHECK_LAYOUT=$(ENGINE_BUILD)/place.odb \
	  CHECK_SDC=constraints/engine_func.sdc CHECK_MACRO_LEFS="$(ENGINE_MACRO_LEFS)" \
	  CHECK_MACRO_LIBS="$(call engine_macro_libs)" \
	  $(PNR) flow/ci_checks.tcl > build/ci/engine_checks.log 2>&1 \
	  || { grep -E 'CHECK|ERROR' build/ci/engine_checks.log; exit 1; }
	grep 'CHECK SUMMARY' build/ci/engine_checks.log
	! grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' build/ci/engine_checks.log
	$(MAKE) check-floorplan-engine > build/ci/floorplan_engine.log 2>&1 || $(MAKE) ci-floorplan-listed
	cat build/ci/floorplan_engine.log

# A floorplan miss that signoff/pending lists lets CI go on, as it lets a level be OPEN. Only
# the placed utilization is listed, so any other failure of the rules still stops CI.
.PHONY: ci-floorplan-listed
ci-floorplan-listed:
	grep -q '^floorplan_engine ' signoff/pending
	test "$$(grep -c '^FAIL' build/ci/floorplan_engine.log)" = 1
	grep -q '^FAIL placed utilization is' build/ci/floorplan_engine.log
	@echo "check-floorplan-engine: FAIL on the placed utilization, listed in signoff/pending as floorplan_engine"

# The placed netlist carries scan flops and chains, so its scan outputs leave the
# comparison and scan_en is held low.
ALL_VT_LIBS := $(strip $(foreach vt,LVT RVT SLVT,$(foreach group,$(CELL_GROUPS),\
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))))
ci-equiv: build/engine/equiv_placed/passed

build/engine/equiv_placed/passed: $(ENGINE_BUILD)/place.odb $(EQUIV_TEMPLATE)
	$(call equivalence,wfa_engine,$(ENGINE_LIST),$(ENGINE_BUILD)/place.v,$(ENGINE_SYNTH)/stages,$(ALL_VT_LIBS),$(call engine_macro_libs),core_clk ring_clk,build/engine/equiv_placed,scan_out)
	touch $@

ci-early: $(ENGINE_BUILD)/place.odb $(CLUSTER_NETLIST) $(MEMORY_VIEWS)
	$(SIGNOFF) run signoff/engine.toml --early $(ENGINE_BUILD)/place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci-engine-early
	$(SIGNOFF) run signoff/cluster.toml --early $(CLUSTER_NETLIST) -j $(SIGNOFF_JOBS) --out build/signoff/ci-cluster-early

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, the hand-off
# views, then our own checks. The own checks run to the end even when one of them
# fails, and make signoff then fails with them.
.PHONY: signoff signoff-engine signoff-cluster signoff-engine-eco signoff-cluster-eco own-checks own-checks-eco
signoff: signoff-engine signoff-cluster signoff-engine-eco signoff-cluster-eco .WAIT views views-engine-eco views-cluster-eco \
  .WAIT own-checks own-checks-eco

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

signoff-engine: final-engine $(MEMORY_VIEWS)
	$(SIGNOFF) run signoff/engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/engine

# The top's flow reads whichever engine views stand, so it is built only once
# the engine's final views are written, also under make -j.
signoff-cluster: signoff-engine $(MEMORY_VIEWS)
	$(MAKE) final-cluster
	$(SIGNOFF) run signoff/cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cluster
	python3 scripts/vdda_drop.py build/signoff/cluster/report.json

# The metal-only ECO levels start from the final databases of the levels above,
# so they are built and signed off after them.
signoff-engine-eco: signoff-engine $(MEMORY_VIEWS)
	$(MAKE) final-engine-eco
	$(SIGNOFF) run signoff/engine_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/engine_eco

signoff-cluster-eco: signoff-engine-eco signoff-cluster $(MEMORY_VIEWS)
	$(MAKE) final-cluster-eco
	$(SIGNOFF) run signoff/cluster_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cluster_eco
	python3 scripts/vdda_drop.py build/signoff/cluster_eco/report.json

CLUSTER_FINAL_DEF := build/cluster/final/dungun_cluster.def
ENGINE_FINAL_DEF := build/engine/final/wfa_engine.def
KEEPOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef build/engine/final/wfa_engine.lef views/pll/pll.lef

OWN_CHECKS := check-slvt check-keepout check-scan-engine check-scan-cluster check-fourstate \
  check-flat-timing check-gds check-gate-enable check-floorplan-engine check-floorplan-cluster \
  check-step-cost-random check-step-cost-wide check-step-cost-lowcomplexity check-step-cost-release \
  cell-table-engine cell-table-cluster \
  spare-report-engine spare-report-cluster
.PHONY: $(OWN_CHECKS)

own-checks: final-engine final-cluster
	$(MAKE) -k $(OWN_CHECKS)

check-slvt:
	python3 scripts/slvt_share.py $(CLUSTER_FINAL_DEF) $(ENGINE_FINAL_DEF)

check-keepout:
	python3 scripts/keepout.py $(CLUSTER_FINAL_DEF) $(KEEPOUT_LEFS)

check-scan-engine:
	python3 scripts/scan_shift.py build/engine/final/wfa_engine.v --chains build/engine/scan_chains_tree.txt

check-scan-cluster:
	python3 scripts/scan_shift.py build/cluster/final/dungun_cluster.v build/engine/final/wfa_engine.v \
	  --chains build/cluster/scan_chains_tree.txt --block-chains build/engine/scan_chains_tree.txt

check-fourstate:
	SIM_THREADS=$(SIM_THREADS) bash tools/fourstate.sh

check-flat-timing:
	sta -no_splash -exit scripts/flat_timing.tcl

check-gds:
	python3 scripts/gds_match.py build/cluster/final/dungun_cluster.gds build/engine/final/wfa_engine.gds wfa_engine

check-gate-enable:
	python3 scripts/gate_enable_mutants.py

# Power of the extra gated edges that each gate enable mutant adds, an estimate. It reads the
# copies of rtl/ that check-gate-enable leaves and the routed engine netlist.
.PHONY: gate-edge-power
gate-edge-power: gate-edges
	python3 scripts/gate_edge_power.py --netlist build/engine/final/wfa_engine.v

# Random repeat jobs against the step-cost bound in the reference model. The wide draw
# fails while the misses listed in signoff/pending stand.
check-step-cost-random:
	python3 -m model.repeat_bound --seed 7 8 9 --processes 3

# The same on 7,200 further jobs.
check-step-cost-wide:
	python3 -m model.repeat_bound --seed $(shell seq 10 33) --processes 6

# The two fixed wide jobs and 6,000 wide low-complexity pairs. It fails while the miss
# listed in signoff/pending stands.
LOWCOMPLEXITY_DRAW := --lowcomplexity --seed $(shell seq 101 106) --jobs 1000 --processes 6
check-step-cost-lowcomplexity:
	python3 -m model.repeat_bound $(LOWCOMPLEXITY_DRAW)

# Every random repeat job of seeds 7 to 33 against its cycles under release 1.1's tail
# rule. It fails on any job that the engine's rule makes slower.
check-step-cost-release:
	python3 -m model.repeat_bound --release --seed $(shell seq 7 33) --processes 6

# OWN CHECKS ON THE ECO LEVELS
# The checks that a metal-only ECO can change. It moves wires and the pins that
# they join, so the keep-out's shapes, the scan chains, flat timing and the
# engine's GDS in the top's are checked again, and so are the patched sources'
# reset check, gate enable trace and step cost. Cells and their places are the
# base's, which the frozen check holds, so the SLVT share, the floorplan rules
# and the cell tables of the base stand for the ECO levels. Both lists of masks
# that change are written here too.
ENGINE_ECO_FINAL_DEF := build/engine_eco/final/wfa_engine.def
CLUSTER_ECO_FINAL_DEF := build/cluster_eco/final/dungun_cluster.def
OWN_CHECKS_ECO := check-keepout-eco check-scan-engine-eco check-scan-cluster-eco \
  check-fourstate-eco check-flat-timing-eco check-gds-eco check-gate-enable-eco \
  check-step-cost-random-eco check-step-cost-lowcomplexity-eco masks-engine-eco masks-cluster-eco
.PHONY: $(OWN_CHECKS_ECO)

own-checks-eco: final-engine-eco final-cluster-eco
	$(MAKE) -k $(OWN_CHECKS_ECO)

check-keepout-eco:
	python3 scripts/keepout.py $(CLUSTER_ECO_FINAL_DEF) $(filter-out build/engine/final/wfa_engine.lef,$(KEEPOUT_LEFS)) \
	  build/engine_eco/final/wfa_engine.lef

check-scan-engine-eco:
	python3 scripts/scan_shift.py build/engine_eco/final/wfa_engine.v --chains build/engine/scan_chains_tree.txt \
	  --out build/scan_shift_eco

check-scan-cluster-eco:
	python3 scripts/scan_shift.py build/cluster_eco/final/dungun_cluster.v build/engine_eco/final/wfa_engine.v \
	  --chains build/cluster/scan_chains_tree.txt --block-chains build/engine/scan_chains_tree.txt \
	  --out build/scan_shift_eco

check-fourstate-eco: $(ECO_SOURCE)/applied
	SIM_THREADS=$(SIM_THREADS) bash tools/fourstate.sh $(ECO_SOURCE) build/xcheck_eco

check-flat-timing-eco:
	FLAT_NETLIST=build/cluster_eco/final/dungun_cluster.v FLAT_BLOCK_NETLIST=build/engine_eco/final/wfa_engine.v \
	  FLAT_SPEF=build/cluster_eco/final/dungun_cluster_@CORNER@.spef \
	  FLAT_BLOCK_SPEF=build/engine_eco/final/wfa_engine_@CORNER@.spef FLAT_OUT=build/flat_timing_eco \
	  sta -no_splash -exit scripts/flat_timing.tcl

check-gate-enable-eco: $(ECO_SOURCE)/applied
	python3 scripts/gate_enable_mutants.py --design designs/cluster_eco.json --config signoff/cluster_eco.toml \
	  --source $(ECO_SOURCE) --out build/gate_enable_eco

check-gds-eco:
	python3 scripts/gds_match.py build/cluster_eco/final/dungun_cluster.gds build/engine_eco/final/wfa_engine.gds wfa_engine

# The random repeat jobs under the ECO's model, in the patched copy of the sources.
check-step-cost-random-eco: eco-source
	cd $(ECO_SOURCE) && status=0; for seed in 7 8 9; do python3 -m model.repeat_bound --seed $$seed || status=1; done; exit $$status

check-step-cost-lowcomplexity-eco: eco-source
	cd $(ECO_SOURCE) && python3 -m model.repeat_bound $(LOWCOMPLEXITY_DRAW)

# WORST PATHS
# The worst setup and hold path of each mode at SS and FF, for each level and for flat
# timing, as a table for the run record. It reads what signoff-engine, signoff-cluster and
# check-flat-timing left in build/ and starts none of them.
.PHONY: worst-paths
worst-paths:
	python3 scripts/worst_paths.py --signoff engine=build/signoff/engine \
	  --signoff cluster=build/signoff/cluster --flat build/flat_timing | tee build/worst_paths.rst

# RING RESET BOUND
# The integration notes' bound through each engine's ring_rst_n for a top timed against
# the views, from the engine's hand-off folder. It starts no layout.
.PHONY: ring-reset-bound
ring-reset-bound:
	sta -no_splash -exit scripts/ring_reset_bound.tcl

.PHONY: worst-paths-eco
worst-paths-eco:
	python3 scripts/worst_paths.py --signoff engine_eco=build/signoff/engine_eco \
	  --signoff cluster_eco=build/signoff/cluster_eco --flat build/flat_timing_eco | tee build/worst_paths_eco.rst

# SPARE CELLS
# Spares by kind, their share and spread, and the revision tie pairs, from each
# level's final DEF. The distance limit is the one that its placement stage sets.
.PHONY: spare-report-engine spare-report-cluster
spare-report-engine:
	python3 scripts/spare_report.py --def $(ENGINE_FINAL_DEF) --settings flow/engine/place.tcl \
	  --revision-pairs $(REVISION_BITS) --name engine --out build/spares $(CELL_TABLE_LEFS) $(ENGINE_MACRO_LEFS)

spare-report-cluster:
	python3 scripts/spare_report.py --def $(CLUSTER_FINAL_DEF) --settings flow/cluster/place.tcl \
	  --revision-pairs $(REVISION_BITS) --name cluster --out build/spares \
	  $(CELL_TABLE_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef build/engine/final/wfa_engine.lef views/pll/pll.lef

# CELL AND POWER TABLES
# Cells and area by class and power at TT by group, for each routed level. They
# read what the layout and the sign-off run left in build/ and start neither.
REVISION_BITS ?= 8
CELL_TABLE_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
.PHONY: cell-table-engine cell-table-cluster
cell-table-engine:
	python3 scripts/cell_table.py --def $(ENGINE_FINAL_DEF) --netlist $(ENGINE_NETLIST) \
	  --power build/signoff/engine/power/instances.tsv --report build/signoff/engine/report.json \
	  --config signoff/engine.toml --rules flow/engine/rules.toml --name engine --out build/cell_table \
	  $(CELL_TABLE_LEFS) $(ENGINE_MACRO_LEFS)

cell-table-cluster:
	python3 scripts/cell_table.py --def $(CLUSTER_FINAL_DEF) --netlist $(CLUSTER_NETLIST) \
	  --power build/signoff/cluster/power/instances.tsv --report build/signoff/cluster/report.json \
	  --config signoff/cluster.toml --rules flow/cluster/rules.toml --name cluster --out build/cell_table \
	  --block-report wfa_engine=build/signoff/engine/report.json \
	  $(CELL_TABLE_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef build/engine/final/wfa_engine.lef views/pll/pll.lef
