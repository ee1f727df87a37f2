# clock insertion delay of each clock for the chip's clock balancing, and the run on a database
# without trees, which must be refused
CLOCK_INSERTION_DATABASE ?= $(FINAL_DIR)/$(DESIGN).odb
CLOCK_INSERTION_REPORT ?= $(FINAL_DIR)/clock_insertion.rpt

.PHONY: clock-insertion clock-insertion-bad

clock-insertion: $(CLOCK_INSERTION_DATABASE) scripts/clock_insertion.tcl
	@mkdir -p $(dir $(CLOCK_INSERTION_REPORT))
	@rm -f $(CLOCK_INSERTION_REPORT)
	@REPORT=$(CLOCK_INSERTION_REPORT) $(call read_database,scripts/clock_insertion.tcl,$<,$(basename $(CLOCK_INSERTION_REPORT)).log); \
	  status=$$?; grep '^clock_insertion' $(basename $(CLOCK_INSERTION_REPORT)).log || tail -5 $(basename $(CLOCK_INSERTION_REPORT)).log; \
	  [ $$status -eq 0 ] && grep -qx 'clock_insertion: done' $(basename $(CLOCK_INSERTION_REPORT)).log || \
	  { rm -f $(CLOCK_INSERTION_REPORT); exit 1; }

clock-insertion-bad: $(PLACE_DIR)/$(DESIGN).odb scripts/clock_insertion.tcl
	@mkdir -p $(CHECKS_DIR)/clock_insertion
	@rm -f $(CHECKS_DIR)/clock_insertion/placed.rpt
	@if REPORT=$(CHECKS_DIR)/clock_insertion/placed.rpt \
	    $(call read_database,scripts/clock_insertion.tcl,$<,$(CHECKS_DIR)/clock_insertion/placed.log); then \
	  echo "clock-insertion-bad: the placed database with ideal clocks gave a report"; exit 1; fi
	@grep '^clock_insertion' $(CHECKS_DIR)/clock_insertion/placed.log || tail -5 $(CHECKS_DIR)/clock_insertion/placed.log
	@grep -q '^clock_insertion: no clock tree is built' $(CHECKS_DIR)/clock_insertion/placed.log || \
	  { echo "clock-insertion-bad: failed for another reason"; exit 1; }
	@! test -e $(CHECKS_DIR)/clock_insertion/placed.rpt || \
	  { echo "clock-insertion-bad: a report was written"; exit 1; }
	@echo "clock-insertion-bad: failed as expected"
