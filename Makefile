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

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
blackboxes_ime_slice    :=
blackboxes_anteater_ime := ime_slice
pin_order_ime_slice      :=
pin_order_anteater_ime   := constraints/anteater_ime_south.pins

# The top is floorplanned and placed on views of the placed slice, and built
# from its clock tree to its route on views of the slice after global route, so
# that both levels can be routed side by side. Its repair after routing, its
# final reports, sign-off and flat timing read the routed slice's views. All three abstracts have the same outline, pins
# and obstructions (flow/abstract.tcl); only the timing views differ.
slice_views = build/ime_slice/$(1)ime_slice.lef \
    $(foreach corner,$(SLICE_CORNERS),build/ime_slice/$(1)ime_slice_$(corner).lib)
place_views_ime_slice    :=
place_views_anteater_ime := $(call slice_views,views_place/)
route_views_ime_slice    :=
route_views_anteater_ime := $(call slice_views,views_grt/)
final_views_ime_slice    :=
final_views_anteater_ime := $(call slice_views,)
gds_blocks_ime_slice     :=
gds_blocks_anteater_ime  := build/ime_slice/6_final.gds

common_tcl = flow/platform.tcl flow/settings_$(1).tcl
route_tcl  = $(call common_tcl,$(1)) flow/settings_$(1)_route.tcl

# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds the inputs' hashes and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The slice and the top are built side by side (make signoff), 7 and 8 threads
# on 15 cores. A run repeats exactly only at the same thread count.
threads_ime_slice    := 7
threads_anteater_ime := 8
# The top's detailed route runs after the slice's route has ended, with only
# the slice's repair and views beside it, and takes most of a build: it gets
# 12 threads.
threads_route_ime_slice    := 7
threads_route_anteater_ime := 12

# OpenROAD reads a script as it runs it, so each run reads a copy of its own.
run_openroad = cp $(2) build/$(1)/logs/$(3).tcl && \
    LEVEL=$(1) BLOCK_VIEWS=$(or $(4),final) THREADS=$(or $(5),$(threads_$(1))) $(OPENROAD) -no_splash -exit build/$(1)/logs/$(3).tcl 2>&1 \
    | tee build/$(1)/logs/$(3).log > /dev/null

# The report stage saves a picture, which needs the GUI, drawn off screen.
run_openroad_gui = cp $(2) build/$(1)/logs/$(3).tcl && \
    LEVEL=$(1) BLOCK_VIEWS=$(or $(4),final) THREADS=$(threads_$(1)) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui \
    build/$(1)/logs/$(3).tcl 2>&1 | tee build/$(1)/logs/$(3).log > /dev/null

.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:
.PHONY: all placed routed FORCE
all: routed
placed: report-ime_slice report-anteater_ime
routed: final-report-ime_slice final-report-anteater_ime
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
        $$(call common_tcl,$$*) $$(place_views_$$*) $$(pin_order_$$*) FORCE
	$(stamp)

build/%/2_floorplan.odb: build/%/floorplan.stamp
	$(call run_openroad,$*,flow/floorplan_$*.tcl,2_floorplan,place)

build/%/pdn.stamp: build/%/2_floorplan.odb flow/pdn_%.tcl $$(call common_tcl,$$*) FORCE
	$(stamp)

build/%/3_pdn.odb: build/%/pdn.stamp
	$(call run_openroad,$*,flow/pdn_$*.tcl,3_pdn,place)

build/%/place.stamp: build/%/3_pdn.odb flow/place.tcl flow/pins_%.tcl flow/scan_stitch.tcl \
        constraints/%_func.sdc $$(call common_tcl,$$*) FORCE
	$(stamp)

build/%/4_place.odb: build/%/place.stamp
	$(call run_openroad,$*,flow/place.tcl,4_place,place)

build/%/report.stamp: build/%/4_place.odb flow/report_placed.tcl constraints/%_func.sdc \
        $$(call common_tcl,$$*) FORCE
	$(stamp)

build/%/reports/placed_summary.txt: build/%/report.stamp
	$(call run_openroad_gui,$*,flow/report_placed.tcl,report_placed,place)

# ----------------------------------------------------------------------------
# Clock tree, routing and fill
# ----------------------------------------------------------------------------
# A level's own steps within a shared stage (flow/STAGE_LEVEL.tcl) count as
# inputs of that level's stage only.
build/%/cts.stamp: build/%/4_place.odb flow/cts.tcl flow/clock_balance.tcl constraints/%_func.sdc \
        $$(call route_tcl,$$*) $$(route_views_$$*) $$(wildcard flow/cts_$$*.tcl flow/clock_gates_$$*.tcl) FORCE
	$(stamp)

