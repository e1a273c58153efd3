# ENGINE ECO
# A functional ECO on the released routed engine. The patched sources in build/eco/src are
# synthesized as the release was, the changed cones are copied into the released database,
# and the result is written under build/engine_eco with the names of build/engine.
ENGINE_ECO_BUILD := build/engine_eco
ENGINE_ECO_SYNTH := $(ENGINE_ECO_BUILD)/synth
ENGINE_ECO_FINAL := $(ENGINE_ECO_BUILD)/final
ENGINE_ECO_NETLIST := $(ENGINE_ECO_SYNTH)/wfa_engine.v
ENGINE_ECO_START := $(ENGINE_FINAL)/wfa_engine.odb

.PHONY: synth-engine-eco

synth-engine-eco: $(ENGINE_ECO_NETLIST)

# SYNTHESIS
# The copy's file list names the patched sources.
$(ENGINE_ECO_NETLIST): $(ECO_SOURCE)/applied constraints/engine_func.sdc constraints/engine_crossings.sdc $(SYNTH_SCRIPT)
	$(call synthesize,wfa_engine,$(ECO_SOURCE)/rtl/engine.f,constraints/engine_func.sdc,$(SYNTH_LIBS),$(call engine_macro_libs),,$(ENGINE_ECO_SYNTH))

# CHANGED CONES
$(ENGINE_ECO_BUILD)/cones/patch.tsv: $(ENGINE_NETLIST) $(ENGINE_ECO_NETLIST) $(ENGINE_FINAL)/wfa_engine.v flow/scripts/eco_cones.py
	$(PYTHON) flow/scripts/eco_cones.py $(ENGINE_NETLIST) $(ENGINE_ECO_NETLIST) --final $(ENGINE_FINAL)/wfa_engine.v \
	  --liberty $(SYNTH_LIBS) $(call engine_macro_libs) --out $(ENGINE_ECO_BUILD)/cones

# ECO STAGE
ENGINE_ECO_RESULTS := $(ENGINE_ECO_FINAL)/wfa_engine.def $(ENGINE_ECO_FINAL)/wfa_engine.v \
  $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_ECO_FINAL)/wfa_engine_$(corner).spef)
ENGINE_ECO_HANDOFF := $(ENGINE_ECO_RESULTS) $(ENGINE_ECO_FINAL)/wfa_engine.gds $(ENGINE_ECO_FINAL)/wfa_engine.lef \
  $(ENGINE_ECO_FINAL)/wfa_engine.sdc $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_ECO_FINAL)/wfa_engine_$(corner).lib)

engine_eco_env = PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_BUILD=$(abspath $(ENGINE_ECO_BUILD)) \
  ENGINE_SDC=$(abspath $(ENGINE_LAYOUT_SDC)) ENGINE_FUNC_SDC=$(abspath $(ENGINE_FUNC_SDC))

# $(call engine_eco_stage,SCRIPT,LOG[,MORE_ENV])
define engine_eco_stage
	mkdir -p $(ENGINE_ECO_BUILD)/logs
	$(engine_eco_env) $(3) $(PNR) flow/engine/$(1) > $(ENGINE_ECO_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(ENGINE_ECO_BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: cones-engine-eco final-engine-eco

cones-engine-eco: $(ENGINE_ECO_BUILD)/cones/patch.tsv
final-engine-eco: $(ENGINE_ECO_HANDOFF) $(ENGINE_ECO_BUILD)/reports/route_wns.rpt

$(ENGINE_ECO_BUILD)/start.odb: $(ENGINE_ECO_START)
	mkdir -p $(dir $@)
	cp $< $@

$(ENGINE_ECO_RESULTS) $(ENGINE_ECO_BUILD)/scan_chains_tree.txt &: $(ENGINE_ECO_BUILD)/start.odb \
  $(ENGINE_ECO_BUILD)/cones/patch.tsv $(ENGINE_BUILD)/scan_chains_tree.txt $(ENGINE_SDC_FILES) \
  flow/engine/eco.tcl flow/engine/setup.tcl flow/engine/scan_stitch.tcl
	$(call engine_eco_stage,eco.tcl,eco,ENGINE_ECO_PATCH=$(abspath $(ENGINE_ECO_BUILD)/cones/patch.tsv) \
	  ENGINE_RELEASED_CHAINS=$(abspath $(ENGINE_BUILD)/scan_chains_tree.txt))
	grep '^eco:' $(ENGINE_ECO_BUILD)/logs/eco.log

$(ENGINE_ECO_BUILD)/reports/route_wns.rpt: $(ENGINE_ECO_RESULTS) $(ENGINE_FUNC_SDC) flow/engine/report.tcl
	$(call engine_eco_stage,report.tcl,report_route,ENGINE_STAGE=route)
	@cat $@

# VIEWS AND GDS
$(ENGINE_ECO_FINAL)/wfa_engine_%.lib: $(ENGINE_ECO_RESULTS) $(ENGINE_SDC_FILES) flow/engine/views.tcl
	$(call engine_eco_stage,views.tcl,views_$*,ENGINE_CORNER=$*)

$(ENGINE_ECO_FINAL)/wfa_engine.lef $(ENGINE_ECO_FINAL)/wfa_engine.sdc: $(ENGINE_ECO_FINAL)/wfa_engine_SS.lib

$(ENGINE_ECO_FINAL)/wfa_engine.gds: $(ENGINE_ECO_FINAL)/wfa_engine.def flow/scripts/engine_gds.py
	$(KLAYOUT) -zz -r flow/scripts/engine_gds.py -rd def_file=$< -rd out_file=$@ -rd top=wfa_engine \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files=$(call engine_comma_list,$(ENGINE_LEFS)) \
	  -rd gds_files=$(call engine_comma_list,$(ENGINE_GDS_FILES)) \
	  -rd allow_empty='fakeregfile_.*' > $(ENGINE_ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(ENGINE_ECO_BUILD)/logs/gds.log; exit 1; }

# EQUIVALENCE
# The ECO's netlist against the patched RTL, with the patched synthesis' stages as hints
# and the scan outputs left out, as for the placed release
.PHONY: equiv-engine-eco
equiv-engine-eco: $(ENGINE_ECO_BUILD)/equiv/passed

$(ENGINE_ECO_BUILD)/equiv/passed: $(ENGINE_ECO_FINAL)/wfa_engine.v $(ENGINE_ECO_NETLIST) $(EQUIV_TEMPLATE)
	$(call equivalence,wfa_engine,$(ECO_SOURCE)/rtl/engine.f,$(ENGINE_ECO_FINAL)/wfa_engine.v,$(ENGINE_ECO_SYNTH)/stages,$(ALL_VT_LIBS),$(call engine_macro_libs),core_clk ring_clk,$(ENGINE_ECO_BUILD)/equiv,scan_out)
	touch $@
