ROOT := $(abspath ../..)
BUILD_DIR ?= $(ROOT)/build/smoke
THREADS ?= 2

RTL_FILES := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS := $(addprefix $(ROOT)/tb/models/,fakeram_256x128.sv fakeram7_256x256.sv ICGx1_ASAP7_75t_R.sv)
RTL := $(addprefix $(ROOT)/,$(RTL_FILES))
BENCH := $(ROOT)/tests/smoke/classifier_smoke_tb.sv
TOP := classifier_smoke_tb

include $(ROOT)/tools/smoke.mk

# a run passes when it printed BENCH PASS and no BENCH FAIL
check_pass = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) || { tail -20 $(1); exit 1; }

.PHONY: all lint two-state four-state

all: lint two-state four-state

lint:
	mkdir -p $(BUILD_DIR)/lint
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module classifier $(RTL) $(MODELS) > $(BUILD_DIR)/lint/verilator.log 2>&1 || { cat $(BUILD_DIR)/lint/verilator.log; exit 1; }
	$(call synthesis_lint,$(RTL),classifier,$(BUILD_DIR)/lint) || { cat $(BUILD_DIR)/lint/lint.log; exit 1; }

two-state:
	mkdir -p $(BUILD_DIR)/two_state
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(TOP) \
	  -Mdir $(BUILD_DIR)/two_state -o smoke $(RTL) $(MODELS) $(BENCH) > $(BUILD_DIR)/two_state/build.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/two_state/build.log; exit 1; }
	$(BUILD_DIR)/two_state/smoke > $(BUILD_DIR)/two_state/run.log 2>&1 || { tail -20 $(BUILD_DIR)/two_state/run.log; exit 1; }
	$(call check_pass,$(BUILD_DIR)/two_state/run.log)

four-state:
	mkdir -p $(BUILD_DIR)/four_state
	$(call four_state_sim,$(RTL) $(MODELS) $(BENCH),$(TOP),$(BUILD_DIR)/four_state/run.log) \
	  || { tail -20 $(BUILD_DIR)/four_state/run.log; exit 1; }
	$(call check_pass,$(BUILD_DIR)/four_state/run.log)