build/%/5_cts.odb: build/%/cts.stamp
	$(call run_openroad,$*,flow/cts.tcl,5_cts,grt)

build/%/grt.stamp: build/%/5_cts.odb flow/global_route.tcl constraints/%_func.sdc \
        $$(call route_tcl,$$*) $$(wildcard flow/grt_$$*.tcl flow/grt_close_$$*.tcl) FORCE
	$(stamp)

build/%/5_grt.odb: build/%/grt.stamp
	$(call run_openroad,$*,flow/global_route.tcl,5_grt,grt)

build/%/route.stamp: build/%/5_grt.odb flow/detail_route.tcl $$(call route_tcl,$$*) FORCE
	$(stamp)

build/%/5_route.odb: build/%/route.stamp
	$(call run_openroad,$*,flow/detail_route.tcl,5_route,grt,$(threads_route_$*))

# The slice repairs and routes every wire again (eco.tcl), and then swaps
# threshold voltages. Swaps are chosen in one run (eco_swap.tcl) and made on
# the routed database in a second (eco_apply.tcl), because the repair's
# incremental route deletes the wires of the nets it touches. The top swaps
# first, then sets delay cells on its hold paths (eco_hold.tcl), and a
# detailed route in sessions of its own connects them (eco_route.sh), with
# the route's thread count.
eco_runs_ime_slice    := flow/eco.tcl flow/eco_swap.tcl flow/eco_apply.tcl
eco_runs_anteater_ime := flow/eco_swap.tcl flow/eco_apply.tcl flow/eco_hold.tcl flow/eco_route.sh
eco_inputs_ime_slice    :=
eco_inputs_anteater_ime := flow/eco_route.tcl

# The repair reads the routed slice's views: on the global-route views the
# top's swaps left 22.9 ps of setup at sign-off where they saw 6.0 (run
# anteater_ime eco 3).
build/%/eco.stamp: build/%/5_route.odb $$(eco_runs_$$*) $$(eco_inputs_$$*) $$(final_views_$$*) constraints/%_func.sdc \
        $$(call route_tcl,$$*) flow/settings_%_eco.tcl FORCE
	$(stamp)

build/%/5_eco.odb: build/%/eco.stamp
	$(foreach script,$(eco_runs_$*),$(if $(filter %.sh,$(script)),\
	    LEVEL=$* BLOCK_VIEWS=final THREADS=$(threads_route_$*) OPENROAD=$(OPENROAD) $(script),\
	    $(call run_openroad,$*,$(script),5_$(basename $(notdir $(script))),final)) && ) true

build/%/final.stamp: build/%/5_eco.odb flow/final.tcl $$(call route_tcl,$$*) FORCE
	$(stamp)

build/%/6_final.odb: build/%/final.stamp
	$(call run_openroad,$*,flow/final.tcl,6_final,grt)

build/%/6_final.v build/%/6_final.def build/%/6_final.spef: build/%/6_final.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The layer map's LEF paths count from the DEF's folder. The SRAM views have no
# layout, so their cells stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE   ?= python3

build/%/gds.stamp: build/%/6_final.def $$(gds_blocks_$$*) $$(final_views_$$*) FORCE
	$(stamp)

