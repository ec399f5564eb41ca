# ============================================================================
# Makefile : Anteater-IME implementation flow
# ============================================================================

SHELL           := /bin/bash
.SHELLFLAGS     := -o pipefail -c
PYTHON          ?= python3
YOSYS           ?= yosys
OPENROAD        ?= openroad
SIGNOFF         ?= signoff
export FLOW_HOME ?= /opt/orfs/flow

SLICE_CORNERS   := ss tt ff
ABSTRACT_SOURCE := 4_place

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
blackboxes_ime_slice    :=
blackboxes_anteater_ime := ime_slice
slice_views := build/ime_slice/ime_slice.lef $(foreach corner,$(SLICE_CORNERS),build/ime_slice/ime_slice_$(corner).lib)
block_views_ime_slice    :=
block_views_anteater_ime := $(slice_views)
pin_order_ime_slice      :=
pin_order_anteater_ime   := constraints/anteater_ime_south.pins

common_tcl = flow/platform.tcl flow/settings_$(1).tcl

# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds the inputs' hashes and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

run_openroad = LEVEL=$(1) $(OPENROAD) -no_splash -exit $(2) 2>&1 | tee build/$(1)/logs/$(3).log > /dev/null

# The report stage saves a picture, which needs the GUI, drawn off screen.
run_openroad_gui = LEVEL=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui $(2) 2>&1 \
    | tee build/$(1)/logs/$(3).log > /dev/null

.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: all placed FORCE
all: placed
placed: report-ime_slice report-anteater_ime
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
build/%/synth.stamp: designs/%.json $$(call design_files,$$*) flow/synth.tcl FORCE
	$(stamp)

build/%/1_synth.v: build/%/synth.stamp
	DESIGN=$* OUT_DIR=build/$* RTL_FILES="$(call design_files,$*)" BLACKBOXES="$(blackboxes_$*)" \
	    $(YOSYS) -c flow/synth.tcl 2>&1 | tee build/$*/logs/1_synth.log > /dev/null

# ----------------------------------------------------------------------------
# Floorplan, power grid and placement
# ----------------------------------------------------------------------------
build/%/floorplan.stamp: build/%/1_synth.v flow/floorplan_%.tcl flow/pins_%.tcl flow/scan_replace.tcl \
        $$(call common_tcl,$$*) $$(block_views_$$*) $$(pin_order_$$*) FORCE
	$(stamp)

build/%/2_floorplan.odb: build/%/floorplan.stamp
	$(call run_openroad,$*,flow/floorplan_$*.tcl,2_floorplan)

build/%/pdn.stamp: build/%/2_floorplan.odb flow/pdn_%.tcl $$(call common_tcl,$$*) FORCE
	$(stamp)

build/%/3_pdn.odb: build/%/pdn.stamp
	$(call run_openroad,$*,flow/pdn_$*.tcl,3_pdn)

build/%/place.stamp: build/%/3_pdn.odb flow/place.tcl flow/pins_%.tcl flow/scan_stitch.tcl \
        constraints/%_func.sdc $$(call common_tcl,$$*) FORCE
	$(stamp)

build/%/4_place.odb: build/%/place.stamp
	$(call run_openroad,$*,flow/place.tcl,4_place)

build/%/report.stamp: build/%/4_place.odb flow/report_placed.tcl constraints/%_func.sdc \
        $$(call common_tcl,$$*) FORCE
	$(stamp)

build/%/reports/placed_summary.txt: build/%/report.stamp
	$(call run_openroad_gui,$*,flow/report_placed.tcl,report_placed)

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------
build/ime_slice/abstract.stamp: build/ime_slice/$(ABSTRACT_SOURCE).odb flow/abstract.tcl \
        flow/timing_model.tcl constraints/ime_slice_func.sdc $(call common_tcl,ime_slice) FORCE
	$(stamp)

build/ime_slice/ime_slice.lef: build/ime_slice/abstract.stamp
	ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(call run_openroad,ime_slice,flow/abstract.tcl,abstract)

build/ime_slice/ime_slice_%.lib: build/ime_slice/abstract.stamp
	CORNER=$(shell echo $* | tr a-z A-Z) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	    $(call run_openroad,ime_slice,flow/timing_model.tcl,timing_model_$*)

# ----------------------------------------------------------------------------
# Targets by level and stage
# ----------------------------------------------------------------------------
synth-%:     build/%/1_synth.v ;
floorplan-%: build/%/2_floorplan.odb ;
pdn-%:       build/%/3_pdn.odb ;
place-%:     build/%/4_place.odb ;
report-%:    build/%/reports/placed_summary.txt ;
	@cat build/$*/reports/placed_summary.txt

abstract: $(slice_views)

# Floorplan and scan targets on the placed database. CHECK_ARGS passes flow
# settings to hold against them, for example CHECK_ARGS="max_routing_layer M7".
check-%: build/%/4_place.odb
	LEVEL=$* CHECK_ARGS="$(CHECK_ARGS)" $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl

early-%: build/%/4_place.odb
	$(SIGNOFF) run signoff/$*.toml --early build/$*/4_place.odb

clean-%:
	rm -rf build/$*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Three independent jobs run side by side: the function checks of sign-off on
# the RTL, the slice through placement with its gates, and the top's early
# sign-off on its synthesized netlist.
.PHONY: ci ci-function ci-slice ci-top gate-%
ci:
	$(MAKE) -j3 --output-sync=target ci-function ci-slice ci-top

ci-function:
	$(SIGNOFF) run signoff/anteater_ime.toml --only lock,design,bench,mutants --out build/ci/function

ci-slice: build/ime_slice/4_place.odb
	$(MAKE) gate-ime_slice check-ime_slice
	$(SIGNOFF) run signoff/ime_slice.toml --early build/ime_slice/4_place.odb

ci-top: build/anteater_ime/1_synth.v
	$(SIGNOFF) run signoff/anteater_ime.toml --early build/anteater_ime/1_synth.v

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies on the placed database.
gate-%: build/%/4_place.odb
	LEVEL=$* $(OPENROAD) -no_splash -exit flow/check_placed.tcl

# ----------------------------------------------------------------------------
# Project's own reports
# ----------------------------------------------------------------------------
.PHONY: read-latency fourstate
read-latency: build/anteater_ime/1_synth.v build/ime_slice/1_synth.v flow/read_latency.py
	$(PYTHON) flow/read_latency.py --top build/anteater_ime/1_synth.v --slice build/ime_slice/1_synth.v \
	    --report build/anteater_ime/reports/read_latency.txt

# Four-state simulation in Icarus: no control output unknown after reset
fourstate:
	tests/fourstate/run.sh
