# release 1.2, the 1.55 GHz grade: the RTL of release 1.1 (the patched copy) laid out afresh at 645 ps in a
# folder of its own, with the grade's constraints and settings read beside the release's, and its reports,
# GDS, views, design description and own checks there too
FAST_DIR ?= build/fast
FAST_FLOW_DIR := $(FAST_DIR)/flow
FAST_FINAL_DIR := $(FAST_FLOW_DIR)/final
FAST_DATABASE := $(FAST_FINAL_DIR)/$(DESIGN).odb
FAST_SETTINGS := flow/fast.tcl
FAST_INCLUDES :=
FAST_FUNC_SDC := constraints/classifier_fast_func.sdc
FAST_PERIOD_NS := 0.645
FAST_DESIGN := $(FAST_DIR)/design.json
FAST_VIEWS := views/1.2
FAST_SIGNOFF_DIR ?= build/signoff/classifier_fast
# the patched copy whose RTL and bench a layout of the grade takes, and the target that stages it
FAST_SOURCE_DIR ?= $(ECO_DIR)
FAST_SOURCES ?= eco1-sources
FAST_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(FAST_FLOW_DIR) THREADS=$(THREADS) \
	RTL_FILES="$(addprefix $(FAST_SOURCE_DIR)/,$(ECO_DESIGN_RTL))" FUNC_SDC=$(FAST_FUNC_SDC) GRADE_SETTINGS=$(FAST_SETTINGS) GRADE_INCLUDES="$(FAST_INCLUDES)" \
	CHECKS_DIR=$(FAST_DIR)/checks VIEWS_DIR=$(FAST_DIR)/views MODEL_HOLD_DRIVERS=kit \
	CHECK_DATABASE=$(FAST_DATABASE) ROUTE_DATABASE=$(FAST_FLOW_DIR)/route/$(DESIGN).odb

# release 1.1's pins, which the grade keeps shape for shape, and the grade's pins right after its pin stage
FAST_PINS_REFERENCE ?= $(ECO_FINAL_DIR)/$(DESIGN).def
FAST_PINS_COMPARE ?= scripts/compare_pins.py
FAST_PINS_DEF := $(FAST_FLOW_DIR)/floorplan/3_pins.def

# own checks of the grade's routed database
FAST_OWN_CHECKS := fast-check-pins check-rules check-floorplan check-route-markers check-scan check-slvt check-skew \
	fast-check-four-state equiv-place check-abstract check-timing-model fast-bench-netlist

# in CI, where release 1.1 is not built, every own check but the pins, which sign-off's frozen check and make
# signoff hold against release 1.1's, and the rules and the proof, which CI runs as steps of their own
FAST_CI_CHECKS := $(filter-out fast-check-pins check-rules equiv-place,$(FAST_OWN_CHECKS))

.PHONY: fast-ci-checks fast-netlist fast fast-sources fast-design fast-layout fast-outputs fast-own-checks fast-own-checks-run fast-check-pins \
	fast-check-four-state fast-views-commit fast-budget

ifneq ($(FLOW_DIR),$(FAST_FLOW_DIR))

fast: fast-design fast-layout
	$(FAST_MAKE) fast-outputs

# the RTL of release 1.1, and the grade's design description for its sign-off run
fast-sources: $(FAST_SOURCES)

fast-design: fast-sources
	@mkdir -p $(FAST_DIR)
	@python3 scripts/grade_design.py $(FAST_SOURCE_DIR)/design.json --clock core_clk --period-ns $(FAST_PERIOD_NS) \
	  --sdc $(FAST_FUNC_SDC) constraints/classifier_shift.sdc > $(FAST_DESIGN).new
	@if cmp -s $(FAST_DESIGN).new $(FAST_DESIGN); then rm $(FAST_DESIGN).new; \
	  else mv $(FAST_DESIGN).new $(FAST_DESIGN); echo "fast-design: wrote $(FAST_DESIGN)"; fi

# the pins are compared with release 1.1's right after the pin stage, before the rest of the layout, where
# release 1.1 is built; CI, which does not build it, leaves the comparison to make signoff
fast-layout: fast-sources
	$(FAST_MAKE) $(FAST_PINS_DEF:.def=.odb)
	@if [ -f $(FAST_PINS_REFERENCE) ]; then $(FAST_MAKE) fast-check-pins; \
	  else echo "fast-layout: pins not compared, as $(FAST_PINS_REFERENCE) is not built"; fi
	$(FAST_MAKE) final

fast-own-checks: fast-sources
	$(FAST_MAKE) fast-own-checks-run

fast-ci-checks: fast-sources
	$(FAST_MAKE) fast-own-checks-run FAST_OWN_CHECKS="$(FAST_CI_CHECKS)"

# any target of the sub-make on the grade's layout, for the sign-off command's faults
fast-run-%: fast-sources
	$(FAST_MAKE) $*

# the committed views of release 1.2, which its sign-off run compares with the ones just built
fast-views-commit:
	@mkdir -p $(FAST_VIEWS)
	cp $(FAST_DIR)/views/$(DESIGN).lef $(FAST_DIR)/views/$(DESIGN)_*_*.lib $(FAST_VIEWS)/

# the budget of the grade: endpoint classes of release 1.0's routed database under 45 ps of setup slack at
# 690 ps, with where their time goes (runs/fast_budget.txt is this target's output)
fast-budget: $(FINAL_DIR)/$(DESIGN).odb scripts/slack_budget.tcl
	@mkdir -p $(FAST_DIR)
	@BOUND_PS=45 BUDGET=$(FAST_DIR)/budget.txt MODE_SDC=constraints/classifier_func.sdc \
	  $(call read_database,scripts/slack_budget.tcl,$<,$(FAST_DIR)/budget.log) || { tail -5 $(FAST_DIR)/budget.log; exit 1; }
	@grep -q '^slack_budget: done' $(FAST_DIR)/budget.txt && head -1 $(FAST_DIR)/budget.txt