# Explicit for each level, because the top's rule needs the slice's.
define gds_rule
build/$(1)/6_final.gds: build/$(1)/gds.stamp
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $$(PLATFORM_DIR)/KLayout/asap7.lyt --output build/$(1)/klayout.lyt \
	    --lef-files $$(CELL_LEFS) $$(filter %.lef,$$(final_views_$(1))) --reference-dir build/$(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def \
	    -rd in_files="$$(CELL_GDS) $$(gds_blocks_$(1))" -rd seal_file="" \
	    -rd out_file=$$@ -rd tech_file=build/$(1)/klayout.lyt -rd layer_map="" \
	    -r $$(FLOW_HOME)/util/def2stream.py \
	    2>&1 | tee build/$(1)/logs/6_gds.log > /dev/null
	@! grep -q '^\[ERROR' build/$(1)/logs/6_gds.log
endef
$(foreach level,ime_slice anteater_ime,$(eval $(call gds_rule,$(level))))

# ----------------------------------------------------------------------------
# Final reports
# ----------------------------------------------------------------------------
build/%/final_report.stamp: build/%/6_final.odb build/%/6_final.spef flow/report_final.tcl \
        $$(final_views_$$*) constraints/%_func.sdc $$(call route_tcl,$$*) FORCE
	$(stamp)

build/%/reports/final_summary.txt: build/%/final_report.stamp
	$(call run_openroad_gui,$*,flow/report_final.tcl,report_final,final)

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------
build/ime_slice/views_place/abstract.stamp: build/ime_slice/4_place.odb flow/abstract.tcl \
        flow/timing_model.tcl flow/settings_ime_slice_views.tcl flow/view_checks.py flow/view_input_slew.py constraints/ime_slice_func.sdc \
        constraints/anteater_ime_func.sdc $(call common_tcl,ime_slice) FORCE
	@mkdir -p $(@D)
	$(stamp)

build/ime_slice/views_place/ime_slice.lef: build/ime_slice/views_place/abstract.stamp
	export ABSTRACT_SOURCE=4_place VIEW_DIR=$(@D); $(call run_openroad,ime_slice,flow/abstract.tcl,abstract_place)

build/ime_slice/views_place/ime_slice_%.lib: build/ime_slice/views_place/abstract.stamp
	export CORNER=$(shell echo $* | tr a-z A-Z) ABSTRACT_SOURCE=4_place VIEW_DIR=$(@D); \
	    $(call run_openroad,ime_slice,flow/timing_model.tcl,timing_model_place_$*)
	$(PYTHON) flow/view_checks.py $@ $(@:.lib=.checks.tsv) --outputs $(@:.lib=.outputs.tsv) \
	    --late-derate-sdc constraints/anteater_ime_func.sdc
	$(PYTHON) flow/view_input_slew.py $@ --limit 320

build/ime_slice/views_grt/abstract.stamp: build/ime_slice/5_grt.odb flow/abstract.tcl \
        flow/timing_model.tcl flow/settings_ime_slice_views.tcl flow/view_checks.py flow/view_input_slew.py constraints/ime_slice_func.sdc \
        constraints/anteater_ime_func.sdc $(call common_tcl,ime_slice) FORCE
	@mkdir -p $(@D)
	$(stamp)

build/ime_slice/views_grt/ime_slice.lef: build/ime_slice/views_grt/abstract.stamp
	export ABSTRACT_SOURCE=5_grt VIEW_DIR=$(@D); $(call run_openroad,ime_slice,flow/abstract.tcl,abstract_grt)

build/ime_slice/views_grt/ime_slice_%.lib: build/ime_slice/views_grt/abstract.stamp
	export CORNER=$(shell echo $* | tr a-z A-Z) ABSTRACT_SOURCE=5_grt VIEW_DIR=$(@D); \
	    $(call run_openroad,ime_slice,flow/timing_model.tcl,timing_model_grt_$*)
	$(PYTHON) flow/view_checks.py $@ $(@:.lib=.checks.tsv) --outputs $(@:.lib=.outputs.tsv) \
	    --late-derate-sdc constraints/anteater_ime_func.sdc
	$(PYTHON) flow/view_input_slew.py $@ --limit 320

build/ime_slice/abstract.stamp: build/ime_slice/6_final.odb build/ime_slice/6_final.spef flow/abstract.tcl \
        flow/timing_model.tcl flow/settings_ime_slice_views.tcl flow/view_checks.py flow/view_input_slew.py constraints/ime_slice_func.sdc \
        constraints/anteater_ime_func.sdc $(call common_tcl,ime_slice) FORCE
	$(stamp)

# The top was placed on the placement abstract, so the final one must match it
# in outline and pins. Its obstructions grow with the routed wires, which may
# reach into the slice's edge margin.
build/ime_slice/ime_slice.lef: build/ime_slice/abstract.stamp build/ime_slice/views_place/ime_slice.lef
	export ABSTRACT_SOURCE=6_final VIEW_DIR=$(@D); $(call run_openroad,ime_slice,flow/abstract.tcl,abstract)
	diff <(sed '/^  OBS/,/^  END/d' build/ime_slice/views_place/ime_slice.lef) <(sed '/^  OBS/,/^  END/d' $@)

# Every view carries the kit's 320 ps slew limit on the slice's data inputs,
# which the timing model leaves out: the top drove them at up to 465 ps with
# no check at either level (runs/extraction_correlation_1.rst). On views
# without it, the top's placement and global-route repair left the slices'
# scan inputs at up to 1.29 ns (run anteater_ime signoff 6).
build/ime_slice/ime_slice_%.lib: build/ime_slice/abstract.stamp
	export CORNER=$(shell echo $* | tr a-z A-Z) ABSTRACT_SOURCE=6_final VIEW_DIR=$(@D); \
	    $(call run_openroad,ime_slice,flow/timing_model.tcl,timing_model_$*)
	$(PYTHON) flow/view_checks.py $@ $(@:.lib=.checks.tsv) --outputs $(@:.lib=.outputs.tsv) \
	    --late-derate-sdc constraints/anteater_ime_func.sdc
	$(PYTHON) flow/view_input_slew.py $@ --limit 320

# ----------------------------------------------------------------------------
# Targets by level and stage
# ----------------------------------------------------------------------------
synth-%:     build/%/1_synth.v ;
floorplan-%: build/%/2_floorplan.odb ;
pdn-%:       build/%/3_pdn.odb ;
place-%:     build/%/4_place.odb ;
report-%:    build/%/reports/placed_summary.txt ;
	@cat build/$*/reports/placed_summary.txt
cts-%:       build/%/5_cts.odb ;
grt-%:       build/%/5_grt.odb ;
route-%:     build/%/5_route.odb ;
eco-%:       build/%/5_eco.odb ;
final-%:     build/%/6_final.odb ;
gds-%:       build/%/6_final.gds ;
final-report-%: build/%/reports/final_summary.txt build/%/6_final.gds ;
	@cat build/$*/reports/final_summary.txt

abstract-place: $(place_views_anteater_ime)
abstract-grt: $(route_views_anteater_ime)
abstract: $(final_views_anteater_ime)

# Floorplan and scan targets on the placed database. CHECK_ARGS passes flow
# settings to hold against them, for example CHECK_ARGS="max_routing_layer M7".
check-%: build/%/4_place.odb
	LEVEL=$* BLOCK_VIEWS=place CHECK_ARGS="$(CHECK_ARGS)" $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl

# The same targets on the routed database.
check-final-%: build/%/6_final.odb
	LEVEL=$* STAGE=6_final CHECK_ARGS="$(CHECK_ARGS)" $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl

early-%: build/%/4_place.odb
	$(SIGNOFF) run signoff/$*.toml --early build/$*/4_place.odb

clean-%:
	rm -rf build/$*

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------
# Every test runs even when an earlier one fails, and the target fails if any
# did. CI runs all but the top's smoke test, the longest, because CI's
# function job already simulates the whole top in sign-off's bench.
unit_tests    := merge queue refill registers ecc slice flags top
unit_tests_ci := merge queue refill registers ecc slice flags

unit_folder_merge     := merge
unit_folder_queue     := merge
unit_folder_refill    := refill
unit_folder_registers := registers
unit_folder_ecc       := slice
unit_folder_slice     := slice
unit_folder_flags     := top
unit_folder_top       := top

run_unit_tests = failed=""; \
    for test in $(1); do \
        $(MAKE) --no-print-directory unit-$$test || failed="$$failed $$test"; \
    done; \
    if [ -n "$$failed" ]; then echo "unit tests failed:$$failed"; exit 1; fi

.PHONY: unit $(addprefix unit-,$(unit_tests))
unit:
	+@$(call run_unit_tests,$(unit_tests))

$(addprefix unit-,$(unit_tests)): unit-%:
	$(MAKE) -C tests/unit/$(unit_folder_$*) $*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Four independent jobs run side by side: the function checks of sign-off on
# the RTL, the slice through placement with its gates, the top's early
# sign-off on its synthesized netlist, and the unit tests.
.PHONY: ci ci-function ci-slice ci-top ci-unit gate-%
ci:
	$(MAKE) -j4 --output-sync=target ci-function ci-slice ci-top ci-unit

ci-function:
	$(SIGNOFF) run signoff/anteater_ime.toml --only lock,design,bench,coverage,mutants --out build/ci/function

ci-slice: build/ime_slice/4_place.odb
	$(MAKE) gate-ime_slice check-ime_slice
	$(SIGNOFF) run signoff/ime_slice.toml --early build/ime_slice/4_place.odb

ci-top: build/anteater_ime/1_synth.v
	$(SIGNOFF) run signoff/anteater_ime.toml --early build/anteater_ime/1_synth.v

ci-unit:
	+@$(call run_unit_tests,$(unit_tests_ci))

# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies on the placed database.
gate-%: build/%/4_place.odb
	LEVEL=$* BLOCK_VIEWS=place $(OPENROAD) -no_splash -exit flow/check_placed.tcl

# ----------------------------------------------------------------------------
# Project's own reports
# ----------------------------------------------------------------------------
.PHONY: read-latency fourstate scan flat-timing
# Both reports are written even when the first one fails.
read-latency: build/anteater_ime/1_synth.v build/ime_slice/1_synth.v \
        build/anteater_ime/6_final.v build/ime_slice/6_final.v flow/read_latency.py
	@status=0; \
	$(PYTHON) flow/read_latency.py --top build/anteater_ime/1_synth.v --slice build/ime_slice/1_synth.v \
	    --report build/anteater_ime/reports/read_latency_synth.txt || status=1; \
	$(PYTHON) flow/read_latency.py --top build/anteater_ime/6_final.v --slice build/ime_slice/6_final.v \
	    --report build/anteater_ime/reports/read_latency_final.txt || status=1; \
	exit $$status

# Four-state simulation in Icarus: no control output unknown after reset
fourstate:
	tests/fourstate/run.sh

# Scan shift through every chain of the routed slice and of the flat top
scan: build/ime_slice/6_final.v build/anteater_ime/6_final.v
	tests/scan/run.sh

# Flat timing of the top and its eight slices in OpenSTA, both modes at SS and
# FF, on the routed netlists and parasitics that sign-off writes for each
# level. The slice port budgets are tabled and checked from the same sessions,
# and the target fails if they are not met. Each proposal is the worst flat
# figure with the specification's margin of 10 ps on each side (Anteater-IME
# Design Specification, slice port budgets).
flat_inputs = $(foreach level,ime_slice anteater_ime,build/signoff/$(level)/layout/final.v \
    $(foreach corner,SS FF,build/signoff/$(level)/parasitics/$(corner).spef))
slice_budget_margin := 10
flat-timing: $(flat_inputs)
	@status=0; \
	FLAT_SIGNOFF=build/signoff FLAT_DIR=build/flat flow/flat_timing.sh || status=1; \
	$(PYTHON) flow/slice_budgets.py table --flat-dir build/flat --margin $(slice_budget_margin) \
	    --output build/flat/slice_budgets.rst --proposal build/flat || status=1; \
	$(PYTHON) flow/slice_budgets.py check --flat-dir build/flat \
	    --report build/flat/slice_budgets_check.tsv || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# South pin table
# ----------------------------------------------------------------------------
# The table is written into doc/ only when the routed order matches the file.
.PHONY: pin-table
pin-table: build/anteater_ime/6_final.odb constraints/anteater_ime_south.pins flow/pin_table.tcl
	DATABASE=build/anteater_ime/6_final.odb PIN_ORDER=constraints/anteater_ime_south.pins TABLE=doc/south_pins.rst \
	    $(OPENROAD) -no_splash -exit flow/pin_table.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Views of both levels for chip integration, from the routed databases and the
# netlists and parasitics of the last sign-off run. Sign-off empties its own
# folder on every run, so a saved copy of it can be named in HANDOFF_SIGNOFF.
# No flow output is a prerequisite here, so that the views never start a
# stage of the flow. A copy is rewritten only when its content changes.
HANDOFF_FROM    ?= build
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS  := ime_slice anteater_ime
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff
upper            = $(shell echo $(1) | tr a-z A-Z)

define handoff_copy
	@mkdir -p $(@D)
	@test -f $(1) || { echo "handoff: missing $(1)"; exit 1; }
	@cmp -s $(1) $@ || cp $(1) $@
endef

handoff_env = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) THREADS=$(HANDOFF_THREADS)

