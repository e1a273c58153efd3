# CLUSTER AFTER THE ENGINE ECO
# The top keeps release 1.1's netlist, placement, clock tree and routing. The ECO
# level takes the released database as it stands, merges the ECO engine's layout
# into its GDS and is timed flat with the ECO engine's netlist and parasitics.
CLUSTER_ECO_BUILD := build/cluster_eco
CLUSTER_ECO_FINAL := $(CLUSTER_ECO_BUILD)/final
ENGINE_ECO_FINAL := build/engine_eco/final
ENGINE_ECO_VIEWS := $(ENGINE_ECO_FINAL)/wfa_engine.lef $(ENGINE_ECO_FINAL)/wfa_engine.gds \
  $(ENGINE_ECO_FINAL)/wfa_engine.v $(foreach corner,SS TT FF,$(ENGINE_ECO_FINAL)/wfa_engine_$(corner).lib \
  $(ENGINE_ECO_FINAL)/wfa_engine_$(corner).spef)
CLUSTER_ECO_COPIED := dungun_cluster.def dungun_cluster.odb dungun_cluster.v dungun_cluster_SS.spef \
  dungun_cluster_FF.spef

# RELEASED TOP
# As the engine, the top is rebuilt from the release commit in the tree of the
# released engine and must match run r7's DEF.
CLUSTER_RELEASE_DEF_SHA256 := 129f8e3e61b4a6b5b6e81273f5beed4fd4bd4f20911b9d67587a067f4eb3ed23
CLUSTER_RELEASE := $(RELEASE_TREE)/build/cluster
CLUSTER_RELEASE_FILES := $(addprefix $(CLUSTER_RELEASE)/final/,$(CLUSTER_ECO_COPIED))

.PHONY: release-cluster
release-cluster: $(CLUSTER_RELEASE_FILES)

$(CLUSTER_RELEASE_FILES) &: $(ENGINE_RELEASE_FILES)
	$(MAKE) -C $(RELEASE_TREE) final-cluster
	echo "$(CLUSTER_RELEASE_DEF_SHA256)  $(CLUSTER_RELEASE)/final/dungun_cluster.def" | sha256sum -c \
	  || { echo "the top built from $(RELEASE_COMMIT) is not release 1.1's"; exit 1; }

.PHONY: synth-cluster-eco final-cluster-eco
synth-cluster-eco: $(CLUSTER_ECO_BUILD)/synth/dungun_cluster.v
final-cluster-eco: $(CLUSTER_ECO_FINAL)/dungun_cluster.gds $(CLUSTER_ECO_BUILD)/synth/dungun_cluster.v

# The engine stays a black box, so the top's netlist comes out as released.
$(CLUSTER_ECO_BUILD)/synth/dungun_cluster.v: $(ECO_SOURCE)/applied constraints/cluster_func.sdc \
  constraints/cluster_crossings.sdc constraints/engine_crossings.sdc $(SYNTH_SCRIPT)
	$(call synthesize,dungun_cluster,$(ECO_SOURCE)/rtl/cluster.f,constraints/cluster_func.sdc,$(SYNTH_LIBS),$(call cluster_macro_libs,$(SYNTH_CORNER)),wfa_engine,$(CLUSTER_ECO_BUILD)/synth,core_clk)

$(addprefix $(CLUSTER_ECO_FINAL)/,$(CLUSTER_ECO_COPIED)) &: $(CLUSTER_RELEASE_FILES)
	mkdir -p $(CLUSTER_ECO_FINAL)
	cp $^ $(CLUSTER_ECO_FINAL)/

$(CLUSTER_ECO_FINAL)/klayout.lyt: $(ENGINE_ECO_FINAL)/wfa_engine.lef $(PLL_LEF)
	mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(abspath $(CELL_LEFS) $(ENGINE_ECO_FINAL)/wfa_engine.lef $(PLL_LEF)) \
	  --reference-dir $(abspath $(CLUSTER_ECO_FINAL)) --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(CLUSTER_ECO_FINAL)/dungun_cluster.gds: $(CLUSTER_ECO_FINAL)/dungun_cluster.def $(CLUSTER_ECO_FINAL)/klayout.lyt \
  $(ENGINE_ECO_FINAL)/wfa_engine.gds
	mkdir -p $(CLUSTER_ECO_BUILD)/logs
	GDS_ALLOW_EMPTY='^(fakeram7_256x256|fakeregfile_.*|pll)$$' klayout -zz -rd design_name=dungun_cluster \
	  -rd in_def=$(CLUSTER_ECO_FINAL)/dungun_cluster.def -rd in_files="$(CELL_GDS) $(ENGINE_ECO_FINAL)/wfa_engine.gds" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(CLUSTER_ECO_FINAL)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CLUSTER_ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(CLUSTER_ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }
