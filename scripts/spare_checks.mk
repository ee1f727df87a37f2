# spare cells of the routed DEF against the spare settings of GRADE_SETTINGS. Nothing is built from here:
# the DEF must exist
SPARE_TOTAL ?= 780
# spare cells that a metal-only change connects on purpose
SPARES_IN_USE ?=
BAD_SPARES := tests/cases/spares

.PHONY: check-spares check-spares-bad

# $(1) DEF, $(2) log
check_spares = python3 scripts/check_spares.py $(1) --settings $(GRADE_SETTINGS) --lef $(KIT_LEFS) \
	--total $(SPARE_TOTAL) $(if $(strip $(SPARES_IN_USE)),--in-use $(SPARES_IN_USE)) > $(2) 2>&1

define spare_settings
	@[ -n "$(GRADE_SETTINGS)" ] || { echo "$@: no settings file with spare_clusters (GRADE_SETTINGS)"; exit 1; }
endef

check-spares:
	$(spare_settings)
	@mkdir -p $(CHECKS_DIR)
	@$(call check_spares,$(FINAL_DEF),$(CHECKS_DIR)/spares.log); status=$$?; \
	  cat $(CHECKS_DIR)/spares.log; [ $$status -eq 0 ] && grep -qx 'check_spares: PASS' $(CHECKS_DIR)/spares.log

# a spare XOR removed and the ops cluster moved 200 um east; the expected lines hold no layout's figures, and
# the count line follows the grade's total
check-spares-bad:
	$(spare_settings)
	@mkdir -p $(CHECKS_DIR)/bad
	awk -f $(BAD_SPARES)/broken_spares.awk $(FINAL_DEF) > $(CHECKS_DIR)/bad/broken_spares.def
	@if $(call check_spares,$(CHECKS_DIR)/bad/broken_spares.def,$(CHECKS_DIR)/bad/spares.log); then \
	  echo "check-spares-bad: the check passed a DEF without a spare XOR and with a cluster moved away"; exit 1; fi
	@while read -r line; do \
	  grep -qxF "$$line" $(CHECKS_DIR)/bad/spares.log || { echo "check-spares-bad: missing: $$line"; exit 1; }; \
	done < $(BAD_SPARES)/expected.txt
	@line="check_spares: $$(( $(SPARE_TOTAL) - 1 )) spare cells, $(SPARE_TOTAL) expected"; \
	  grep -qxF "$$line" $(CHECKS_DIR)/bad/spares.log || { echo "check-spares-bad: missing: $$line"; exit 1; }
	@grep -xF -f $(BAD_SPARES)/expected.txt $(CHECKS_DIR)/bad/spares.log
	@rm $(CHECKS_DIR)/bad/broken_spares.def
	@echo "check-spares-bad: failed as expected"
