# ============================================================================
# Makefile : merge, comparator and result queue unit tests
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT   := ../../..
BUILD  := $(ROOT)/build/unit/merge
GATE   := $(ROOT)/rtl/ime_clock_gate.sv
MODELS := $(ROOT)/tests/unit/slice/ICGx1_ASAP7_75t_R.v
RTL    := $(ROOT)/rtl/ime_pkg.sv $(GATE) $(MODELS)
FLAGS  := --binary --timing --quiet-build -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style

.PHONY: test merge queue
test: merge queue

merge:
	mkdir -p $(BUILD)
	verilator $(FLAGS) --top-module tb_merge --Mdir $(BUILD)/merge -o tb_merge \
	  $(RTL) $(ROOT)/rtl/ime_merge.sv $(ROOT)/rtl/ime_comparator.sv tb_merge.sv
	$(BUILD)/merge/tb_merge | tee $(BUILD)/tb_merge.log
	grep -q "^PASS" $(BUILD)/tb_merge.log

queue:
	mkdir -p $(BUILD)
	verilator $(FLAGS) --top-module tb_result_queue --Mdir $(BUILD)/queue -o tb_result_queue \
	  $(RTL) $(ROOT)/rtl/ime_result_queue.sv tb_result_queue.sv
	$(BUILD)/queue/tb_result_queue | tee $(BUILD)/tb_result_queue.log
	grep -q "^PASS" $(BUILD)/tb_result_queue.log
