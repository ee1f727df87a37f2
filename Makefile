# flow variables
DESIGN := classifier
THREADS ?= 8
FLOW_DIR ?= build/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC ?= constraints/classifier_func.sdc
SHIFT_SDC ?= constraints/classifier_shift.sdc
SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
PLACE_DIR := $(FLOW_DIR)/place
PLACED_DEF := $(PLACE_DIR)/$(DESIGN).def
# a speed grade's own settings, read after the release's; none for the releases themselves
GRADE_SETTINGS ?=
# settings files that a grade's own file reads first
GRADE_INCLUDES ?=
# the scripts that time a database read the functional constraints and a grade's settings from these
export FUNC_SDC GRADE_SETTINGS
LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl $(FUNC_SDC) $(GRADE_SETTINGS) $(GRADE_INCLUDES)

include tools/tools.mk

.PHONY: all synth floorplan place check-floorplan check-floorplan-bad FORCE
.DELETE_ON_ERROR:

all: place

# a stage is redone when the content of its inputs changes: each has a stamp file holding their sums,
# rewritten only when a sum differs. The sums go to a file of each make's own first, because CI runs
# makes side by side after the flow and a shared file would let one make remove it under another
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sums=$$$$(mktemp $$@.XXXXXX) && sha256sum $(2) > $$$$sums && \
	  if cmp -s $$$$sums $$@; then rm $$$$sums; else chmod 644 $$$$sums && mv $$$$sums $$@; fi
endef

# synthesis
synth: $(SYNTH_NETLIST)

$(eval $(call content_stamp,$(SYNTH_DIR)/inputs.sha256,$(RTL_FILES) tools/synth.tcl flow/settings.tcl $(FUNC_SDC) $(GRADE_SETTINGS) $(GRADE_INCLUDES)))
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(synthesize)

# floorplan: outline and scan flops, macros and taps, pins, power grid, reserved tracks
floorplan: $(FLOORPLAN_DIR)/5_tracks.odb

$(eval $(call content_stamp,$(FLOORPLAN_DIR)/1_outline.sha256,$(SYNTH_NETLIST) flow/floorplan.tcl flow/scan.tcl $(LAYOUT_COMMON)))
$(FLOORPLAN_DIR)/1_outline.odb: $(FLOORPLAN_DIR)/1_outline.sha256
	$(call layout,flow/floorplan.tcl,$(SYNTH_NETLIST),$(basename $@))

$(eval $(call content_stamp,$(FLOORPLAN_DIR)/2_macros.sha256,$(FLOORPLAN_DIR)/1_outline.odb flow/macros.tcl $(LAYOUT_COMMON)))
$(FLOORPLAN_DIR)/2_macros.odb: $(FLOORPLAN_DIR)/2_macros.sha256
	$(call layout,flow/macros.tcl,$(FLOORPLAN_DIR)/1_outline.odb,$(basename $@))

$(eval $(call content_stamp,$(FLOORPLAN_DIR)/3_pins.sha256,$(FLOORPLAN_DIR)/2_macros.odb flow/pins.tcl $(LAYOUT_COMMON)))
$(FLOORPLAN_DIR)/3_pins.odb: $(FLOORPLAN_DIR)/3_pins.sha256
	$(call layout,flow/pins.tcl,$(FLOORPLAN_DIR)/2_macros.odb,$(basename $@))

$(eval $(call content_stamp,$(FLOORPLAN_DIR)/4_grid.sha256,$(FLOORPLAN_DIR)/3_pins.odb flow/pdn.tcl flow/rules.tcl $(LAYOUT_COMMON)))
$(FLOORPLAN_DIR)/4_grid.odb: $(FLOORPLAN_DIR)/4_grid.sha256
	$(call layout,flow/pdn.tcl,$(FLOORPLAN_DIR)/3_pins.odb,$(basename $@))

$(eval $(call content_stamp,$(FLOORPLAN_DIR)/5_tracks.sha256,$(FLOORPLAN_DIR)/4_grid.odb flow/tracks.tcl flow/rules.tcl $(LAYOUT_COMMON)))
$(FLOORPLAN_DIR)/5_tracks.odb: $(FLOORPLAN_DIR)/5_tracks.sha256
	$(call layout,flow/tracks.tcl,$(FLOORPLAN_DIR)/4_grid.odb,$(basename $@))

