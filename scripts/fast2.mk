# release 1.3, the grade's production layout: release 1.1's RTL laid out afresh at 645 ps by the grade's own
# targets, in a folder of its own, with flow/fast2.tcl read after the grade's settings; its pins are compared
# with release 1.2's, whose place on the chip it takes
FAST2_DIR ?= build/fast2
FAST2_SIGNOFF_DIR ?= build/signoff/classifier_fast2
FAST2_PINS_REFERENCE ?= $(FAST_FINAL_DIR)/$(DESIGN).def
FAST2_OWN_CHECKS := $(FAST_OWN_CHECKS) hold-cells
# hold cells of the release in um2, so that the spare cells fit inside the cell-area goal
FAST2_HOLD_AREA_LIMIT := 540
FAST2_ARGS = FAST_DIR=$(FAST2_DIR) FAST_SETTINGS=flow/fast2.tcl FAST_INCLUDES=flow/fast.tcl FAST_VIEWS=views/1.3 \
	FAST_PINS_REFERENCE=$(FAST2_PINS_REFERENCE) FAST_OWN_CHECKS="$(FAST2_OWN_CHECKS)" ROUTED_ECO=flow/eco_routed.tcl \
	HOLD_AREA_LIMIT=$(FAST2_HOLD_AREA_LIMIT)

.PHONY: fast2

ifneq ($(FLOW_DIR),$(FAST_FLOW_DIR))

# every target of the grade, on release 1.3's folder and settings: make fast2, fast2-own-checks,
# fast2-ci-checks, fast2-views-commit, fast2-run-TARGET
fast2:
	$(MAKE) --no-print-directory fast $(FAST2_ARGS)

fast2-%:
	$(MAKE) --no-print-directory fast-$* $(FAST2_ARGS)

endif
