# timing views of the routed block for chip integration, and the check of its Liberty models
VIEWS_DIR ?= build/views
CHECKS_DIR ?= build/checks
VIEW_MODES := func shift
VIEW_CORNERS := SS FF
VIEW_WORK := $(VIEWS_DIR)/work
TIMING_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
TIMING_VIEWS := $(TIMING_MODELS) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) $(VIEWS_DIR)/$(DESIGN).v
TIMING_CHECK_DIR := $(CHECKS_DIR)/timing_model
# the constraints of each mode, which a grade gives as its own
view_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC))
BAD_TIMING_MODEL := tests/cases/timing_model

# drivers behind which the input hold of the models must be no kinder than the block's own: empty for the
# release 1.0 models, kit for release 1.1, or a list of buffers and inverters of the kit. kit takes every
# buffer and inverter of the three flavours but the sub-unit drives, which the platform bars.
MODEL_HOLD_DRIVERS ?=
KIT_DRIVER_CELLS := INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13 CKINVDCx5p33 CKINVDCx6p67 CKINVDCx8 \
	CKINVDCx9p33 CKINVDCx10 CKINVDCx11 CKINVDCx12 CKINVDCx14 CKINVDCx16 CKINVDCx20 BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 \
	BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
HOLD_DRIVERS := $(strip $(if $(filter kit,$(MODEL_HOLD_DRIVERS)), \
	$(foreach flavour,R L SL,$(addsuffix _ASAP7_75t_$(flavour),$(KIT_DRIVER_CELLS))),$(MODEL_HOLD_DRIVERS)))

.PHONY: views-timing views-timing-commit check-timing-model check-timing-model-bad check-timing-model-bad-hold

views-timing: $(TIMING_VIEWS)

# one session a mode and corner, with only that corner's libraries loaded; beside the model it leaves the
# constraints as resolved there and the block's timing at the ports, and the functional session the SPEF.
# With hold drivers the session writes the model into the work folder and its input hold arcs are raised
# in a second step.
# $(1) mode, $(2) corner
define timing_model_session
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib $(VIEW_WORK)/$(DESIGN)_$(1)_$(2).sdc $(VIEW_WORK)/$(DESIGN)_$(1)_$(2).txt \
  $(if $(filter func,$(1)),$(VIEWS_DIR)/$(DESIGN)_$(2).spef) &: $(FINAL_DIR)/$(DESIGN).odb scripts/write_timing_model.tcl \
  $(call view_sdc,$(1)) flow/settings.tcl $(if $(HOLD_DRIVERS),scripts/model_hold_margin.tcl scripts/model_cell.tcl)
	@mkdir -p $(VIEW_WORK)
	@MODE=$(1) CORNER=$(2) THREADS=$(THREADS) MODE_SDC=$(call view_sdc,$(1)) \
	  LIBERTY=$(if $(HOLD_DRIVERS),$(VIEW_WORK)/$(DESIGN)_$(1)_$(2)_written.lib,$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib) \
	  CONSTRAINTS=$(VIEW_WORK)/$(DESIGN)_$(1)_$(2).sdc PORT_TIMING=$(VIEW_WORK)/$(DESIGN)_$(1)_$(2).txt \
	  $(if $(filter func,$(1)),SPEF=$(VIEWS_DIR)/$(DESIGN)_$(2).spef) $(if $(HOLD_DRIVERS),HOLD_DRIVERS="$(HOLD_DRIVERS)") \
	  $$(call read_database,scripts/write_timing_model.tcl,$(FINAL_DIR)/$(DESIGN).odb,$(VIEW_WORK)/$(DESIGN)_$(1)_$(2).log) || \
	  { tail -5 $(VIEW_WORK)/$(DESIGN)_$(1)_$(2).log; exit 1; }
	$(if $(HOLD_DRIVERS),@$(call model_hold_margin,$(1),$(2)))
	@echo "views-timing: $(DESIGN)_$(1)_$(2).lib"
endef

# $(1) mode, $(2) corner
model_hold_margin = MODE=$(1) CORNER=$(2) LIBERTY=$(VIEW_WORK)/$(DESIGN)_$(1)_$(2)_written.lib \
	OUTPUT=$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib CONSTRAINTS=$(VIEW_WORK)/$(DESIGN)_$(1)_$(2).sdc \
	PORT_TIMING=$(VIEW_WORK)/$(DESIGN)_$(1)_$(2).txt WRAPPER=$(VIEW_WORK)/$(DESIGN)_$(1)_$(2)_top.v \
	HOLD_DRIVERS="$(HOLD_DRIVERS)" sta -exit -no_init -threads $(THREADS) scripts/model_hold_margin.tcl \
	> $(VIEW_WORK)/$(DESIGN)_$(1)_$(2)_hold.log 2>&1; status=$$$$?; \
	grep '^model_hold_margin' $(VIEW_WORK)/$(DESIGN)_$(1)_$(2)_hold.log || tail -5 $(VIEW_WORK)/$(DESIGN)_$(1)_$(2)_hold.log; \
	exit $$$$status
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model_session,$(mode),$(corner)))))