# placement: a first global placement and the scan chains by location, then the timed placement
place: $(PLACE_DIR)/$(DESIGN).odb

$(eval $(call content_stamp,$(PLACE_DIR)/1_scan.sha256,$(FLOORPLAN_DIR)/5_tracks.odb flow/scan_chains.tcl flow/scan.tcl flow/rules.tcl $(LAYOUT_COMMON)))
$(PLACE_DIR)/1_scan.odb: $(PLACE_DIR)/1_scan.sha256
	$(call layout,flow/scan_chains.tcl,$(FLOORPLAN_DIR)/5_tracks.odb,$(basename $@))

$(eval $(call content_stamp,$(PLACE_DIR)/$(DESIGN).sha256,$(PLACE_DIR)/1_scan.odb flow/place.tcl flow/stage.tcl flow/spares.tcl flow/rules.tcl \
  $(wildcard tools/hooks/place_touch_up.tcl) $(LAYOUT_COMMON)))
$(PLACE_DIR)/$(DESIGN).odb: $(PLACE_DIR)/$(DESIGN).sha256
	$(call layout,flow/place.tcl,$(PLACE_DIR)/1_scan.odb,$(basename $@))

# floorplan and scan targets held against the placed design, and the check seen to fail on a bad input
CHECK_DIR := $(FLOW_DIR)/check
BAD_FLOORPLAN := tests/cases/floorplan

check-floorplan: $(PLACE_DIR)/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)
	DEF=$(PLACED_DEF) openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1 || \
	  { grep '^check_floorplan' $(CHECK_DIR)/floorplan.log; exit 1; }
	@grep '^check_floorplan' $(CHECK_DIR)/floorplan.log

check-floorplan-bad: $(PLACE_DIR)/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)
	sed -f $(BAD_FLOORPLAN)/flipped_macro.sed $(PLACED_DEF) > $(CHECK_DIR)/flipped_macro.def
	@if DEF=$(CHECK_DIR)/flipped_macro.def openroad -exit -no_init scripts/check_floorplan.tcl \
	    > $(CHECK_DIR)/flipped_macro.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a flipped macro and a moved pin"; exit 1; fi
	@while read -r line; do \
	  grep -qxF "$$line" $(CHECK_DIR)/flipped_macro.log || { echo "check-floorplan-bad: missing: $$line"; exit 1; }; \
	done < $(BAD_FLOORPLAN)/expected.txt
	@echo "check-floorplan-bad: failed as expected"

# clock trees, routing and the final database
CTS_DIR := $(FLOW_DIR)/cts
ROUTE_DIR := $(FLOW_DIR)/route
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
ROUTE_COMMON := flow/stage.tcl flow/reports.tcl flow/rules.tcl flow/ports.tcl flow/hold.tcl flow/spares.tcl $(LAYOUT_COMMON) \
	$(layout_hooks)

.PHONY: cts global-route route final gds pictures check-rules check-rules-bad

cts: $(CTS_DIR)/$(DESIGN).odb

$(eval $(call content_stamp,$(CTS_DIR)/$(DESIGN).sha256,$(PLACE_DIR)/$(DESIGN).odb flow/cts.tcl flow/clock_plan.tcl flow/scan.tcl flow/scan_order.tcl \
	$(ROUTE_COMMON)))
$(CTS_DIR)/$(DESIGN).odb: $(CTS_DIR)/$(DESIGN).sha256
	$(call layout,flow/cts.tcl,$(PLACE_DIR)/$(DESIGN).odb,$(basename $@))

global-route: $(ROUTE_DIR)/1_global.odb

$(eval $(call content_stamp,$(ROUTE_DIR)/1_global.sha256,$(CTS_DIR)/$(DESIGN).odb flow/global_route.tcl $(ROUTE_COMMON)))
$(ROUTE_DIR)/1_global.odb: $(ROUTE_DIR)/1_global.sha256
	$(call layout,flow/global_route.tcl,$(CTS_DIR)/$(DESIGN).odb,$(basename $@))

route: $(ROUTE_DIR)/$(DESIGN).odb