# OpenROAD reads a script as it runs it, so each run reads a copy of its own.
define handoff_openroad
	@mkdir -p $(HANDOFF_DIR)/logs
	cp $(1) $(HANDOFF_DIR)/logs/$(2).tcl
	$(handoff_env) $(3) $(OPENROAD) -no_splash -exit $(HANDOFF_DIR)/logs/$(2).tcl 2>&1 \
	    | tee $(HANDOFF_DIR)/logs/$(2).log > /dev/null
	@test -s $@ || { echo "handoff: $(2) wrote no $@"; exit 1; }
endef

# The SEQ libraries without the condition on the ICG clock arc. A copy that
# equals the kit's file means the condition was not found.
$(HANDOFF_DIR)/libraries/asap7sc7p5t_SEQ_%_nldm_220123.lib: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%_nldm_220123.lib
	@mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@
	@! cmp -s $< $@ || { rm $@; echo "handoff: no ICG condition in $<"; exit 1; }

handoff_libraries := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF, \
    $(HANDOFF_DIR)/libraries/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

handoff_blocks_ime_slice    :=
handoff_blocks_anteater_ime := ime_slice
handoff_block_views = $(foreach block,$(handoff_blocks_$(1)), \
    $(HANDOFF_DIR)/$(block)/$(block).lef $(HANDOFF_DIR)/$(block)/$(block)_$(2).lib)
