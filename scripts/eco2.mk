# release 1.4: release 1.3's routed database changed in metal only with its spare cells (STATUS.ERROR), with its
# reports, GDS, views and own checks in build/eco2 beside the patched copy. Sub-makes that read the changed
# database get it with -o, so that the release's stage rules, which would otherwise claim it, never run for it
ECO2_DIR ?= build/eco2
ECO2_ROUTE_DIR := $(ECO2_DIR)/route
ECO2_FINAL_DIR := $(ECO2_DIR)/final
ECO2_DATABASE := $(ECO2_FINAL_DIR)/$(DESIGN).odb
ECO2_START := $(FAST2_DIR)/flow/final/$(DESIGN)
ECO2_VIEWS := views/1.4
ECO2_SIGNOFF_DIR ?= build/signoff/classifier-eco2
ECO2_MAKE = $(MAKE) --no-print-directory -o $(ECO2_DATABASE) FLOW_DIR=$(ECO2_DIR) THREADS=$(THREADS) \
	RTL_FILES="$(ECO2_RTL_FILES)" FUNC_SDC=$(FAST_FUNC_SDC) GRADE_SETTINGS=flow/fast2.tcl GRADE_INCLUDES=flow/fast.tcl \
	CHECKS_DIR=$(ECO2_DIR)/checks VIEWS_DIR=$(ECO2_DIR)/views MODEL_HOLD_DRIVERS=kit \
	ROUTE_DATABASE=$(ECO2_DATABASE) CHECK_DATABASE=$(ECO2_DATABASE) FAST_DESIGN=$(ECO2_DIR)/grade/design.json \
	FAST_BENCH_MODELS="$(ECO2_DIR)/tb/models/fakeram_256x128.sv $(ECO2_DIR)/tb/models/fakeram7_256x256.sv" \
	FAST_BENCH_FILES="$(ECO2_DIR)/tb/classifier_tb_pkg.sv $(ECO2_DIR)/tb/classifier_tb.sv" FAST_BENCH_INC=$(ECO2_DIR)/tb \
	HOLD_AREA_LIMIT=$(FAST2_HOLD_AREA_LIMIT)
ECO2_SCRIPTS := flow/stage.tcl flow/setup.tcl flow/settings.tcl flow/fast.tcl flow/fast2.tcl

# own checks of the changed database. Release 1.3's pin check after its pin stage has no stage here (sign-off's
# frozen check holds the pins to release 1.3's), and the router markers of the database are replaced by the
# change's own router report, since a database read from DEF carries no markers
ECO2_OWN_CHECKS := check-rules eco2-check-floorplan eco2-check-route-report check-scan check-slvt check-skew \
	eco1-check-four-state equiv-place check-abstract check-timing-model fast-bench-netlist hold-cells \
	eco2-compare-supply eco2-drc-clip

# in CI, every own check but the rules, the proof and the DRC of the changed area, which CI runs as steps
# of their own
ECO2_CI_CHECKS := $(filter-out check-rules equiv-place eco2-drc-clip,$(ECO2_OWN_CHECKS))

.PHONY: eco2-ci-checks eco2-spare-picture eco2-spare-table eco2 eco2-layout eco2-synth eco2-outputs eco2-equiv eco2-own-checks eco2-own-checks-run eco2-views-commit \
	eco2-check-floorplan eco2-check-route-report eco2-check-route-report-bad eco2-netlist eco2-paths eco2-compare-supply eco2-drc-clip eco2-plant-spacing-break

ifneq ($(FLOW_DIR),$(ECO2_DIR))

eco2: eco2-design eco2-synth eco2-layout
	$(ECO2_MAKE) eco2-outputs

# synthesis of the patched RTL at the grade's settings: the reference of the changed netlist at sign-off
eco2-synth: eco2-sources
	$(ECO2_MAKE) synth

eco2-layout: $(ECO2_DATABASE)

