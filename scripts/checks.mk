# checks of our own, for the figures that the sign-off command does not measure, each with a target that
# expects it to fail on a bad input
CHECKS_DIR ?= build/checks
CHECK_DATABASE ?= $(PLACE_DIR)/$(DESIGN).odb
check_stage = $(notdir $(patsubst %/,%,$(dir $(1))))
CHECK_NETLIST := $(CHECKS_DIR)/$(call check_stage,$(CHECK_DATABASE))/$(DESIGN).v
SLVT_LIMIT ?= 35
SKEW_LIMIT ?= 60

comma := ,
empty :=
space := $(empty) $(empty)
CLOCK_PORTS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
NLDM_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
	AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(NLDM_DIR)/asap7sc7p5t_$(group).lib.gz) \
	$(NLDM_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) $(NLDM_DIR)/fakeram_256x128.lib $(NLDM_DIR)/fakeram7_256x256.lib

include tools/checks.mk

.PHONY: own-checks own-checks-bad equiv-synth equiv-place equiv-place-bad check-scan check-scan-bad check-slvt check-slvt-bad \
	check-skew check-skew-bad check-four-state check-four-state-bad check-route-markers check-route-markers-bad

# the netlist of a layout database, named after its stage
$(CHECKS_DIR)/%/$(DESIGN).v: $(FLOW_DIR)/%/$(DESIGN).odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST=$@ $(call read_database,scripts/write_netlist.tcl,$<,$(@D)/netlist.log)

# equivalence with the RTL, guided by the stages of the synthesis behind the netlist; EQUIV_RENAME lists
# instances (OLD=NEW) that the copy of the netlist takes under the register names of that synthesis
EQUIV_RENAME ?=
# $(1) netlist, $(2) folder
define prove_equal
	rm -rf $(2) && mkdir -p $(2)/in
	python3 scripts/netlist_copy.py $(1) $(2)/in/net.v --top $(DESIGN) --internal scan_out \
	  $(foreach pair,$(EQUIV_RENAME),--rename '$(pair)') > $(2)/copy.log
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	@$(call equiv_reference,$(2)/in) > $(2)/reference.log 2>&1 || { tail -5 $(2)/reference.log; exit 1; }
	@$(call equiv_job,$(2)/job.yaml)
endef

EQUIV_NETLIST ?= $(CHECK_NETLIST)
EQUIV_DIR := $(CHECKS_DIR)/equiv/$(call check_stage,$(EQUIV_NETLIST))
BAD_EQUIV := tests/cases/equiv

equiv-synth: $(SYNTH_NETLIST)
	$(call prove_equal,$<,$(CHECKS_DIR)/equiv/synth)
	$(call equiv_check,$(CHECKS_DIR)/equiv/synth)

equiv-place: $(EQUIV_NETLIST)
	$(call prove_equal,$<,$(EQUIV_DIR))
	$(call equiv_check,$(EQUIV_DIR))

equiv-place-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/bad
	sed -f $(BAD_EQUIV)/one_gate.sed $< > $(CHECKS_DIR)/bad/one_gate.v
	@! cmp -s $< $(CHECKS_DIR)/bad/one_gate.v || { echo "equiv-place-bad: the netlist was not changed"; exit 1; }
	$(call prove_equal,$(CHECKS_DIR)/bad/one_gate.v,$(CHECKS_DIR)/equiv/bad)
	@$(call equiv_check,$(CHECKS_DIR)/equiv/bad); status=$$?; if [ $$status -ne 1 ]; then \
	  echo "equiv-place-bad: exit $$status, where a changed gate must give a difference (1)"; exit 1; fi
	@echo "equiv-place-bad: failed as expected"

# scan shift through every chain: length and polarity from the database, the pattern through the netlist
# $(1) netlist, $(2) folder
define scan_shift
	rm -rf $(2) && mkdir -p $(2)
	scripts/sim_cell_models.sh $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(2)/models
	CHAINS=$(2)/chains.txt $(call read_database,scripts/scan_chain_report.tcl,$(CHECK_DATABASE),$(2)/chains.log) || \
	  { grep '^scan_chain_report' $(2)/chains.log; exit 1; }
	python3 scripts/netlist_copy.py $(1) $(2)/netlist.v --top $(DESIGN) > $(2)/copy.log
endef

