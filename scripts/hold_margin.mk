# hold at the fast corner against the margin kept for flat chip timing, from the final stage's slack reports
HOLD_MARGIN_PS ?= 10
BAD_HOLD_MARGIN := tests/cases/hold_margin

.PHONY: check-hold-margin check-hold-margin-bad

check_hold_margin = python3 scripts/check_hold_margin.py $(1) --clocks $(clock_ports) --margin-ps $(HOLD_MARGIN_PS)
clock_ports := core_clk bus_clk apb_pclk

# the reports are read as the final stage left them, and not rebuilt from here
HOLD_MARGIN_REPORTS = $(FINAL_DIR)/func_slack.rpt $(FINAL_DIR)/shift_slack.rpt

check-hold-margin:
	@mkdir -p $(CHECKS_DIR)
	@$(call check_hold_margin,$(HOLD_MARGIN_REPORTS)) > $(CHECKS_DIR)/hold_margin.log; status=$$?; \
	  cat $(CHECKS_DIR)/hold_margin.log; [ $$status -eq 0 ] && grep -qx 'check_hold_margin: PASS' $(CHECKS_DIR)/hold_margin.log

# the functional report with bus_clk's hold at +9.9 ps; the expected lines are looked for within the lines
check-hold-margin-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	sed -f $(BAD_HOLD_MARGIN)/low_hold.sed $(FINAL_DIR)/func_slack.rpt > $(CHECKS_DIR)/bad/low_hold.rpt
	@! cmp -s $(FINAL_DIR)/func_slack.rpt $(CHECKS_DIR)/bad/low_hold.rpt || { echo "$@: the report was not changed"; exit 1; }
	@if $(call check_hold_margin,$(CHECKS_DIR)/bad/low_hold.rpt) > $(CHECKS_DIR)/bad/hold_margin.log; then \
	  echo "$@: the check passed a hold slack of +9.9 ps"; exit 1; fi
	@while read -r line; do \
	  grep -qF "$$line" $(CHECKS_DIR)/bad/hold_margin.log || { echo "$@: missing: $$line"; exit 1; }; \
	done < $(BAD_HOLD_MARGIN)/expected.txt
	@echo "$@: failed as expected"
