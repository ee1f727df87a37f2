# synthesis: gatesyn with the team's script
synthesize = SYNTH_NETLIST=$(SYNTH_NETLIST) RTL_FILES="$(RTL_FILES)" FUNC_SDC=$(FUNC_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS) \
	THREADS=$(THREADS) \
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1

# layout: laypnr runs one OpenROAD script of flow/ a stage
# $(1) script, $(2) database read, $(3) database written, without extension
layout = STAGE_IN=$(2) STAGE_OUT=$(3) SYNTH_NETLIST=$(SYNTH_NETLIST) THREADS=$(THREADS) FLOW_HOOKS=tools/hooks \
	FUNC_SDC=$(FUNC_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS) \
	laypnr -exit -no_init -no_splash -threads $(THREADS) $(1) > $(3).log 2>&1

# the layout tool's own steps, sourced by the stages after placement
layout_hooks := $(wildcard tools/hooks/*.tcl)