# every stage reads the grade's settings, as release 1.3's did
$(ECO2_ROUTE_DIR)/1_edit.odb $(ECO2_ROUTE_DIR)/2_route.def $(ECO2_DATABASE): FUNC_SDC := $(FAST_FUNC_SDC)
$(ECO2_ROUTE_DIR)/1_edit.odb $(ECO2_ROUTE_DIR)/2_route.def $(ECO2_DATABASE): GRADE_SETTINGS := flow/fast2.tcl

# the spare cells take their pins, and the nets that changed lose their wiring
$(eval $(call content_stamp,$(ECO2_ROUTE_DIR)/1_edit.sha256,$(ECO2_START).odb flow/eco_status_error.tcl $(ECO2_SCRIPTS)))
$(ECO2_ROUTE_DIR)/1_edit.odb: $(ECO2_ROUTE_DIR)/1_edit.sha256
	$(call layout,flow/eco_status_error.tcl,$(ECO2_START).odb,$(basename $@))
	@grep '^eco:.*nets to route' $(basename $@).log

# those nets routed on M2 to M5 in a session of the DEF in which every other net is held as special wiring.
# The deck wants wires on adjacent M4 or M5 tracks to run side by side for 0 or at least 44 nm, which the
# router does not know: each round finds the short runs that release 1.3 lacks and routes again with a
# keep-out around each, up to four rounds
ECO2_ROUNDS := 1 2 3 4
$(eval $(call content_stamp,$(ECO2_ROUTE_DIR)/2_route.sha256,$(ECO2_ROUTE_DIR)/1_edit.odb flow/eco_route_held.tcl \
	scripts/eco_parallel_run.py $(ECO2_SCRIPTS)))
$(ECO2_ROUTE_DIR)/2_route.def: $(ECO2_ROUTE_DIR)/2_route.sha256
	@rm -f $(ECO2_ROUTE_DIR)/keepouts.txt && touch $(ECO2_ROUTE_DIR)/keepouts.txt
	@for round in $(ECO2_ROUNDS); do \
	  ECO_NETS=$(ECO2_ROUTE_DIR)/1_edit.nets ECO_KEEPOUTS=$(ECO2_ROUTE_DIR)/keepouts.txt \
	    $(call layout,flow/eco_route_held.tcl,$(ECO2_ROUTE_DIR)/1_edit.def,$(basename $@)) || \
	    { tail -5 $(basename $@).log; exit 1; }; \
	  cp $(basename $@).log $(basename $@)_round$$round.log; \
	  echo "eco2: routing round $$round"; grep '^eco:' $(basename $@).log; \
	  klayout -zz -r scripts/eco_parallel_run.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(KIT_LEFS)" \
	    -rd start=$(ECO2_START).def -rd def_file=$@ -rd out=$(ECO2_ROUTE_DIR)/new_keepouts.txt \
	    > $(ECO2_ROUTE_DIR)/parallel_run_round$$round.log 2>&1 || \
	    { tail -5 $(ECO2_ROUTE_DIR)/parallel_run_round$$round.log; rm -f $@; exit 1; }; \
	  grep '^eco_parallel_run' $(ECO2_ROUTE_DIR)/parallel_run_round$$round.log; \
	  [ -s $(ECO2_ROUTE_DIR)/new_keepouts.txt ] || exit 0; \
	  cat $(ECO2_ROUTE_DIR)/new_keepouts.txt >> $(ECO2_ROUTE_DIR)/keepouts.txt; \
	done; \
	echo "eco2: short runs on adjacent tracks remain after $(words $(ECO2_ROUNDS)) rounds"; rm -f $@; exit 1

# their wiring spliced into the edited DEF, whose other nets are release 1.3's as written, and the database
# read back from it. The sub-makes take the database as old (-o), so the GDS, views and checks made from an
# earlier one are removed here
$(eval $(call content_stamp,$(ECO2_FINAL_DIR)/$(DESIGN).sha256,$(ECO2_ROUTE_DIR)/2_route.def scripts/splice_nets.py \
	flow/eco_final_def.tcl $(ECO2_SCRIPTS)))