scan_sources = $(1)/models/*.v tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv $(1)/netlist.v \
	tests/scan/scan_shift_tb.sv
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_DIR := $(CHECKS_DIR)/scan/$(call check_stage,$(CHECK_DATABASE))
BAD_SCAN := tests/cases/scan

check-scan: $(SCAN_NETLIST) $(CHECK_DATABASE)
	$(call scan_shift,$<,$(SCAN_DIR))
	@$(call gate_sim,$(call scan_sources,$(SCAN_DIR)),scan_shift_tb,+chains=$(SCAN_DIR)/chains.txt,$(SCAN_DIR)/sim.log); \
	  status=$$?; grep '^scan_shift' $(SCAN_DIR)/sim.log || tail -20 $(SCAN_DIR)/sim.log; \
	  [ $$status -eq 0 ] && grep -qx 'scan_shift: PASS' $(SCAN_DIR)/sim.log

check-scan-bad: $(SCAN_NETLIST) $(CHECK_DATABASE)
	@mkdir -p $(CHECKS_DIR)/bad
	sed -f $(BAD_SCAN)/cut_link.sed $< > $(CHECKS_DIR)/bad/cut_link.v
	@! cmp -s $< $(CHECKS_DIR)/bad/cut_link.v || { echo "check-scan-bad: the netlist was not changed"; exit 1; }
	$(call scan_shift,$(CHECKS_DIR)/bad/cut_link.v,$(CHECKS_DIR)/scan/bad)
	@if $(call gate_sim,$(call scan_sources,$(CHECKS_DIR)/scan/bad),scan_shift_tb,+chains=$(CHECKS_DIR)/scan/bad/chains.txt,$(CHECKS_DIR)/scan/bad/sim.log); then \
	  echo "check-scan-bad: the simulation passed a chain with a cut link"; exit 1; fi
	@grep -qx 'scan_shift: FAIL, chains not carrying the pattern: 1' $(CHECKS_DIR)/scan/bad/sim.log || \
	  { tail -5 $(CHECKS_DIR)/scan/bad/sim.log; echo "check-scan-bad: not exactly one chain failed"; exit 1; }
	@echo "check-scan-bad: failed as expected"

# share of SLVT cells among the standard cells
check-slvt: $(CHECK_DATABASE)
	@mkdir -p $(CHECKS_DIR)/slvt
	@SLVT_LIMIT=$(SLVT_LIMIT) $(call read_database,scripts/check_slvt.tcl,$<,$(CHECKS_DIR)/slvt/$(call check_stage,$<).log); \
	  status=$$?; grep '^check_slvt' $(CHECKS_DIR)/slvt/$(call check_stage,$<).log; \
	  [ $$status -eq 0 ] && grep -qx 'check_slvt: PASS' $(CHECKS_DIR)/slvt/$(call check_stage,$<).log

check-slvt-bad: $(CHECK_DATABASE)
	@if $(MAKE) --no-print-directory check-slvt SLVT_LIMIT=1; then \
	  echo "check-slvt-bad: a limit of 1% passed"; exit 1; fi
	@echo "check-slvt-bad: failed as expected"

# core clock skew over registers and macros at both corners, on a database with a built tree
check-skew: $(CHECK_DATABASE)
	@mkdir -p $(CHECKS_DIR)/skew
	@SKEW_LIMIT=$(SKEW_LIMIT) $(call read_database,scripts/check_skew.tcl,$<,$(CHECKS_DIR)/skew/$(call check_stage,$<).log); \
	  status=$$?; grep '^check_skew' $(CHECKS_DIR)/skew/$(call check_stage,$<).log; \
	  [ $$status -eq 0 ] && grep -qx 'check_skew: PASS' $(CHECKS_DIR)/skew/$(call check_stage,$<).log

check-skew-bad: $(PLACE_DIR)/$(DESIGN).odb
	@mkdir -p $(CHECKS_DIR)/skew
	@if SKEW_LIMIT=$(SKEW_LIMIT) $(call read_database,scripts/check_skew.tcl,$<,$(CHECKS_DIR)/skew/ideal.log); then \
	  echo "check-skew-bad: the placed database with ideal clocks passed"; exit 1; fi
	@grep -q '^check_skew: no clock tree is built' $(CHECKS_DIR)/skew/ideal.log || \
	  { grep '^check_skew' $(CHECKS_DIR)/skew/ideal.log; echo "check-skew-bad: failed for another reason"; exit 1; }
	@echo "check-skew-bad: failed as expected"

# no control output unknown from reset on: the smoke testbench in four states
BAD_FOUR_STATE := tests/cases/four_state

check-four-state:
	$(MAKE) --no-print-directory -C tests/smoke four-state BUILD_DIR=$(abspath $(CHECKS_DIR))/four_state THREADS=$(THREADS)

check-four-state-bad:
	rm -rf $(CHECKS_DIR)/four_state_bad && mkdir -p $(CHECKS_DIR)/four_state_bad/rtl
	cp $(RTL_FILES) $(CHECKS_DIR)/four_state_bad/rtl/
	sed -i -f $(BAD_FOUR_STATE)/unreset_pslverr.sed $(CHECKS_DIR)/four_state_bad/rtl/cls_apb_slave.sv
	@! cmp -s rtl/cls_apb_slave.sv $(CHECKS_DIR)/four_state_bad/rtl/cls_apb_slave.sv || \
	  { echo "check-four-state-bad: the RTL was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory -C tests/smoke four-state BUILD_DIR=$(abspath $(CHECKS_DIR))/four_state_bad \
	    THREADS=$(THREADS) RTL="$(addprefix $(abspath $(CHECKS_DIR))/four_state_bad/rtl/,$(notdir $(RTL_FILES)))" \
	    > $(CHECKS_DIR)/four_state_bad/make.log 2>&1; then \
	  echo "check-four-state-bad: the testbench passed an unreset pslverr"; exit 1; fi
	@grep -q 'BENCH FAIL control output unknown' $(CHECKS_DIR)/four_state_bad/four_state/run.log || \
	  { tail -5 $(CHECKS_DIR)/four_state_bad/make.log; echo "check-four-state-bad: failed for another reason"; exit 1; }
	@echo "check-four-state-bad: failed as expected"

# markers that detailed routing left in the routed database
ROUTE_DATABASE ?= $(ROUTE_DIR)/$(DESIGN).odb
MARKERS_DIR := $(CHECKS_DIR)/route_markers

check-route-markers: $(ROUTE_DATABASE)
	@mkdir -p $(MARKERS_DIR)
	@$(call read_database,scripts/check_route_markers.tcl,$<,$(MARKERS_DIR)/markers.log); \
	  grep '^check_route_markers' $(MARKERS_DIR)/markers.log || tail -5 $(MARKERS_DIR)/markers.log; \
	  grep -qx 'check_route_markers: PASS no router markers' $(MARKERS_DIR)/markers.log

check-route-markers-bad: $(ROUTE_DATABASE)
	@mkdir -p $(MARKERS_DIR)
	BAD_DATABASE=$(MARKERS_DIR)/one_marker.odb $(call read_database,tests/cases/route/add_marker.tcl,$<,$(MARKERS_DIR)/add_marker.log)
	@if $(call read_database,scripts/check_route_markers.tcl,$(MARKERS_DIR)/one_marker.odb,$(MARKERS_DIR)/one_marker.log) && \
	    grep -q 'PASS' $(MARKERS_DIR)/one_marker.log; then \
	  echo "check-route-markers-bad: the check passed a database with a spacing marker"; exit 1; fi
	@grep -q '^check_route_markers: Metal Spacing: 1 ' $(MARKERS_DIR)/one_marker.log || \
	  { tail -5 $(MARKERS_DIR)/one_marker.log; echo "check-route-markers-bad: failed for another reason"; exit 1; }
	@echo "check-route-markers-bad: failed as expected"

# every own check of the layout and the RTL, the floorplan check with its utilization among them
OWN_CHECKS := check-floorplan check-route-markers check-scan check-slvt check-skew check-four-state check-abstract check-timing-model

own-checks:
	@passed=0; failed=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own-checks: $$check failed"; fi; \
	done; echo "own-checks: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# every check against its bad input
OWN_CHECKS_BAD := check-floorplan-bad check-route-markers-bad equiv-place-bad check-scan-bad check-slvt-bad check-skew-bad check-four-state-bad \
	check-abstract-bad check-timing-model-bad

own-checks-bad:
	@passed=0; failed=0; for check in $(OWN_CHECKS_BAD); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "own-checks-bad: $$check did not fail as expected"; fi; \
	done; echo "own-checks-bad: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# cell density in 20 um bins of the placed design, for the record (no bar)
.PHONY: density-report
density-report: $(PLACE_DIR)/$(DESIGN).odb
	@mkdir -p $(CHECKS_DIR)
	@$(call read_database,scripts/density_report.tcl,$<,$(CHECKS_DIR)/density.log); \
	  grep '^density_report' $(CHECKS_DIR)/density.log || { tail -5 $(CHECKS_DIR)/density.log; exit 1; }