else

fast-outputs: $(FINAL_DIR)/func_slack.rpt $(FINAL_DIR)/shift_slack.rpt $(FINAL_GDS) views

fast-own-checks-run:
	@passed=0; failed=0; for check in $(FAST_OWN_CHECKS); do \
	  if $(FAST_MAKE) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "fast-own-checks: $$check failed"; fi; \
	done; echo "fast-own-checks: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# the grade's signal pins against release 1.1's, as they stand after the pin stage
fast-check-pins: $(FLOW_DIR)/floorplan/3_pins.odb
	@[ -f $(FAST_PINS_REFERENCE) ] || { echo "fast-check-pins: no $(FAST_PINS_REFERENCE), build release 1.1 first (make eco1)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@python3 $(FAST_PINS_COMPARE) $(FAST_PINS_REFERENCE) $(FAST_PINS_DEF) > $(CHECKS_DIR)/pins.log; status=$$?; \
	  cat $(CHECKS_DIR)/pins.log; exit $$status

# the routed netlist that the scan, equivalence and bench checks read, by name for the sign-off run's faults
fast-netlist: $(CHECK_NETLIST)

endif

# checks that read the sub-make's folders, also for the layouts of later releases that share them
fast-check-four-state:
	$(MAKE) --no-print-directory -C tests/smoke four-state BUILD_DIR=$(abspath $(CHECKS_DIR))/four_state \
	  THREADS=$(THREADS) RTL="$(abspath $(RTL_FILES))"

# the locked bench of release 1.1, every run that its sign-off takes, on the grade's routed netlist in four
# states without the cells' timing. The flops take their new value in the clock edge's own time step, as in
# the RTL, since the bench checks the time at which outputs change; the clock trees hold no latch or delay,
# so every flop still samples before any of them changes.
# $(1) netlist, $(2) folder, $(3) how many of the runs, from the first
define bench_netlist
	rm -rf $(2) && mkdir -p $(2)
	scripts/sim_cell_models.sh $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(2)/models
	sed -i 's/<= #0.01 /<= /' $(2)/models/sequential_*.v
	@! grep -q '#0.01' $(2)/models/sequential_*.v || { echo "fast-bench-netlist: the flop models kept their delay"; exit 1; }
	python3 scripts/netlist_copy.py $(1) $(2)/netlist.v --top $(DESIGN) > $(2)/copy.log
	python3 -c 'import json; print("\n".join(json.load(open("$(FAST_DESIGN)"))["bench"]["plusargs"][:$(3)]))' > $(2)/runs.txt
	@[ -s $(2)/runs.txt ] || { echo "fast-bench-netlist: no runs in $(FAST_DESIGN)"; exit 1; }
	@passed=0; failed=0; run=0; while read -r plusargs; do run=$$((run + 1)); \
	  $(call gate_sim,$(2)/models/*.v $(FAST_BENCH_MODELS) $(2)/netlist.v $(FAST_BENCH_FILES) +incdir+$(FAST_BENCH_INC),classifier_tb,$$plusargs,$(2)/run_$$run.log); \
	  if [ $$? -eq 0 ] && grep -qx 'BENCH PASS' $(2)/run_$$run.log && ! grep -q 'BENCH FAIL' $(2)/run_$$run.log; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "fast-bench-netlist: FAIL $$plusargs"; \
	    grep -m3 'ERROR\|BENCH FAIL' $(2)/run_$$run.log; fi; \
	done < $(2)/runs.txt; \
	echo "fast-bench-netlist: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

FAST_BENCH_DIR ?= $(CHECKS_DIR)/bench_netlist
FAST_BENCH_NETLIST ?= $(CHECK_NETLIST)
FAST_BENCH_RUNS ?= 1000
FAST_BENCH_MODELS ?= $(FAST_SOURCE_DIR)/tb/models/fakeram_256x128.sv $(FAST_SOURCE_DIR)/tb/models/fakeram7_256x256.sv
FAST_BENCH_FILES ?= $(FAST_SOURCE_DIR)/tb/classifier_tb_pkg.sv $(FAST_SOURCE_DIR)/tb/classifier_tb.sv
FAST_BENCH_INC ?= $(FAST_SOURCE_DIR)/tb
BAD_BENCH_NETLIST := tests/cases/bench_netlist

fast-bench-netlist: $(FAST_BENCH_NETLIST)
	$(call bench_netlist,$<,$(FAST_BENCH_DIR),$(FAST_BENCH_RUNS))

# the first run on a netlist whose result_valid output is cut from its driver must fail
fast-bench-netlist-bad: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/bad
	sed -f $(BAD_BENCH_NETLIST)/cut_result_valid.sed $< > $(CHECKS_DIR)/bad/cut_result_valid.v
	@! cmp -s $< $(CHECKS_DIR)/bad/cut_result_valid.v || { echo "$@: the netlist was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory fast-bench-netlist FAST_BENCH_NETLIST=$(CHECKS_DIR)/bad/cut_result_valid.v \
	    FAST_BENCH_DIR=$(CHECKS_DIR)/bad/bench_netlist FAST_BENCH_RUNS=1 > $(CHECKS_DIR)/bad/bench_netlist.log 2>&1; then \
	  echo "$@: the bench passed a netlist with result_valid cut"; exit 1; fi
	@grep -q 'fast-bench-netlist: FAIL' $(CHECKS_DIR)/bad/bench_netlist.log || \
	  { tail -5 $(CHECKS_DIR)/bad/bench_netlist.log; echo "$@: failed for another reason"; exit 1; }
	@echo "$@: failed as expected"