$(eval $(call content_stamp,$(ROUTE_DIR)/$(DESIGN).sha256,$(ROUTE_DIR)/1_global.odb flow/detailed_route.tcl $(ROUTE_COMMON)))
$(ROUTE_DIR)/$(DESIGN).odb: $(ROUTE_DIR)/$(DESIGN).sha256
	$(call layout,flow/detailed_route.tcl,$(ROUTE_DIR)/1_global.odb,$(basename $@))

# final: the database, DEF and netlist, and the timing of each mode on extracted wires
final: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/func_slack.rpt $(FINAL_DIR)/shift_slack.rpt

# a grade may change the routed database by script before the final stage
ROUTED_ECO ?=
ROUTED_DATABASE := $(if $(ROUTED_ECO),$(ROUTE_DIR)/2_eco.odb,$(ROUTE_DIR)/$(DESIGN).odb)

ifneq ($(ROUTED_ECO),)
$(eval $(call content_stamp,$(ROUTE_DIR)/2_eco.sha256,$(ROUTE_DIR)/$(DESIGN).odb $(ROUTED_ECO) $(SHIFT_SDC) $(ROUTE_COMMON)))
$(ROUTE_DIR)/2_eco.odb: $(ROUTE_DIR)/2_eco.sha256
	SHIFT_SDC=$(SHIFT_SDC) $(call layout,$(ROUTED_ECO),$(ROUTE_DIR)/$(DESIGN).odb,$(basename $@))
	@grep '^eco:' $(basename $@).log
endif

$(eval $(call content_stamp,$(FINAL_DIR)/$(DESIGN).sha256,$(ROUTED_DATABASE) flow/final.tcl flow/power_recovery.tcl \
  $(ROUTE_COMMON)))
$(FINAL_DIR)/$(DESIGN).odb: $(FINAL_DIR)/$(DESIGN).sha256
	$(call layout,flow/final.tcl,$(ROUTED_DATABASE),$(basename $@))

$(eval $(call content_stamp,$(FINAL_DIR)/func.sha256,$(FINAL_DIR)/$(DESIGN).odb flow/report_timing.tcl $(ROUTE_COMMON)))
$(FINAL_DIR)/func_slack.rpt: $(FINAL_DIR)/func.sha256
	MODE_SDC=$(FUNC_SDC) $(call layout,flow/report_timing.tcl,$(FINAL_DIR)/$(DESIGN).odb,$(FINAL_DIR)/func)

$(eval $(call content_stamp,$(FINAL_DIR)/shift.sha256,$(FINAL_DIR)/$(DESIGN).odb flow/report_timing.tcl $(SHIFT_SDC) $(ROUTE_COMMON)))
$(FINAL_DIR)/shift_slack.rpt: $(FINAL_DIR)/shift.sha256
	MODE_SDC=$(SHIFT_SDC) $(call layout,flow/report_timing.tcl,$(FINAL_DIR)/$(DESIGN).odb,$(FINAL_DIR)/shift)

# worst endpoints of each mode with their clock arrivals, and the stages of the worst setup path, for the records
.PHONY: timing-endpoints
timing-endpoints: $(FINAL_DIR)/func_endpoints.rpt $(FINAL_DIR)/shift_endpoints.rpt

$(FINAL_DIR)/%_endpoints.rpt: $(FINAL_DIR)/$(DESIGN).odb scripts/timing_endpoints.tcl constraints/classifier_%.sdc
	@MODE_SDC=$(call view_sdc,$*) $(call read_database,scripts/timing_endpoints.tcl,$<,$(FINAL_DIR)/$*_endpoints.log); \
	  status=$$?; sed -n '/^timing_endpoints: mode/,/^timing_endpoints: done/p' $(FINAL_DIR)/$*_endpoints.log > $@; \
	  [ $$status -eq 0 ] && grep -q '^timing_endpoints: done' $@ || { rm -f $@; tail -5 $(FINAL_DIR)/$*_endpoints.log; exit 1; }

