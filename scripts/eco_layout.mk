# release 1.1: the routed database of release 1.0 changed by script, with its reports, GDS, views and own
# checks in a folder of its own. Sub-makes that read the changed database get it with -o, so that the
# release's stage rules, which would otherwise claim it, are never run for it
ECO_DIR ?= build/eco1
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_DATABASE := $(ECO_FINAL_DIR)/$(DESIGN).odb
ECO_VIEWS := views/1.1
ECO_SIGNOFF_DIR ?= build/signoff/classifier-eco1
ECO_VIEW_SETTINGS := MODEL_HOLD_DRIVERS=kit
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_DATABASE) FLOW_DIR=$(ECO_DIR) THREADS=$(THREADS) \
	RTL_FILES="$(ECO_RTL_FILES)" CHECKS_DIR=$(ECO_DIR)/checks VIEWS_DIR=$(ECO_DIR)/views \
	ROUTE_DATABASE=$(ECO_DATABASE) CHECK_DATABASE=$(ECO_DATABASE) $(ECO_VIEW_SETTINGS)

# own checks of the changed database; the floorplan check reads its placement without the wiring, since
# the change has no placement stage of its own
ECO_OWN_CHECKS := check-rules eco1-check-floorplan check-route-markers check-scan check-slvt check-skew \
	eco1-check-four-state equiv-place check-abstract check-timing-model

.PHONY: eco1 eco1-layout eco1-synth eco1-outputs eco1-equiv eco1-own-checks eco1-own-checks-run \
	eco1-check-floorplan eco1-check-four-state eco1-views-commit eco1-netlist

ifneq ($(FLOW_DIR),$(ECO_DIR))

eco1: eco1-synth eco1-layout
	$(ECO_MAKE) eco1-outputs

# synthesis of the patched RTL: the reference of the changed netlist at sign-off, and the guide of its proof
eco1-synth: eco1-sources
	$(ECO_MAKE) synth

eco1-layout: $(ECO_DATABASE)

$(eval $(call content_stamp,$(ECO_FINAL_DIR)/$(DESIGN).sha256,$(FINAL_DIR)/$(DESIGN).odb flow/eco_counters.tcl $(ROUTE_COMMON)))
$(ECO_DATABASE): $(ECO_FINAL_DIR)/$(DESIGN).sha256
	$(call layout,flow/eco_counters.tcl,$(FINAL_DIR)/$(DESIGN).odb,$(basename $@))
	@grep '^eco:' $(basename $@).log

eco1-equiv: eco1-synth eco1-layout
	$(ECO_MAKE) equiv-place EQUIV_NETLIST=$(ECO_DIR)/checks/final/$(DESIGN).v

eco1-own-checks: eco1-synth eco1-layout
	$(ECO_MAKE) eco1-own-checks-run

# any target of the sub-make on the change as built, for the sign-off command's faults
eco1-run-%:
	$(ECO_MAKE) $*

# the committed views of release 1.1, which its sign-off run compares with the ones just built
eco1-views-commit:
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_DIR)/views/$(DESIGN).lef $(ECO_DIR)/views/$(DESIGN)_*_*.lib $(ECO_VIEWS)/

else

eco1-outputs: $(FINAL_DIR)/func_slack.rpt $(FINAL_DIR)/shift_slack.rpt $(FINAL_GDS) views

eco1-netlist: $(CHECK_NETLIST)

eco1-own-checks-run:
	@passed=0; failed=0; for check in $(ECO_OWN_CHECKS); do \
	  if $(ECO_MAKE) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "eco1-own-checks: $$check failed"; fi; \
	done; echo "eco1-own-checks: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

endif

# checks that read the sub-make's folders, also for the layouts of later releases that share them
eco1-check-floorplan:
	@mkdir -p $(CHECKS_DIR)
	@PLACED_DEF=$(CHECKS_DIR)/placed.def $(call read_database,scripts/write_placed_def.tcl,$(CHECK_DATABASE),$(CHECKS_DIR)/placed_def.log) || \
	  { tail -5 $(CHECKS_DIR)/placed_def.log; exit 1; }
	@DEF=$(CHECKS_DIR)/placed.def openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan.log 2>&1; \
	  status=$$?; grep '^check_floorplan' $(CHECKS_DIR)/floorplan.log || tail -5 $(CHECKS_DIR)/floorplan.log; \
	  [ $$status -eq 0 ] && grep -qx 'check_floorplan: PASS' $(CHECKS_DIR)/floorplan.log

eco1-check-four-state:
	$(MAKE) --no-print-directory -C tests/smoke four-state BUILD_DIR=$(abspath $(CHECKS_DIR))/four_state \
	  THREADS=$(THREADS) RTL="$(abspath $(RTL_FILES))"
