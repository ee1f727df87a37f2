# spare cells of a layout with spare_clusters set
SPARE_TABLE ?= doc/spare_cells.rst
SPARE_TRIAL_DIR ?= build/fast2_spare_trial
# spare cells in use, filled on the picture
SPARES_USED ?=

.PHONY: spare-picture spare-table spare-trial fast2-spare-trial

# both read the DEF that the final stage wrote, and build nothing before it
spare-picture: $(FINAL_DIR)/spares.png

$(FINAL_DIR)/spares.png: $(FINAL_DEF) scripts/unit_picture.py
	klayout -zz -r scripts/unit_picture.py -rd def_file=$(FINAL_DEF) -rd lefs="$(KIT_LEFS)" -rd spares=1 -rd used="$(SPARES_USED)" -rd out=$@ \
	  > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	@grep '^unit_picture' $(basename $@).log

spare-table: $(FINAL_DEF) scripts/spare_table.py
	@[ -n "$(GRADE_SETTINGS)" ] || { echo "spare-table: no settings file with spare_clusters (GRADE_SETTINGS)"; exit 1; }
	python3 scripts/spare_table.py $(FINAL_DEF) --lef $(KIT_LEFS) --settings $(GRADE_SETTINGS) -o $(SPARE_TABLE)

# the trial runs on release 1.3's settings through the grade's sub-make, and is held against the routed DEF
# by sign-off's frozen check alone
fast2-spare-trial:
	$(MAKE) --no-print-directory fast2-run-spare-trial

spare-trial:
	@[ -f $(FINAL_DIR)/$(DESIGN).odb ] || { echo "spare-trial: no routed database $(FINAL_DIR)/$(DESIGN).odb"; exit 1; }
	@mkdir -p $(SPARE_TRIAL_DIR)
	@start=$$(date +%s); \
	$(call layout,flow/spare_trial.tcl,$(FINAL_DIR)/$(DESIGN).odb,$(SPARE_TRIAL_DIR)/$(DESIGN)); status=$$?; \
	grep '^spare_trial\|^usage' $(SPARE_TRIAL_DIR)/$(DESIGN).log; \
	[ $$status -eq 0 ] || { tail -5 $(SPARE_TRIAL_DIR)/$(DESIGN).log; exit 1; }; \
	echo "spare-trial: change and routing took $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	signoff run signoff/classifier_fast2_spare_trial.toml --only frozen --out $(SPARE_TRIAL_DIR)/signoff \
	  -D fast2=$(FAST_DIR) -D trial=$(SPARE_TRIAL_DIR) > $(SPARE_TRIAL_DIR)/signoff.log 2>&1; status=$$?; \
	cat $(SPARE_TRIAL_DIR)/signoff.log; \
	echo "spare-trial: frozen check took $$(( $$(date +%s) - start )) s"; exit $$status
