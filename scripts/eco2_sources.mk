# the patched copy of release 1.4: release 1.1's patches, then release 1.4's
ECO2_DIR ?= build/eco2
ECO2_PATCH_DIR := eco/eco2
ECO2_PATCHES := $(addprefix $(ECO2_PATCH_DIR)/,rtl.patch spec.patch model.patch tb.patch tests.patch)
ECO2_STAGE := $(ECO2_DIR)/.stage
ECO2_RTL_FILES := $(addprefix $(ECO2_DIR)/,$(ECO_DESIGN_RTL))
ECO2_DESIGN := $(ECO2_DIR)/design.json
ECO2_GRADE_DESIGN := $(ECO2_DIR)/grade/design.json

# release 1.1's copy and the specification, which release 1.4 changes too
ECO2_SOURCES := $(ECO_SOURCES) doc/interface.rst

ECO2_UNIT_SOURCES := rtl/cls_pkg.sv rtl/cls_sync.sv rtl/cls_reset_sync.sv rtl/cls_apb_slave.sv \
	tests/unit/cls_apb_slave/cls_apb_slave_tb.sv

.PHONY: eco2-sources eco2-design eco2-unit eco2-model

# staged and replaced file by file as eco1-sources does, in a stage folder of each make's own
eco2-sources:
	@mkdir -p $(ECO2_DIR)
	@stage=$$(mktemp -d $(ECO2_STAGE).XXXXXX) && trap 'rm -rf "$$stage"' EXIT && mkdir -p $$stage/patched && \
	tar cf - $(ECO2_SOURCES) | tar xf - -C $$stage/patched && \
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	  patch -s -p1 -F0 -N -r - --no-backup-if-mismatch -d $$stage/patched -i $(CURDIR)/$$patch \
	    || { echo "eco2-sources: $$patch does not apply"; exit 1; }; \
	done && \
	python3 scripts/eco_design.py $$stage/patched $(ECO2_DIR) > $$stage/design.json && \
	mv $$stage/design.json $$stage/patched/design.json && \
	(cd $$stage/patched && find . -type f | sort | while read -r file; do \
	  target=$(abspath $(ECO2_DIR))/$${file#./}; \
	  if ! cmp -s "$$file" "$$target"; then \
	    mkdir -p "$$(dirname "$$target")" && mv "$$file" "$$target.new.$$$$" && mv "$$target.new.$$$$" "$$target" && \
	    echo "eco2-sources: wrote $(ECO2_DIR)/$${file#./}"; \
	  fi; \
	done)

# the 1.55 GHz grade's description of the copy, for the sign-off run of release 1.4
eco2-design: eco2-sources
	@mkdir -p $(dir $(ECO2_GRADE_DESIGN))
	@python3 scripts/grade_design.py $(ECO2_DESIGN) --clock core_clk --period-ns $(FAST_PERIOD_NS) \
	  --sdc $(FAST_FUNC_SDC) constraints/classifier_shift.sdc > $(ECO2_GRADE_DESIGN).new
	@if cmp -s $(ECO2_GRADE_DESIGN).new $(ECO2_GRADE_DESIGN); then rm $(ECO2_GRADE_DESIGN).new; \
	  else mv $(ECO2_GRADE_DESIGN).new $(ECO2_GRADE_DESIGN); echo "eco2-design: wrote $(ECO2_GRADE_DESIGN)"; fi

# unit tests of the patched APB completer, in two and four states. The bench and its make file exist only in
# the copy, which has no tools/, so the project root is passed in
eco2-unit: eco2-sources
	$(MAKE) -C $(ECO2_DIR)/tests/unit/cls_apb_slave ROOT=$(CURDIR) THREADS=$(THREADS) \
	  BUILD_DIR=$(abspath $(ECO2_DIR))_unit/cls_apb_slave \
	  SOURCES="$(addprefix $(abspath $(ECO2_DIR))/,$(ECO2_UNIT_SOURCES))"

# reference model tests of the patched model, with its case files
eco2-model: eco2-sources
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(ECO2_DIR)/tests/model
