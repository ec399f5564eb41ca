# ============================================================================
# Makefile : refill unit test
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := ../../..
BUILD := $(ROOT)/build/unit/refill
RTL   := $(ROOT)/rtl/ime_pkg.sv $(ROOT)/rtl/ime_clock_gate.sv $(ROOT)/rtl/ime_ecc_encode.sv $(ROOT)/rtl/ime_refill.sv
MODEL := $(ROOT)/tb/icg_model.sv

.PHONY: test refill
test: refill

refill:
	mkdir -p $(BUILD)
	verilator --binary --timing --quiet-build --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_refill --Mdir $(BUILD) -o tb_refill \
	  $(RTL) $(MODEL) tb_refill.sv
	$(BUILD)/tb_refill | tee $(BUILD)/tb_refill.log
	grep -q "^PASS" $(BUILD)/tb_refill.log