handoff_design = $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
    $(call handoff_block_views,$(1),$(2)) \
    $(filter %_$(call upper,$(2))_nldm_220123.lib,$(handoff_libraries)) \
    flow/handoff_design.tcl flow/settings_$(1).tcl

# Layout, netlist, parasitics and SDC of each level
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: FORCE
	$$(call handoff_copy,$(HANDOFF_FROM)/$(1)/6_final.gds)

$(HANDOFF_DIR)/$(1)/$(1).v: FORCE
	$$(call handoff_copy,$(HANDOFF_SIGNOFF)/$(1)/layout/final.v)

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef: FORCE
	$$(call handoff_copy,$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call upper,$(corner)).spef)
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc: $(call handoff_design,$(1),$(corner)) \
        flow/handoff_sdc.tcl constraints/$(1)_$(mode).sdc
	$$(call handoff_openroad,flow/handoff_sdc.tcl,sdc_$(1)_$(mode)_$(corner),LEVEL=$(1) MODE=$(mode) CORNER=$(call upper,$(corner)))
))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The slice's abstract and Liberty are the views that the top's repair after
# routing and its sign-off read, so they are copied unchanged.
$(HANDOFF_DIR)/ime_slice/ime_slice.lef: FORCE
	$(call handoff_copy,$(HANDOFF_FROM)/ime_slice/ime_slice.lef)

