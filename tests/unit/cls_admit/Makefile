ROOT := $(abspath ../../..)
BUILD_DIR ?= $(ROOT)/build/unit/cls_admit
THREADS ?= 2

SOURCES := $(addprefix $(ROOT)/,rtl/cls_pkg.sv rtl/cls_clock_gate.sv rtl/cls_admit.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  tests/unit/cls_admit/cls_admit_tb.sv)
TOP := cls_admit_tb

include $(ROOT)/tools/smoke.mk

check_pass = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) || { tail -20 $(1); exit 1; }

.PHONY: all two-state four-state

all: two-state four-state

two-state:
	mkdir -p $(BUILD_DIR)/two_state
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(TOP) \
	  -Mdir $(BUILD_DIR)/two_state -o tb $(SOURCES) > $(BUILD_DIR)/two_state/build.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/two_state/build.log; exit 1; }
	$(BUILD_DIR)/two_state/tb > $(BUILD_DIR)/two_state/run.log 2>&1 || { tail -20 $(BUILD_DIR)/two_state/run.log; exit 1; }
	$(call check_pass,$(BUILD_DIR)/two_state/run.log)

four-state:
	mkdir -p $(BUILD_DIR)/four_state
	$(call four_state_sim,$(SOURCES),$(TOP),$(BUILD_DIR)/four_state/run.log) \
	  || { tail -20 $(BUILD_DIR)/four_state/run.log; exit 1; }
	$(call check_pass,$(BUILD_DIR)/four_state/run.log)
