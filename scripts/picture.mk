# unit picture of the routed design: placed cells coloured by unit, SRAMs outlined and labelled, no wiring
.PHONY: unit-picture

unit-picture: $(FINAL_DIR)/units.png

$(FINAL_DIR)/units.png: $(FINAL_DIR)/$(DESIGN).odb scripts/unit_picture.py
	klayout -zz -r scripts/unit_picture.py -rd def_file=$(FINAL_DEF) -rd lefs="$(KIT_LEFS)" -rd out=$@ \
	  > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	@grep '^unit_picture' $(basename $@).log

# unit picture of the global routes with the gcells that the router left short of tracks
.PHONY: congestion-picture

congestion-picture: $(ROUTE_DIR)/congestion.png

$(ROUTE_DIR)/congestion.png: $(ROUTE_DIR)/1_global.odb scripts/unit_picture.py
	klayout -zz -r scripts/unit_picture.py -rd def_file=$(ROUTE_DIR)/1_global.def -rd lefs="$(KIT_LEFS)" \
	  -rd congestion=$(ROUTE_DIR)/congestion_repaired.rpt -rd out=$@ > $(basename $@).log 2>&1 || \
	  { tail -5 $(basename $@).log; exit 1; }
	@grep '^unit_picture' $(basename $@).log
