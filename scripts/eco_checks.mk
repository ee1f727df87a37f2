# checks of a metal-only change that the sign-off command does not make: the supply grid kept shape for shape,
# and DRC on clips around the changed nets. Both default to release 1.3 against the spare-cell trial, and
# build nothing: the DEF and GDS they compare must exist
SUPPLY_START_DEF ?= $(FAST2_DIR)/flow/final/$(DESIGN).def
SUPPLY_DEF ?= $(SPARE_TRIAL_DIR)/$(DESIGN).def
BAD_SUPPLY := tests/cases/supply

CLIP_START_DEF ?= $(FAST2_DIR)/flow/final/$(DESIGN).def
CLIP_START_GDS ?= $(FAST2_DIR)/flow/final/$(DESIGN).gds
CLIP_DEF ?= $(SPARE_TRIAL_DIR)/$(DESIGN).def
CLIP_GDS ?= $(SPARE_TRIAL_DIR)/$(DESIGN).gds
CLIP_MARGIN_UM ?= 2
CLIP_DIR = $(CHECKS_DIR)/drc_clip
CLIP_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CLIP_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
# runs of the deck side by side, one CPU each: the make's thread count, and two at least
CLIP_JOBS ?= $(if $(filter 1,$(THREADS)),2,$(THREADS))
BAD_CLIP := tests/cases/drc_clip

.PHONY: compare-supply compare-supply-bad drc-clip drc-clip-nets drc-clip-bad

# every supply net of SPECIALNETS, shape for shape, and the vias that it uses
compare-supply:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/compare_supply.py $(SUPPLY_START_DEF) $(SUPPLY_DEF) > $(CHECKS_DIR)/supply.log; status=$$?; \
	  cat $(CHECKS_DIR)/supply.log; [ $$status -eq 0 ] && grep -qx 'compare_supply: PASS' $(CHECKS_DIR)/supply.log

# the expected lines hold release 1.3's shape counts and strap, so the start must be release 1.3
compare-supply-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	awk -f $(BAD_SUPPLY)/moved_strap.awk $(SUPPLY_START_DEF) > $(CHECKS_DIR)/bad/moved_strap.def
	@if python3 scripts/compare_supply.py $(SUPPLY_START_DEF) $(CHECKS_DIR)/bad/moved_strap.def \
	    > $(CHECKS_DIR)/bad/moved_strap.log 2>&1; then \
	  echo "compare-supply-bad: the check passed a moved VDD strap"; exit 1; fi
	@while read -r line; do \
	  grep -qxF "$$line" $(CHECKS_DIR)/bad/moved_strap.log || { echo "compare-supply-bad: missing: $$line"; exit 1; }; \
	done < $(BAD_SUPPLY)/expected.txt
	@rm $(CHECKS_DIR)/bad/moved_strap.def
	@echo "compare-supply-bad: failed as expected"

# the deck on both layouts' clips around every changed net; a marker of the changed clip that the start clip
# lacks fails. A GDS that lacks a changed net's wires and vias shows another layout, so it fails too
# $(1) changed GDS, $(2) folder, $(3) further options
drc_clip = $(CLIP_PYTHON) scripts/drc_clip.py --start-def $(CLIP_START_DEF) --start-gds $(CLIP_START_GDS) \
	--def $(CLIP_DEF) --gds $(1) --lef $(KIT_LEFS) --deck $(CLIP_DECK) --margin $(CLIP_MARGIN_UM) --jobs $(CLIP_JOBS) --out $(2) $(3)

define clip_inputs
	@for file in $(CLIP_START_DEF) $(CLIP_START_GDS) $(CLIP_DEF) $(CLIP_GDS) $(CLIP_DECK); do \
	  [ -f $$file ] || { echo "$@: no $$file"; exit 1; }; done
endef

drc-clip:
	$(clip_inputs)
	@mkdir -p $(CLIP_DIR) && rm -f $(CLIP_DIR)/report.txt
	@$(call drc_clip,$(CLIP_GDS),$(CLIP_DIR)); status=$$?; \
	  [ $$status -eq 0 ] && grep -qx 'drc_clip: PASS' $(CLIP_DIR)/report.txt

# the changed nets alone, into CLIP_NETS_DIR/changed_nets.txt
CLIP_NETS_DIR ?= $(CLIP_DIR)

drc-clip-nets:
	$(clip_inputs)
	@mkdir -p $(CLIP_NETS_DIR)
	@$(call drc_clip,$(CLIP_GDS),$(CLIP_NETS_DIR),--nets-only) > $(CLIP_NETS_DIR)/nets.log || \
	  { cat $(CLIP_NETS_DIR)/nets.log; exit 1; }

# a short M2 block 10 nm from a changed wire in a copy of the changed GDS
drc-clip-bad:
	$(clip_inputs)
	@mkdir -p $(CHECKS_DIR)/bad/drc_clip
	@$(call drc_clip,$(CLIP_GDS),$(CHECKS_DIR)/bad/drc_clip,--nets-only) > $(CHECKS_DIR)/bad/drc_clip/nets.log || \
	  { cat $(CHECKS_DIR)/bad/drc_clip/nets.log; exit 1; }
	$(CLIP_PYTHON) $(BAD_CLIP)/spacing_break.py $(CLIP_GDS) $(CHECKS_DIR)/bad/drc_clip/spacing_break.gds \
	  --def $(CLIP_DEF) --nets $(CHECKS_DIR)/bad/drc_clip/changed_nets.txt
	@if $(call drc_clip,$(CHECKS_DIR)/bad/drc_clip/spacing_break.gds,$(CHECKS_DIR)/bad/drc_clip) \
	    > $(CHECKS_DIR)/bad/drc_clip/drc_clip.log 2>&1; then \
	  echo "drc-clip-bad: the check passed an M2 block at 10 nm from a changed wire"; exit 1; fi
	@while read -r line; do \
	  grep -qxF "$$line" $(CHECKS_DIR)/bad/drc_clip/report.txt || { echo "drc-clip-bad: missing: $$line"; exit 1; }; \
	done < $(BAD_CLIP)/expected.txt
	@grep '^drc_clip: new\|^drc_clip:   new' $(CHECKS_DIR)/bad/drc_clip/report.txt
	@rm $(CHECKS_DIR)/bad/drc_clip/spacing_break.gds
	@echo "drc-clip-bad: failed as expected"