# GDS: the DEF with the drawn cells of the kit, streamed by the kit's layer map; the SRAMs have no drawn view
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
KIT_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DIR)/$(DESIGN).odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" \
	  -rd cells="$(KIT_GDS)" -rd empty='fakeram.*' -rd def_file=$(FINAL_DEF) -rd top=$(DESIGN) -rd out=$@ \
	  > $(FINAL_DIR)/gds.log 2>&1 || { grep '^merge_gds' $(FINAL_DIR)/gds.log; exit 1; }
	@grep '^merge_gds' $(FINAL_DIR)/gds.log

# pictures of the placed and the routed design
pictures: $(FINAL_DIR)/placed.png $(FINAL_DIR)/routed.png

$(FINAL_DIR)/placed.png: $(PLACE_DIR)/$(DESIGN).odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) PICTURE=$@ openroad -exit -no_init -no_splash \
	  scripts/layout_picture.tcl > $(basename $@).log 2>&1

$(FINAL_DIR)/routed.png: $(FINAL_DIR)/$(DESIGN).odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) PICTURE=$@ openroad -exit -no_init -no_splash \
	  scripts/layout_picture.tcl > $(basename $@).log 2>&1

# manufacturability rules held against the routed design, and the check seen to fail on a bad input
BAD_RULES := tests/cases/rules

check-rules: $(FINAL_DIR)/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)
	DEF=$(FINAL_DEF) openroad -exit -no_init -no_splash scripts/check_rules.tcl > $(CHECK_DIR)/rules.log 2>&1 || \
	  { grep '^check_rules' $(CHECK_DIR)/rules.log; exit 1; }
	@grep '^check_rules' $(CHECK_DIR)/rules.log

check-rules-bad: $(FINAL_DIR)/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)
	awk -f $(BAD_RULES)/break_rules.awk $(FINAL_DEF) $(FINAL_DEF) > $(CHECK_DIR)/broken_rules.def
	@if DEF=$(CHECK_DIR)/broken_rules.def openroad -exit -no_init -no_splash scripts/check_rules.tcl \
	    > $(CHECK_DIR)/broken_rules.log 2>&1; then \
	  echo "check-rules-bad: the check passed a wire on a reserved track, a low clock trunk and a crowded flop"; exit 1; fi
	@while read -r line; do \
	  grep -qxF "$$line" $(CHECK_DIR)/broken_rules.log || { echo "check-rules-bad: missing: $$line"; exit 1; }; \
	done < $(BAD_RULES)/expected.txt
	@echo "check-rules-bad: failed as expected"

include scripts/checks.mk
include scripts/picture.mk
include scripts/abstract.mk
include scripts/timing_model.mk
include scripts/integration.mk
include scripts/eco_sources.mk
include scripts/eco2_sources.mk
include scripts/eco3_sources.mk
include scripts/eco_layout.mk
include scripts/fast.mk
include scripts/fast2.mk
include scripts/compact.mk
include scripts/eco2.mk
include scripts/eco_checks.mk
include scripts/spares.mk
include scripts/release.mk
include scripts/hold_cells.mk
include scripts/hold_margin.mk
include scripts/spare_checks.mk

# continuous integration: every step of scripts/ci.sh, with a closing count
.PHONY: ci
ci:
	scripts/ci.sh

# hand-off views for chip integration, from the routed database
.PHONY: views
views: views-lef views-timing clock-insertion

# the six releases from their sources to GDS and views: release 1.0, the change of release 1.1 on its routed
# database, the 1.55 GHz grade laid out afresh as release 1.2 and as release 1.3, the metal-only change of
# release 1.4 on release 1.3's routed database, and the compact derivative, release 2.0. make signoff then
# signs off release 2.0 (the whole sign-off run of its configuration and its own checks) and holds the
# routed DEF and views of releases 1.0 to 1.4 to the digests of their release runs; make signoff-all signs
# off all six releases, and make signoff-1.4 release 1.4 alone on the five layouts it needs. Every part
# runs, and any failure fails the target. The peak disk use of the run is written to
# build/signoff/disk_peak.txt
SIGNOFF_DIR ?= build/signoff/classifier
SIGNOFF_FLAGS ?=
SIGNOFF_MAKE = $(MAKE) --no-print-directory THREADS=$(THREADS) FLOW_DIR=$(FLOW_DIR)