$(ECO2_DATABASE): $(ECO2_FINAL_DIR)/$(DESIGN).sha256
	@mkdir -p $(ECO2_FINAL_DIR)
	python3 scripts/splice_nets.py $(ECO2_ROUTE_DIR)/1_edit.def $(ECO2_ROUTE_DIR)/2_route.def $(ECO2_ROUTE_DIR)/1_edit.nets \
	  -o $(ECO2_ROUTE_DIR)/3_spliced.def
	$(call layout,flow/eco_final_def.tcl,$(ECO2_ROUTE_DIR)/3_spliced.def,$(basename $@))
	rm -rf $(ECO2_FINAL_DIR)/$(DESIGN).gds $(ECO2_DIR)/views $(ECO2_DIR)/checks

eco2-equiv: eco2-synth eco2-layout
	$(ECO2_MAKE) equiv-place EQUIV_NETLIST=$(ECO2_DIR)/checks/final/$(DESIGN).v

eco2-own-checks: eco2-sources eco2-design eco2-synth eco2-layout
	$(ECO2_MAKE) eco2-own-checks-run

eco2-ci-checks: eco2-sources eco2-design eco2-synth eco2-layout
	$(ECO2_MAKE) eco2-own-checks-run ECO2_OWN_CHECKS="$(ECO2_CI_CHECKS)"

# the spare cells that the change takes, on the spare map, and the spare table of the integration notes
ECO2_SPARES_USED := $(addprefix spare_apb_0_,nor_0 aoi_0 inv_0 ao_0 flop_0 nor_1 ao_1)

eco2-spare-picture:
	$(ECO2_MAKE) spare-picture SPARES_USED="$(ECO2_SPARES_USED)"

eco2-spare-table:
	$(ECO2_MAKE) spare-table SPARE_TABLE=doc/spare_cells_1.4.rst

# any target of the sub-make on the change as built, for the sign-off command's faults
eco2-run-%:
	$(ECO2_MAKE) $*

# the committed views of release 1.4, which its sign-off run compares with the ones just built
eco2-views-commit:
	@mkdir -p $(ECO2_VIEWS)
	cp $(ECO2_DIR)/views/$(DESIGN).lef $(ECO2_DIR)/views/$(DESIGN)_*_*.lib $(ECO2_VIEWS)/

else

# the proof pairs the spare flop with the register that synthesis of the patched RTL gives; the copy of the
# netlist that it reads takes that register's name, and the database keeps the spare's
EQUIV_RENAME := spare_apb_0_flop_0=u_apb.error_flag$$_DFFE_PP_

eco2-outputs: $(FINAL_DIR)/func_slack.rpt $(FINAL_DIR)/shift_slack.rpt $(FINAL_GDS) views

# the routed netlist that the scan, equivalence and bench checks read, by name for the sign-off run's faults
eco2-netlist: $(CHECK_NETLIST)

eco2-own-checks-run:
	@passed=0; failed=0; for check in $(ECO2_OWN_CHECKS); do \
	  if $(ECO2_MAKE) $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "eco2-own-checks: $$check failed"; fi; \
	done; echo "eco2-own-checks: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# the router's report on the change lists every violation it left; it must exist and be empty
ECO2_ROUTE_REPORT ?= $(ECO2_ROUTE_DIR)/eco_route_drc.rpt

eco2-check-route-report: $(ECO2_DATABASE)
	@[ -f $(ECO2_ROUTE_REPORT) ] || { echo "eco2-check-route-report: FAIL, no report $(ECO2_ROUTE_REPORT)"; exit 1; }
	@if [ -s $(ECO2_ROUTE_REPORT) ]; then \
	  echo "eco2-check-route-report: FAIL, $$(grep -c '^violation type' $(ECO2_ROUTE_REPORT)) violations in $(ECO2_ROUTE_REPORT)"; \
	  grep -m5 '^violation type' $(ECO2_ROUTE_REPORT); exit 1; fi
	@echo "eco2-check-route-report: PASS, $(ECO2_ROUTE_REPORT) is empty"

