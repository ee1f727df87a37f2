# the patched copy of release 2.0: release 1.1's patches, release 1.4's, then release 2.0's mends of the table
# handshake (eco/eco3)
ECO3_DIR ?= build/eco3
ECO3_PATCH_DIR := eco/eco3
ECO3_PATCHES := $(addprefix $(ECO3_PATCH_DIR)/,rtl.patch spec.patch model.patch tb.patch tests.patch)
ECO3_STAGE := $(ECO3_DIR)/.stage
ECO3_RTL_FILES := $(addprefix $(ECO3_DIR)/,$(ECO_DESIGN_RTL))
ECO3_DESIGN := $(ECO3_DIR)/design.json
ECO3_GRADE_DESIGN := $(ECO3_DIR)/grade/design.json

# release 1.4's copy, the specification with it
ECO3_SOURCES := $(ECO2_SOURCES)

ECO3_HANDSHAKE_RTL := rtl/cls_pkg.sv rtl/cls_sync.sv rtl/cls_reset_sync.sv rtl/cls_clock_gate.sv rtl/cls_apb_slave.sv \
	rtl/cls_op_engine.sv tb/models/ICGx1_ASAP7_75t_R.sv
ECO3_HANDSHAKE_BENCH := $(abspath $(ECO3_DIR))/tests/unit/cls_handshake/cls_handshake_tb.sv

.PHONY: eco3-sources eco3-design eco3-unit eco3-model

# staged and replaced file by file as eco1-sources does, in a stage folder of each make's own. A patch that is
# empty (no change of its files) is skipped
eco3-sources:
	@mkdir -p $(ECO3_DIR)
	@stage=$$(mktemp -d $(ECO3_STAGE).XXXXXX) && trap 'rm -rf "$$stage"' EXIT && mkdir -p $$stage/patched && \
	tar cf - $(ECO3_SOURCES) | tar xf - -C $$stage/patched && \
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES); do \
	  patch -s -p1 -F0 -N -r - --no-backup-if-mismatch -d $$stage/patched -i $(CURDIR)/$$patch \
	    || { echo "eco3-sources: $$patch does not apply"; exit 1; }; \
	done && \
	python3 scripts/eco_design.py $$stage/patched $(ECO3_DIR) > $$stage/design.json && \
	mv $$stage/design.json $$stage/patched/design.json && \
	(cd $$stage/patched && find . -type f | sort | while read -r file; do \
	  target=$(abspath $(ECO3_DIR))/$${file#./}; \
	  if ! cmp -s "$$file" "$$target"; then \
	    mkdir -p "$$(dirname "$$target")" && mv "$$file" "$$target.new.$$$$" && mv "$$target.new.$$$$" "$$target" && \
	    echo "eco3-sources: wrote $(ECO3_DIR)/$${file#./}"; \
	  fi; \
	done)

# the 1.55 GHz grade's description of the copy
eco3-design: eco3-sources
	@mkdir -p $(dir $(ECO3_GRADE_DESIGN))
	@python3 scripts/grade_design.py $(ECO3_DESIGN) --clock core_clk --period-ns $(FAST_PERIOD_NS) \
	  --sdc $(FAST_FUNC_SDC) constraints/classifier_shift.sdc > $(ECO3_GRADE_DESIGN).new
	@if cmp -s $(ECO3_GRADE_DESIGN).new $(ECO3_GRADE_DESIGN); then rm $(ECO3_GRADE_DESIGN).new; \
	  else mv $(ECO3_GRADE_DESIGN).new $(ECO3_GRADE_DESIGN); echo "eco3-design: wrote $(ECO3_GRADE_DESIGN)"; fi

# unit tests of the patched command engine, APB completer and the two together, in two and four states, built in
# build/eco3_unit. The bench of the pair delays one crossing wire at a time, and is also run on release 1.4's
# pair (the copy in build/eco2), where a late tag wire must leave some commands hung
eco3-unit: eco3-sources eco2-sources
	$(MAKE) -C $(ECO3_DIR)/tests/unit/cls_op_engine ROOT=$(CURDIR) THREADS=$(THREADS) \
	  BUILD_DIR=$(abspath $(ECO3_DIR))_unit/cls_op_engine \
	  SOURCES="$(addprefix $(abspath $(ECO3_DIR))/,$(ECO_UNIT_SOURCES))"
	$(MAKE) -C $(ECO3_DIR)/tests/unit/cls_apb_slave ROOT=$(CURDIR) THREADS=$(THREADS) \
	  BUILD_DIR=$(abspath $(ECO3_DIR))_unit/cls_apb_slave \
	  SOURCES="$(addprefix $(abspath $(ECO3_DIR))/,$(ECO2_UNIT_SOURCES))"
	$(MAKE) -C $(ECO3_DIR)/tests/unit/cls_handshake ROOT=$(CURDIR) THREADS=$(THREADS) \
	  BUILD_DIR=$(abspath $(ECO3_DIR))_unit/cls_handshake \
	  SOURCES="$(addprefix $(abspath $(ECO3_DIR))/,$(ECO3_HANDSHAKE_RTL)) $(ECO3_HANDSHAKE_BENCH)" \
	  SOURCES_RELEASE_1_4="$(addprefix $(abspath $(ECO2_DIR))/,$(ECO3_HANDSHAKE_RTL)) $(ECO3_HANDSHAKE_BENCH)" \
	  all release-1.4

# reference model tests of the patched model, with its case files
eco3-model: eco3-sources
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(ECO3_DIR)/tests/model