# beside report.json and the logs, command lines and scripts of its tools, a whole sign-off run leaves copies
# of the routed layout, its netlists and parasitics, the DRC windows, the IR, power and timing tables and the
# simulator builds (obj/), and for each patched fault a run folder with another copy of the layout and bench
# (faults/*/run), about 6 GB in all. The copies of the project in which the faults run are removed by the
# sign-off command itself. No later step reads these files, and the faults of a later run copy every small
# file of the build folder, so right after each whole run the simulator builds, the fault run folders and
# every file over 1 MB but report.json are removed, which leaves about 100 MB. A failed check is read from
# report.json and its log, and a run of that check alone (--only) into another folder brings its files back.
# $(1) folder of the run
trim_signoff = find $(1) \( -name obj -o -path '$(1)/faults/*/run' \) -prune -exec rm -rf {} +; \
	find $(1) -type f -size +1024k ! -name report.json -delete

signoff_layouts = $(MAKE) THREADS=$(THREADS) FLOW_DIR=$(FLOW_DIR) final gds views eco1 fast fast2 eco2 $(1)

signoff_earlier_releases = \
	signoff run signoff/classifier.toml -j $(THREADS) -D flow=$(FLOW_DIR) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(call trim_signoff,$(SIGNOFF_DIR)); \
	$(SIGNOFF_MAKE) check-rules || status=1; \
	$(SIGNOFF_MAKE) own-checks CHECK_DATABASE=$(FINAL_DIR)/$(DESIGN).odb || status=1; \
	signoff run signoff/classifier_eco1.toml -j $(THREADS) -D flow=$(FLOW_DIR) -D eco=$(ECO_DIR) --out $(ECO_SIGNOFF_DIR) \
	  $(SIGNOFF_FLAGS) || status=1; \
	$(call trim_signoff,$(ECO_SIGNOFF_DIR)); \
	$(SIGNOFF_MAKE) eco1-own-checks || status=1; \
	signoff run signoff/classifier_fast.toml -j $(THREADS) -D flow=$(FLOW_DIR) -D eco=$(ECO_DIR) -D fast=$(FAST_DIR) \
	  --out $(FAST_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(call trim_signoff,$(FAST_SIGNOFF_DIR)); \
	$(SIGNOFF_MAKE) fast-own-checks || status=1; \
	signoff run signoff/classifier_fast2.toml -j $(THREADS) -D flow=$(FLOW_DIR) -D eco=$(ECO_DIR) -D fast=$(FAST_DIR) \
	  -D fast2=$(FAST2_DIR) --out $(FAST2_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(call trim_signoff,$(FAST2_SIGNOFF_DIR)); \
	$(SIGNOFF_MAKE) fast2-own-checks || status=1;

signoff_release_1_4 = \
	signoff run signoff/classifier_eco2.toml -j $(THREADS) -D fast2=$(FAST2_DIR) -D eco2=$(ECO2_DIR) \
	  --out $(ECO2_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(call trim_signoff,$(ECO2_SIGNOFF_DIR)); \
	$(SIGNOFF_MAKE) eco2-own-checks || status=1;

signoff_release = \
	signoff run signoff/classifier_compact.toml -j $(THREADS) -D eco3=$(ECO3_DIR) -D fast2=$(FAST2_DIR) \
	  -D compact=$(COMPACT_DIR) --out $(COMPACT_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	$(call trim_signoff,$(COMPACT_SIGNOFF_DIR)); \
	$(SIGNOFF_MAKE) compact-own-checks || status=1;

signoff_digests = $(SIGNOFF_MAKE) check-release-digests || status=1;

.PHONY: signoff signoff-all signoff-1.4

signoff:
	@$(start_disk_sampler); \
	$(call signoff_layouts,compact) || exit 1; \
	status=0; $(signoff_release) $(signoff_digests) \
	exit $$status

signoff-all:
	@$(start_disk_sampler); \
	$(call signoff_layouts,compact) || exit 1; \
	status=0; $(signoff_earlier_releases) $(signoff_release_1_4) $(signoff_release) $(signoff_digests) \
	exit $$status

signoff-1.4:
	@$(start_disk_sampler); \
	$(signoff_layouts) || exit 1; \
	status=0; $(signoff_release_1_4) $(signoff_digests) \
	exit $$status