$(HANDOFF_DIR)/ime_slice/ime_slice_%.lib: FORCE
	$(call handoff_copy,$(HANDOFF_FROM)/ime_slice/ime_slice_$*.lib)

# The top's abstract is written as the slice's is, from its routed database.
$(HANDOFF_DIR)/logs/abstract_anteater_ime.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_FROM)/anteater_ime/6_final.odb $(HANDOFF_FROM)/ime_slice/ime_slice.lef \
	    flow/abstract.tcl $(call common_tcl,anteater_ime) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/anteater_ime/anteater_ime.lef: $(HANDOFF_DIR)/logs/abstract_anteater_ime.stamp
	$(call handoff_openroad,flow/abstract.tcl,abstract_anteater_ime,LEVEL=anteater_ime \
	    ABSTRACT_SOURCE=6_final VIEW_DIR=$(@D) BUILD_DIR=$(HANDOFF_FROM)/anteater_ime \
	    BLOCK_VIEWS=$(HANDOFF_FROM)/ime_slice)

$(HANDOFF_DIR)/anteater_ime/anteater_ime_%.lib: $$(call handoff_design,anteater_ime,$$*) \
        flow/handoff_liberty.tcl constraints/anteater_ime_func.sdc
	$(call handoff_openroad,flow/handoff_liberty.tcl,liberty_anteater_ime_$*,CORNER=$(call upper,$*))

handoff_views := $(foreach level,$(HANDOFF_LEVELS), \
    $(foreach kind,gds lef v,$(HANDOFF_DIR)/$(level)/$(level).$(kind)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib \
        $(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef \
        $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc)))

# Every view, then the hand-off SDC read back against sign-off's slack and
# constraints, then the folder's README. Each step runs even when an earlier
# one fails.
.PHONY: handoff handoff-views handoff-check
handoff:
	@status=0; \
	$(MAKE) -j2 handoff-views || status=1; \
	$(MAKE) handoff-check || status=1; \
	$(handoff_env) flow/handoff_readme.sh || status=1; \
	exit $$status

handoff-views: $(handoff_views)

handoff-check:
	$(handoff_env) flow/handoff_check.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS, the sign-off command on each, and the project's own
# checks. The two levels are built side by side: the top's clock tree waits
# only for the slice's global route. Every step runs even when an earlier one
# fails, and the target fails if any did.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) -j2 routed abstract || status=1; \
	$(SIGNOFF) run signoff/ime_slice.toml || status=1; \
	$(SIGNOFF) run signoff/anteater_ime.toml || status=1; \
	for check in check-final-ime_slice check-final-anteater_ime read-latency fourstate scan flat-timing unit handoff; do \
	    $(MAKE) $$check || status=1; \
	done; \
	exit $$status
