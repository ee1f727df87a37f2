include Makefile

PLANT_DIR := $(CHECKS_DIR)/planted
plant_name = $(basename $(notdir $(1)))

.PHONY: plant-slvt plant-weak-leaf plant-route-marker plant-larger-hold-cells plant-flipped-macro

# these targets overwrite the flow's own databases, so they are run only in the copies of the project that
# the sign-off run makes for its faults
# $(1) script, $(2) database
define plant_database
	@mkdir -p $(PLANT_DIR)
	BAD_DATABASE=$(PLANT_DIR)/$(DESIGN).odb $(call read_database,$(1),$(2),$(PLANT_DIR)/$(call plant_name,$(1)).log) || \
	  { tail -5 $(PLANT_DIR)/$(call plant_name,$(1)).log; exit 1; }
	@grep -h '^$(call plant_name,$(1)):' $(PLANT_DIR)/$(call plant_name,$(1)).log || true
	mv $(PLANT_DIR)/$(DESIGN).odb $(2)
endef

plant-slvt:
	$(call plant_database,tests/cases/slvt/buffers_to_slvt.tcl,$(FINAL_DIR)/$(DESIGN).odb)

plant-weak-leaf:
	$(call plant_database,tests/cases/skew/weak_leaf.tcl,$(FINAL_DIR)/$(DESIGN).odb)

plant-route-marker:
	$(call plant_database,tests/cases/route/add_marker.tcl,$(ROUTE_DIR)/$(DESIGN).odb)

plant-larger-hold-cells:
	$(call plant_database,tests/cases/hold_cells/larger_hold_cells.tcl,$(FINAL_DIR)/$(DESIGN).odb)

plant-flipped-macro:
	$(call plant_database,tests/cases/floorplan/flip_macro.tcl,$(FINAL_DIR)/$(DESIGN).odb)
