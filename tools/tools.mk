# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# THREAD COUNTS
# One count for each tool, pinned here, so that every run repeats exactly.
SYNTH_THREADS := 2
PNR_THREADS := 4
SIM_THREADS := 2
EQUIV_THREADS := 2

# SYNTHESIS
# $(call synthesize,TOP,FILE_LIST,SDC,CELL_LIBS,MACRO_LIBS,BLACK_BOXES,OUT_DIR,KEPT_NETS)
SYNTH_SCRIPT := tools/synth.tcl

define synthesize
	mkdir -p $(7)
	$(SYNTH_EXE) --run-record $(7)/run.json $(SYNTH_SCRIPT) \
	  -top $(1) -list $(2) -sdc $(3) -libs "$(4)" -macros "$(5)" \
	  -blackboxes "$(6)" -keep_nets "$(8)" -out $(7) -threads $(SYNTH_THREADS) 2>&1 | tee $(7)/synth.log
endef

# EQUIVALENCE
# $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES,CELL_LIBS,MACRO_LIBS,CLOCKS,OUT_DIR[,DROPPED_OUTPUTS])
# The checker refuses inputs in its working folder and paths through links, so it
# runs in the real folder with copies of its inputs one level down. Outputs that
# only the layout has (the stitched scan chains) leave both sides of the comparison.
EQUIV_TEMPLATE := tools/equiv.yaml.in

define equivalence
	rm -rf $(8) && mkdir -p $(8)/in
	$(if $(strip $(9)),python3 flow/scripts/drop_ports.py $(3) $(1) $(8)/in/net.v $(9),cp $(3) $(8)/in/net.v)
	cp -r $(4) $(8)/in/stages
	$(SYNTH_EXE) ref --top $(1) -f $(2) $(foreach lib,$(5) $(6),--lib $(lib)) \
	  $(foreach port,$(9),--remove-port $(port)) \
	  --threads $(SYNTH_THREADS) --findings $(8)/in/ref.findings -o $(8)/in/ref.v
	sed -e 's|@TOP@|$(1)|g' \
	    -e "s|@LIBS@|$(call yaml_list,$(abspath $(5) $(6)))|" \
	    -e "s|@CLOCKS@|$(call yaml_list,$(7))|" \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' $(EQUIV_TEMPLATE) > $(8)/job.yaml
	cd $$(realpath $(8)) && $(EQUIV_EXE) --config job.yaml 2>&1 | tee equiv.log
endef
empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

# LAYOUT AND SIMULATION
PNR = $(PNR_EXE) -no_splash -threads $(PNR_THREADS) -exit
# Settings that only the router's own commands can give, sourced by the stages
export LAYOUT_HOOKS := $(abspath tools/hooks)
# The tree builder spends skew on timing unless it is bounded.
CTS_ARGS ?= -max_skew 60

# SIMULATION
include tools/sim.mk
