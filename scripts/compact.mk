# release 2.0, the compact derivative: release 1.4's function (the patched copy of releases 1.1 and 1.4)
# laid out afresh at 645 ps in 90% of release 1.3's area, in a folder of its own, with flow/compact.tcl read
# after release 1.3's settings. Its ports, pin edges and pin order are compared with release 1.3's
COMPACT_DIR ?= build/compact
COMPACT_SIGNOFF_DIR ?= build/signoff/classifier_compact
COMPACT_PINS_REFERENCE ?= $(FAST2_DIR)/flow/final/$(DESIGN).def
COMPACT_OWN_CHECKS := $(FAST2_OWN_CHECKS) check-spares check-hold-margin
# spare cells of release 2.0: 64 clusters, of which the APB completer's one and the command engine's two
# hold 18 cells (four AO22 and four flops) and the rest 12
COMPACT_SPARE_TOTAL := 786
COMPACT_ARGS = FAST_DIR=$(COMPACT_DIR) FAST_SETTINGS=flow/compact.tcl FAST_INCLUDES="flow/fast.tcl flow/fast2.tcl" \
	FAST_VIEWS=views/2.0 FAST_SOURCE_DIR=$(ECO3_DIR) FAST_SOURCES=eco3-sources \
	FAST_PINS_REFERENCE=$(COMPACT_PINS_REFERENCE) FAST_PINS_COMPARE=scripts/compare_pin_order.py \
	FAST_OWN_CHECKS="$(COMPACT_OWN_CHECKS)" ROUTED_ECO=flow/eco_routed.tcl HOLD_AREA_LIMIT=$(FAST2_HOLD_AREA_LIMIT) \
	SPARE_TOTAL=$(COMPACT_SPARE_TOTAL)

.PHONY: compact compact-check-pins-bad

ifneq ($(FLOW_DIR),$(FAST_FLOW_DIR))

# every target of the grade on release 2.0's folder and settings: make compact, compact-own-checks,
# compact-ci-checks, compact-views-commit, compact-run-TARGET
compact:
	$(MAKE) --no-print-directory fast $(COMPACT_ARGS)

compact-%:
	$(MAKE) --no-print-directory fast-$* $(COMPACT_ARGS)

# the pin comparison on a copy of the pin stage's DEF with two neighbouring result pins swapped
BAD_PIN_ORDER := tests/cases/pin_order
COMPACT_PINS_DEF := $(COMPACT_DIR)/flow/floorplan/3_pins.def

compact-check-pins-bad:
	@for file in $(COMPACT_PINS_REFERENCE) $(COMPACT_PINS_DEF); do [ -f $$file ] || { echo "$@: no $$file"; exit 1; }; done
	@mkdir -p $(COMPACT_DIR)/checks/bad
	awk -f $(BAD_PIN_ORDER)/swap_pins.awk $(COMPACT_PINS_DEF) $(COMPACT_PINS_DEF) > $(COMPACT_DIR)/checks/bad/swapped_pins.def
	@if python3 scripts/compare_pin_order.py $(COMPACT_PINS_REFERENCE) $(COMPACT_DIR)/checks/bad/swapped_pins.def \
	    > $(COMPACT_DIR)/checks/bad/pin_order.log; then \
	  echo "$@: the check passed two swapped pins"; exit 1; fi
	@while read -r line; do \
	  grep -qxF "$$line" $(COMPACT_DIR)/checks/bad/pin_order.log || { echo "$@: missing: $$line"; exit 1; }; \
	done < $(BAD_PIN_ORDER)/expected.txt
	@echo "$@: failed as expected"

endif

# generated tables of the integration notes: release 2.0's pins by edge, and its port arcs against
# release 1.4's committed views at each corner of the functional mode
COMPACT_PIN_TABLE := doc/pins_2.0.rst
COMPACT_ARC_TABLES := doc/port_arcs_2.0_SS.rst doc/port_arcs_2.0_FF.rst

.PHONY: compact-tables

compact-tables: $(COMPACT_DIR)/flow/final/$(DESIGN).def
	python3 scripts/pin_table.py $< --title "Signal pins of release 2.0" > $(COMPACT_PIN_TABLE)
	for corner in SS FF; do \
	  python3 scripts/port_arcs.py views/1.4/$(DESIGN)_func_$$corner.lib views/2.0/$(DESIGN)_func_$$corner.lib \
	    --names "release 1.4" "release 2.0" --title "Port arcs at $$corner, functional mode" \
	    > doc/port_arcs_2.0_$$corner.rst || exit 1; \
	done
