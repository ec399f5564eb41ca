# ============================================================================
# Makefile : register unit test
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := ../../..
BUILD := $(ROOT)/build/unit/registers
RTL   := $(ROOT)/rtl/ime_pkg.sv $(ROOT)/rtl/ime_axi_registers.sv $(ROOT)/rtl/ime_core_registers.sv

.PHONY: test registers
test: registers

registers:
	mkdir -p $(BUILD)
	verilator --binary --timing --quiet-build --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_registers --Mdir $(BUILD) -o tb_registers \
	  $(RTL) tb_registers.sv
	$(BUILD)/tb_registers | tee $(BUILD)/tb_registers.log
	grep -q "^PASS" $(BUILD)/tb_registers.log