# the constraints of each mode as the slow session resolved them, and the netlist without physical cells
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEW_WORK)/$(DESIGN)_%_SS.sdc
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(FINAL_DIR)/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/$(DESIGN).v $@

# the committed copies, which the sign-off run compares with the ones just built
views-timing-commit: $(TIMING_MODELS)
	@mkdir -p views
	cp $(TIMING_MODELS) views/

# each model read as a cell under the block's port budgets, against the block's timing at its ports; the
# checks take the views as built, and refuse one older than the routed database, so that they never start
# the flow's stages
TIMING_CHECK_INPUTS := $(TIMING_MODELS) $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	$(VIEW_WORK)/$(DESIGN)_$(mode)_$(corner).sdc $(VIEW_WORK)/$(DESIGN)_$(mode)_$(corner).txt))

define timing_views_current
	@for file in $(TIMING_CHECK_INPUTS); do \
	  [ -f $$file ] || { echo "$@: no $$file, run make views-timing"; exit 1; }; \
	  ! [ $(FINAL_DIR)/$(DESIGN).odb -nt $$file ] || { echo "$@: $$file is older than the routed database"; exit 1; }; \
	done
endef

# $(1) mode, $(2) corner, $(3) model, $(4) log and wrapper, without extension
check_timing_model = MODE=$(1) CORNER=$(2) LIBERTY=$(3) CONSTRAINTS=$(VIEW_WORK)/$(DESIGN)_$(1)_$(2).sdc \
	PORT_TIMING=$(VIEW_WORK)/$(DESIGN)_$(1)_$(2).txt WRAPPER=$(4)_top.v $(if $(HOLD_DRIVERS),HOLD_DRIVERS="$(HOLD_DRIVERS)") \
	sta -exit -no_init -threads $(THREADS) scripts/check_timing_model.tcl > $(4).log 2>&1

check-timing-model:
	$(timing_views_current)
	@mkdir -p $(TIMING_CHECK_DIR)
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  base=$(TIMING_CHECK_DIR)/$${mode}_$${corner}; \
	  $(call check_timing_model,$${mode},$${corner},$(VIEWS_DIR)/$(DESIGN)_$${mode}_$${corner}.lib,$${base}); \
	  grep '^check_timing_model' $${base}.log || tail -5 $${base}.log; \
	  grep -qx "check_timing_model: $${mode} $${corner}: PASS" $${base}.log || status=1; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "check_timing_model: PASS"; else echo "check_timing_model: FAIL"; exit 1; fi

check-timing-model-bad: $(if $(HOLD_DRIVERS),check-timing-model-bad-hold)
	$(timing_views_current)
	@rm -rf $(TIMING_CHECK_DIR)/bad && mkdir -p $(TIMING_CHECK_DIR)/bad
	awk -f $(BAD_TIMING_MODEL)/late_output.awk $(VIEWS_DIR)/$(DESIGN)_func_SS.lib > $(TIMING_CHECK_DIR)/bad/late_output.lib
	@! cmp -s $(VIEWS_DIR)/$(DESIGN)_func_SS.lib $(TIMING_CHECK_DIR)/bad/late_output.lib || \
	  { echo "check-timing-model-bad: the model was not changed"; exit 1; }
	@if $(call check_timing_model,func,SS,$(TIMING_CHECK_DIR)/bad/late_output.lib,$(TIMING_CHECK_DIR)/bad/late_output); then \
	  echo "check-timing-model-bad: the check passed a clock-to-output arc 20 ps late"; exit 1; fi
	@while read -r line; do \
	  grep -qxF "$$line" $(TIMING_CHECK_DIR)/bad/late_output.log || { echo "check-timing-model-bad: missing: $$line"; exit 1; }; \
	done < $(BAD_TIMING_MODEL)/expected.txt
	@echo "check-timing-model-bad: failed as expected"

check-timing-model-bad-hold:
	@[ -n "$(HOLD_DRIVERS)" ] || { echo "$@: the hold rule holds release 1.1 models, set MODEL_HOLD_DRIVERS"; exit 1; }
	$(timing_views_current)
	@rm -rf $(TIMING_CHECK_DIR)/bad_hold && mkdir -p $(TIMING_CHECK_DIR)/bad_hold
	awk -f $(BAD_TIMING_MODEL)/kind_hold.awk $(VIEWS_DIR)/$(DESIGN)_func_FF.lib > $(TIMING_CHECK_DIR)/bad_hold/kind_hold.lib
	@! cmp -s $(VIEWS_DIR)/$(DESIGN)_func_FF.lib $(TIMING_CHECK_DIR)/bad_hold/kind_hold.lib || \
	  { echo "$@: the model was not changed"; exit 1; }
	@if $(call check_timing_model,func,FF,$(TIMING_CHECK_DIR)/bad_hold/kind_hold.lib,$(TIMING_CHECK_DIR)/bad_hold/kind_hold); then \
	  echo "$@: the check passed an input hold arc 10 ps kinder"; exit 1; fi
	@while read -r line; do \
	  grep -qxF "$$line" $(TIMING_CHECK_DIR)/bad_hold/kind_hold.log || { echo "$@: missing: $$line"; exit 1; }; \
	done < $(BAD_TIMING_MODEL)/kind_hold.txt
	@echo "$@: failed as expected"
