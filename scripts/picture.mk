# unit picture of the routed design: placed cells coloured by unit, SRAMs outlined and labelled, no wiring
.PHONY: unit-picture

unit-picture: $(FINAL_DIR)/units.png

$(FINAL_DIR)/units.png: $(FINAL_DIR)/$(DESIGN).odb scripts/unit_picture.py
	klayout -zz -r scripts/unit_picture.py -rd def_file=$(FINAL_DEF) -rd lefs="$(KIT_LEFS)" -rd out=$@ \
	  > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	@grep '^unit_picture' $(basename $@).log
