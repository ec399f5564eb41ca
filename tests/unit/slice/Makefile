# ============================================================================
# Makefile : slice, lane and check-bit unit tests
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT     := ../../..
BUILD    := $(ROOT)/build/unit/slice
PLATFORM := $(FLOW_HOME)/platforms/asap7/verilog
MACROS   := $(PLATFORM)/fakeram_256x128.v $(PLATFORM)/fakeram7_256x32.v
ECC_RTL  := $(ROOT)/rtl/ime_pkg.sv $(ROOT)/rtl/ime_ecc_encode.sv $(ROOT)/rtl/ime_ecc_decode.sv
RTL      := $(ECC_RTL) $(ROOT)/rtl/ime_clock_gate.sv $(ROOT)/rtl/ime_bank.sv \
            $(ROOT)/rtl/ime_lane.sv $(ROOT)/rtl/ime_slice.sv

# The kit's SRAM models start at zero under Verilator and OR each write into
# the old word, so the slice test writes every bank address at most once.
VERILATOR := verilator --binary --timing --quiet-build --timescale 1ns/1ps -j 2 --threads 1 --x-initial 0 \
             -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
             -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: test ecc slice
test: ecc slice

ecc:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_ecc --Mdir $(BUILD)/ecc -o tb_ecc $(ECC_RTL) tb_ecc.sv
	$(BUILD)/ecc/tb_ecc | tee $(BUILD)/tb_ecc.log
	grep -q "^PASS" $(BUILD)/tb_ecc.log

slice:
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_slice --Mdir $(BUILD)/slice -o tb_slice \
	  $(RTL) $(MACROS) ICGx1_ASAP7_75t_R.v tb_slice.sv
	$(BUILD)/slice/tb_slice | tee $(BUILD)/tb_slice.log
	grep -q "^PASS" $(BUILD)/tb_slice.log
