# block abstract for chip integration, written from the routed database, and its check
VIEWS_DIR ?= build/views
CHECKS_DIR ?= build/checks
ABSTRACT := $(VIEWS_DIR)/$(DESIGN).lef
ABSTRACT_CHECK_DIR := $(CHECKS_DIR)/abstract
BAD_ABSTRACT := tests/cases/abstract

.PHONY: views-lef views-lef-commit check-abstract check-abstract-bad

views-lef: $(ABSTRACT)

$(ABSTRACT): $(FINAL_DIR)/$(DESIGN).odb scripts/write_abstract.tcl flow/settings.tcl flow/rules.tcl
	@mkdir -p $(@D)
	@ABSTRACT=$@ $(call read_database,scripts/write_abstract.tcl,$<,$(VIEWS_DIR)/$(DESIGN)_lef.log) || \
	  { tail -5 $(VIEWS_DIR)/$(DESIGN)_lef.log; exit 1; }
	@grep '^write_abstract' $(VIEWS_DIR)/$(DESIGN)_lef.log

# the committed copy, which the sign-off run compares with the one just built
views-lef-commit: $(ABSTRACT)
	@mkdir -p views
	cp $(ABSTRACT) views/$(DESIGN).lef

# $(1) abstract, $(2) folder of the check
check_abstract = ABSTRACT=$(1) NETLIST=$(FINAL_DIR)/$(DESIGN).v TECH_LEF=$(firstword $(KIT_LEFS)) WORK_DIR=$(2) \
	openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_abstract.tcl > $(2)/check.log 2>&1

# the checks take the abstract as built, and refuse one older than the routed database, so that they
# never start the flow's stages
define abstract_current
	@[ -f $(ABSTRACT) ] || { echo "$@: no $(ABSTRACT), run make views-lef"; exit 1; }
	@! [ $(FINAL_DIR)/$(DESIGN).odb -nt $(ABSTRACT) ] || { echo "$@: $(ABSTRACT) is older than the routed database"; exit 1; }
endef

check-abstract:
	$(abstract_current)
	@rm -rf $(ABSTRACT_CHECK_DIR)/clean && mkdir -p $(ABSTRACT_CHECK_DIR)/clean
	@$(call check_abstract,$(ABSTRACT),$(ABSTRACT_CHECK_DIR)/clean); status=$$?; \
	  grep '^check_abstract' $(ABSTRACT_CHECK_DIR)/clean/check.log || tail -5 $(ABSTRACT_CHECK_DIR)/clean/check.log; \
	  [ $$status -eq 0 ] && grep -qx 'check_abstract: PASS' $(ABSTRACT_CHECK_DIR)/clean/check.log

check-abstract-bad:
	$(abstract_current)
	@rm -rf $(ABSTRACT_CHECK_DIR)/bad && mkdir -p $(ABSTRACT_CHECK_DIR)/bad
	sed -f $(BAD_ABSTRACT)/blocked_track.sed $(ABSTRACT) > $(ABSTRACT_CHECK_DIR)/bad/blocked_track.lef
	@! cmp -s $(ABSTRACT) $(ABSTRACT_CHECK_DIR)/bad/blocked_track.lef || { echo "check-abstract-bad: the abstract was not changed"; exit 1; }
	@if $(call check_abstract,$(ABSTRACT_CHECK_DIR)/bad/blocked_track.lef,$(ABSTRACT_CHECK_DIR)/bad); then \
	  echo "check-abstract-bad: the check passed an obstruction on a reserved track and a pin on the wrong layer"; exit 1; fi
	@while read -r line; do \
	  grep -qxF "$$line" $(ABSTRACT_CHECK_DIR)/bad/check.log || { echo "check-abstract-bad: missing: $$line"; exit 1; }; \
	done < $(BAD_ABSTRACT)/expected.txt
	@echo "check-abstract-bad: failed as expected"
