# hold cells of a routed database by class, their area and the clock arrivals at both ends of each class.
# The database is read as it stands and never rebuilt from here, so a path that does not exist is refused
# by the script rather than made
HOLD_CELLS_DATABASE ?= $(if $(filter-out file default undefined,$(origin CHECK_DATABASE)),$(CHECK_DATABASE),$(FINAL_DIR)/$(DESIGN).odb)
HOLD_CELLS_REPORT := $(CHECKS_DIR)/hold_cells.txt
# with a limit in um2 the report is also a check of the hold cells' area
HOLD_AREA_LIMIT ?=
HOLD_CELLS_LOG := $(CHECKS_DIR)/hold_cells.log

.PHONY: hold-cells hold-cells-bad

hold-cells: scripts/hold_cells.tcl
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(HOLD_CELLS_REPORT)
	@REPORT=$(HOLD_CELLS_REPORT) $(call read_database,scripts/hold_cells.tcl,$(HOLD_CELLS_DATABASE),$(HOLD_CELLS_LOG)); \
	  status=$$?; if [ $$status -ne 0 ] || [ "$$(tail -1 $(HOLD_CELLS_REPORT) 2>/dev/null)" != "hold_cells: done" ]; then \
	    rm -f $(HOLD_CELLS_REPORT); grep '^hold_cells: FAIL' $(HOLD_CELLS_LOG) || \
	    { echo "hold_cells: FAIL the script stopped without its report (exit $$status):"; tail -3 $(HOLD_CELLS_LOG); }; exit 1; fi
	@head -1 $(HOLD_CELLS_REPORT)
	@[ -z "$(HOLD_AREA_LIMIT)" ] || awk -v limit=$(HOLD_AREA_LIMIT) 'NR == 1 { \
	    if (match($$0, /[0-9.]+ um2/)) { area = substr($$0, RSTART, RLENGTH - 4) + 0; found = 1 } } \
	  END { if (!found) { print "hold_cells: FAIL no area on the first line"; exit 1 } \
	    if (area > limit) { printf "hold_cells: FAIL %.1f um2 of hold cells, over the limit of %s\n", area, limit; exit 1 } \
	    printf "hold_cells: PASS %.1f um2 of hold cells, limit %s\n", area, limit }' $(HOLD_CELLS_REPORT)

# the script must refuse a database without hold cells: the grade's last floorplan stage has none
hold-cells-bad: scripts/hold_cells.tcl
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(MAKE) --no-print-directory hold-cells HOLD_CELLS_DATABASE=$(FLOORPLAN_DIR)/5_tracks.odb \
	    CHECKS_DIR=$(CHECKS_DIR)/bad > $(CHECKS_DIR)/bad/hold_cells.out 2>&1; then \
	  echo "hold-cells-bad: a database without hold cells gave a report"; exit 1; fi
	@grep -qx 'hold_cells: FAIL no hold cells (instances hold\*) in $(FLOORPLAN_DIR)/5_tracks.odb' $(CHECKS_DIR)/bad/hold_cells.log || \
	  { cat $(CHECKS_DIR)/bad/hold_cells.out; echo "hold-cells-bad: failed for another reason"; exit 1; }
	@echo "hold-cells-bad: failed as expected"
