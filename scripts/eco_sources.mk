# the patched copy
ECO_DIR ?= build/eco1
ECO_PATCH_DIR := eco/eco1
ECO_PATCHES := $(addprefix $(ECO_PATCH_DIR)/,rtl.patch model.patch tb.patch tests.patch design.patch)
ECO_STAGE := $(ECO_DIR)/.stage

ECO_DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/,$(ECO_DESIGN_RTL))
ECO_DESIGN := $(ECO_DIR)/design.json

# the copy holds the whole RTL, bench and model, and the test folders that the patches change
ECO_SOURCES := design.json $(ECO_DESIGN_RTL) model/classifier_model.py \
	$(wildcard tb/*.sv tb/*.svh tb/*.rst tb/models/*.sv) \
	$(wildcard tests/model/*.py tests/cases/*.py tests/cases/lookup/*.hex tests/cases/stream/*.hex) \
	$(wildcard tests/unit/cls_op_engine/*)

ECO_UNIT_SOURCES := rtl/cls_pkg.sv rtl/cls_sync.sv rtl/cls_reset_sync.sv rtl/cls_clock_gate.sv rtl/cls_apb_slave.sv \
	rtl/cls_op_engine.sv tb/models/ICGx1_ASAP7_75t_R.sv tests/unit/cls_op_engine/cls_op_engine_tb.sv

.PHONY: eco1-sources eco1-unit eco1-model

# the patches are applied to a staged copy, and a file of the copy is replaced only when its content
# changes, because later stages are redone on content. Each make stages in a folder of its own, since CI
# runs makes side by side that all bring the copy up to date
eco1-sources:
	@mkdir -p $(ECO_DIR)
	@stage=$$(mktemp -d $(ECO_STAGE).XXXXXX) && trap 'rm -rf "$$stage"' EXIT && mkdir -p $$stage/patched && \
	tar cf - $(ECO_SOURCES) | tar xf - -C $$stage/patched && \
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -F0 -N -r - --no-backup-if-mismatch -d $$stage/patched -i $(CURDIR)/$$patch \
	    || { echo "eco1-sources: $$patch does not apply"; exit 1; }; \
	done && \
	python3 scripts/eco_design.py $$stage/patched $(ECO_DIR) > $$stage/design.json && \
	mv $$stage/design.json $$stage/patched/design.json && \
	(cd $$stage/patched && find . -type f | sort | while read -r file; do \
	  target=$(abspath $(ECO_DIR))/$${file#./}; \
	  if ! cmp -s "$$file" "$$target"; then \
	    mkdir -p "$$(dirname "$$target")" && mv "$$file" "$$target.new.$$$$" && mv "$$target.new.$$$$" "$$target" && \
	    echo "eco1-sources: wrote $(ECO_DIR)/$${file#./}"; \
	  fi; \
	done)

# unit tests of the patched command engine, in two and four states
eco1-unit: eco1-sources
	$(MAKE) -C tests/unit/cls_op_engine THREADS=$(THREADS) BUILD_DIR=$(abspath $(ECO_DIR))_unit/cls_op_engine \
	  SOURCES="$(addprefix $(abspath $(ECO_DIR))/,$(ECO_UNIT_SOURCES))"

# reference model tests of the patched model, with its case files
eco1-model: eco1-sources
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(ECO_DIR)/tests/model
