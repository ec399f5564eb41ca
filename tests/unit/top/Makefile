# ============================================================================
# Makefile : top-level smoke and lane flag simulations
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT     := ../../..
BUILD    := $(ROOT)/build/unit/top
PLATFORM := $(FLOW_HOME)/platforms/asap7/verilog
RTL      := $(ROOT)/rtl/ime_pkg.sv $(filter-out $(ROOT)/rtl/ime_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))
MACROS   := $(PLATFORM)/fakeram_256x128.v $(PLATFORM)/fakeram7_256x32.v
MODELS   := $(ROOT)/tests/unit/slice/ICGx1_ASAP7_75t_R.v

.PHONY: test top flags
test: top flags

top:
	mkdir -p $(BUILD)
	verilator --binary --timing --quiet-build --timescale 1ns/1ps -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module smoke_tb --Mdir $(BUILD) -o smoke_tb \
	  $(RTL) $(MACROS) $(MODELS) smoke_tb.sv
	$(BUILD)/smoke_tb | tee $(BUILD)/smoke_tb.log
	grep -q "^PASS" $(BUILD)/smoke_tb.log

flags:
	mkdir -p $(BUILD)/flags
	verilator --binary --timing --quiet-build --timescale 1ns/1ps -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lane_flags_tb --Mdir $(BUILD)/flags -o lane_flags_tb \
	  $(RTL) $(MACROS) $(MODELS) lane_flags_tb.sv
	$(BUILD)/flags/lane_flags_tb | tee $(BUILD)/lane_flags_tb.log
	grep -q "^PASS" $(BUILD)/lane_flags_tb.log