eco2-check-route-report-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(MAKE) --no-print-directory eco2-check-route-report ECO2_ROUTE_REPORT=tests/cases/route/eco_short.rpt \
	    > $(CHECKS_DIR)/bad/route_report.log 2>&1; then \
	  echo "$@: the check passed a report with a violation"; exit 1; fi
	@grep -q 'eco2-check-route-report: FAIL, 1 violations' $(CHECKS_DIR)/bad/route_report.log || \
	  { cat $(CHECKS_DIR)/bad/route_report.log; echo "$@: failed for another reason"; exit 1; }
	@echo "$@: failed as expected"

# timing of the change in each mode, on release 1.3's database and on the changed one, with the arrivals on the
# clock leaf that gained the new register
ECO2_PINS := spare_apb_0_nor_0/Y spare_apb_0_aoi_0/Y spare_apb_0_inv_0/Y spare_apb_0_ao_0/Y spare_apb_0_flop_0/D \
	spare_apb_0_flop_0/QN spare_apb_0_nor_1/Y spare_apb_0_ao_1/Y u_apb.prdata_reg\[2\]$$_DFFE_PP_/D rebuffer810/Y _098914_/Y \
	_079061_/Y u_apb.pslverr_reg$$_DFFE_PP_/QN _079006_/Y _107268_/Y rebuffer9367/Y
ECO2_PORTS := apb_pready apb_pslverr apb_prdata[2] apb_pwrite $(foreach bit,2 3 4 5 6 7 8 9 10 11,apb_paddr[$(bit)])

eco2-paths: $(ECO2_DIR)/checks/paths_func.txt $(ECO2_DIR)/checks/paths_shift.txt

$(ECO2_DIR)/checks/paths_%.txt: $(ECO2_DATABASE) scripts/eco2_paths.tcl scripts/eco2_paths.py
	@mkdir -p $(@D)
	@for pair in release13:$(ECO2_START).odb release14:$(ECO2_DATABASE); do \
	  name=$${pair%%:*}; database=$${pair#*:}; \
	  PINS='$(ECO2_PINS)' PORTS='$(ECO2_PORTS)' REPORT=$(@D)/paths_$*_$$name.rpt MODE_SDC=$(call view_sdc,$*) \
	    $(call read_database,scripts/eco2_paths.tcl,$$database,$(@D)/paths_$*_$$name.log) || \
	    { tail -5 $(@D)/paths_$*_$$name.log; exit 1; }; \
	done
	python3 scripts/eco2_paths.py $* $(@D)/paths_$*_release13.rpt $(@D)/paths_$*_release14.rpt > $@

# the floorplan and scan targets on the changed database, whose spare flops stand off the chains by design
eco2-check-floorplan:
	@SCAN_EXCLUDED='spare_*_flop_*' $(MAKE) --no-print-directory eco1-check-floorplan

eco2-compare-supply: $(ECO2_DATABASE)
	$(MAKE) --no-print-directory compare-supply SUPPLY_START_DEF=$(ECO2_START).def SUPPLY_DEF=$(FINAL_DEF)

# a planted spacing break in the changed GDS, for the sign-off run's fault of the DRC on clips; it overwrites
# the GDS, so it runs only in the copies of the project that the sign-off run makes
eco2-plant-spacing-break:
	@mkdir -p $(CHECKS_DIR)/planted
	$(MAKE) --no-print-directory drc-clip-nets CLIP_START_DEF=$(ECO2_START).def CLIP_START_GDS=$(ECO2_START).gds \
	  CLIP_DEF=$(FINAL_DEF) CLIP_GDS=$(FINAL_GDS) CLIP_NETS_DIR=$(CHECKS_DIR)/planted
	$(CLIP_PYTHON) $(BAD_CLIP)/spacing_break.py $(FINAL_GDS) $(CHECKS_DIR)/planted/spacing_break.gds \
	  --def $(FINAL_DEF) --nets $(CHECKS_DIR)/planted/changed_nets.txt
	mv $(CHECKS_DIR)/planted/spacing_break.gds $(FINAL_GDS)

eco2-drc-clip: $(ECO2_DATABASE)
	$(MAKE) --no-print-directory drc-clip CLIP_START_DEF=$(ECO2_START).def CLIP_START_GDS=$(ECO2_START).gds \
	  CLIP_DEF=$(FINAL_DEF) CLIP_GDS=$(FINAL_GDS)

endif
