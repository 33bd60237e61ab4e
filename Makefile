BLOCK ?= mer_part
THREADS ?= 8
BUILD_DIR ?= build/$(BLOCK)
export BLOCK BUILD_DIR RTL_DIR THREADS

SHELL := /bin/bash
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS ?= yosys
PYTHON_EXE ?= python3
export TMPDIR ?= /tmp

TECH := flow/tech/sg13g2.tcl
BLOCK_SETUP := flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/eco.tcl
SDC := constraints/$(BLOCK).func.sdc

# the derivative's partition sources mer_part's set-up, floorplan, clock and ECO files, and its own
# wire values, places its spare clusters with the design, and places its cells driven by timing
ifeq ($(BLOCK),mer8_part)
GLOBAL_PLACE_SCRIPT := flow/lib/global_place_timing.tcl
SETUP_SOURCES := flow/mer_part/setup.tcl flow/tech/sg13g2_correlated_mer8.tcl
BLOCK_SETUP += $(SETUP_SOURCES) flow/mer_part/floorplan.tcl flow/mer_part/clock.tcl flow/mer_part/eco.tcl \
    flow/mer8_part/spares.tcl flow/lib/spare_mix.tcl $(GLOBAL_PLACE_SCRIPT)
endif

# the derivative's two level modules stand in rtl/mer8, apart from the shared RTL, so that release
# 1.3's levels read the files that they were synthesized from. Its levels read a folder that holds
# both.
DERIVATIVE_RTL_DIR := build/rtl-mer8

# release 1.0's partition is built in a folder of its own from the RTL of that release, which is
# the current RTL with the change request of release 1.1 taken back by a patch. The partition of
# release 1.1 is that database with the change made by a functional ECO, in a folder of its own
# too, and the partition of release 1.2 is release 1.1's with its scan completed and spare cells
# added by ECO stages.
RELEASE_PART_DIR := build/mer_part_base
RELEASE_RTL_DIR := build/rtl-1.0
RELEASE_RTL_PATCH := flow/mer_part/release_1.0_rtl.patch
RELEASE11_PART_DIR := build/mer_part_11

# the RTL folder and the ECOs' bases follow from the level and its folder in each make, and never
# from a parent make's environment, which would hand the partition's base to the top
RTL_DIR := $(if $(filter $(RELEASE_PART_DIR),$(BUILD_DIR)),$(RELEASE_RTL_DIR),$(if $(filter mer8_%,$(BLOCK)),$(DERIVATIVE_RTL_DIR),rtl))
ECO_BASE := $(if $(filter mer_part/$(RELEASE11_PART_DIR),$(BLOCK)/$(BUILD_DIR)),$(RELEASE_PART_DIR))
SCAN_ECO_BASE := $(if $(filter mer_part/build/mer_part,$(BLOCK)/$(BUILD_DIR)),$(RELEASE11_PART_DIR))
export ECO_BASE SCAN_ECO_BASE
RTL = $(patsubst rtl/%,$(RTL_DIR)/%,$(sort $(wildcard rtl/*.v))) \
    $(if $(filter $(DERIVATIVE_RTL_DIR),$(RTL_DIR)),$(patsubst rtl/mer8/%,$(RTL_DIR)/%,$(sort $(wildcard rtl/mer8/*.v))))

# the top is implemented on release 1.0's partition, and its layout is streamed with the partition
# of release 1.2, which keeps that partition's pins and outline
ifeq ($(BLOCK),mer_top)
HARDENED_VIEWS := $(RELEASE_PART_DIR)/views/mer_part.lef \
    $(RELEASE_PART_DIR)/views/mer_part_slow.lib $(RELEASE_PART_DIR)/views/mer_part_fast.lib
HARDENED_CLOCK := flow/lib/hardened_antennas.tcl flow/lib/test_controls.tcl
HARDENED_LAYOUTS := build/mer_part/views/mer_part.lef build/mer_part/final.gds
HARDENED_STREAM := flow/lib/hardened_layout.py
# the routed ECO times the top flat, with the partition's final netlist and parasitics
HARDENED_TIMING := $(RELEASE_PART_DIR)/final.v $(RELEASE_PART_DIR)/final_slow.spef
export HARDENED_DIR := $(RELEASE_PART_DIR)
# every stage reads the partition's views, and scan replacement gives the same database on new timing
# views, so each stage takes the views among its inputs
BLOCK_SETUP += $(HARDENED_VIEWS)
endif

# the derivative's top is implemented on its own partition's views, from its placement or its
# final database (VIEW_STAGE), and streamed with that partition's layout
DERIVATIVE_PART_DIR := build/mer8_part
ifeq ($(BLOCK),mer8_top)
HARDENED_VIEWS := $(DERIVATIVE_PART_DIR)/views/mer8_part.lef \
    $(DERIVATIVE_PART_DIR)/views/mer8_part_slow.lib $(DERIVATIVE_PART_DIR)/views/mer8_part_fast.lib
HARDENED_CLOCK := flow/lib/hardened_antennas.tcl flow/lib/test_controls.tcl
HARDENED_LAYOUTS := $(DERIVATIVE_PART_DIR)/views/mer8_part.lef $(DERIVATIVE_PART_DIR)/final.gds
HARDENED_STREAM := flow/lib/hardened_layout.py
HARDENED_TIMING := $(DERIVATIVE_PART_DIR)/final.v $(DERIVATIVE_PART_DIR)/final_slow.spef
export HARDENED_DIR := $(DERIVATIVE_PART_DIR)
# its floorplan and clock files source the four-channel top's where they are the same, and its
# floorplan places the spare clusters
BLOCK_SETUP += flow/mer_top/floorplan.tcl flow/mer_top/clock.tcl flow/lib/spare_mix.tcl flow/mer8_top/spares.tcl
# every stage reads the partition's views, and scan replacement gives the same database on new timing
# views, so each stage takes the views among its inputs while the partition is still being built
BLOCK_SETUP += $(HARDENED_VIEWS)
endif

# every stage sources these through flow/lib/common.tcl, the levels' clock scripts among them
FLOW_LIB := flow/lib/common.tcl flow/lib/scan.tcl flow/lib/geometry.tcl flow/lib/eco.tcl flow/lib/clock_fanout.tcl \
    $(HARDENED_CLOCK) $(TECH) flow/tech/sg13g2_correlated.tcl $(BLOCK_SETUP)


.PHONY: all tech synth scan floorplan macros grid global place clock globalroute route repair fill eco extract final views check check-bad ci-flow FORCE
all: place

# a stage is redone when the content of its inputs changes, not their dates: each stage
# depends on a list of input checksums that is rewritten only when it differs
define stage_inputs
$(BUILD_DIR)/$(1).inputs: $(3) FORCE
	@mkdir -p $(BUILD_DIR)/logs
	@{ md5sum $(2) $(3) /dev/null; echo "$(4)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_inputs,synth,flow/lib/synth.tcl flow/lib/abc.script $(TECH) flow/$(BLOCK)/setup.tcl $(SETUP_SOURCES),$(RTL),$(RTL_DIR)))
$(eval $(call stage_inputs,2_scan_replace,$(FLOW_LIB) flow/lib/scan_replace.tcl,$(BUILD_DIR)/synth.v $(HARDENED_VIEWS)))
$(eval $(call stage_inputs,3_floorplan,$(FLOW_LIB) $(SDC) flow/lib/floorplan.tcl,$(BUILD_DIR)/2_scan_replace.odb))
$(eval $(call stage_inputs,4_macros_pins,$(FLOW_LIB) flow/lib/macros_pins.tcl,$(BUILD_DIR)/3_floorplan.odb))
$(eval $(call stage_inputs,5_power_grid,$(FLOW_LIB) flow/lib/power_grid.tcl,$(BUILD_DIR)/4_macros_pins.odb))
$(eval $(call stage_inputs,6_global_place,$(FLOW_LIB) $(SDC) flow/lib/global_place.tcl,$(BUILD_DIR)/5_power_grid.odb))
$(eval $(call stage_inputs,7_detail_place,$(FLOW_LIB) $(SDC) flow/lib/detail_place.tcl flow/lib/test_controls.tcl,$(BUILD_DIR)/6_global_place.odb))

$(eval $(call stage_inputs,8_clock_tree,$(FLOW_LIB) $(SDC) flow/lib/clock_tree.tcl,$(BUILD_DIR)/7_detail_place.odb))
$(eval $(call stage_inputs,9_global_route,$(FLOW_LIB) $(SDC) flow/lib/global_route.tcl,$(BUILD_DIR)/8_clock_tree.odb))
$(eval $(call stage_inputs,10_detail_route,$(FLOW_LIB) $(SDC) flow/lib/detail_route.tcl,$(BUILD_DIR)/9_global_route.odb))
$(eval $(call stage_inputs,11_extracted_repair,$(FLOW_LIB) $(SDC) flow/lib/extracted_repair.tcl,$(BUILD_DIR)/10_detail_route.odb $(BUILD_DIR)/10_detail_route.spef))
$(eval $(call stage_inputs,12_fill,$(FLOW_LIB) flow/lib/fill.tcl,$(BUILD_DIR)/11_extracted_repair.odb))

# releases 1.0 to 1.2 were built on fast parasitics at 0.786 of nominal capacitance, where
# sign-off's fast extraction holds 0.88. The extractions that feed their stages keep the released
# factor, so that those stages rebuild byte for byte: the detailed routes' of release 1.0's
# partition and of the top, which their repair stages read, and the final one of release 1.0's
# partition, whose views the top is built on. Every other extraction, and every one of a new
# block, writes 0.88.
RELEASED_EXTRACTIONS := $(RELEASE_PART_DIR)/10_detail_route $(RELEASE_PART_DIR)/final build/mer_top/10_detail_route
extract_fast = $(if $(filter $(BUILD_DIR)/$(1),$(RELEASED_EXTRACTIONS)),released,corrected)

# a level with edits of its own for the routed database runs them as a stage between fill and the
# final database
ROUTED_ECO := $(wildcard flow/$(BLOCK)/routed_eco.tcl)
SPARES := $(wildcard flow/$(BLOCK)/spares.tcl)
ifneq ($(SCAN_ECO_BASE),)
FINAL_INPUT := 15_spares
SPARES_INPUT := 14_scan_eco
SPARES_EXTRACTION :=
else ifeq ($(BLOCK),mer_top)
FINAL_INPUT := 14_spares
SPARES_INPUT := 13_routed_eco
SPARES_EXTRACTION := $(BUILD_DIR)/12_fill
else
FINAL_INPUT := $(if $(ECO_BASE),13_functional_eco,$(if $(ROUTED_ECO),13_routed_eco,12_fill))
SPARES_INPUT :=
SPARES_EXTRACTION :=
endif
export FINAL_INPUT SPARES_INPUT SPARES_EXTRACTION
ROUTED_ECO_QUERY := flow/lib/routed_eco_query.tcl tests/timing/flat_design.tcl tests/common/stage_origin.tcl \
    $(BUILD_DIR)/12_fill_slow.spef
$(eval $(call stage_inputs,extract_12_fill,$(FLOW_LIB) flow/lib/extract.tcl,$(BUILD_DIR)/12_fill.odb,$(call extract_fast,12_fill)))
$(eval $(call stage_inputs,13_routed_eco,$(FLOW_LIB) $(SDC) flow/lib/routed_eco.tcl $(ROUTED_ECO) $(ROUTED_ECO_QUERY),$(BUILD_DIR)/12_fill.odb $(BUILD_DIR)/12_fill.spef $(HARDENED_TIMING)))

# a functional ECO on a released final database: the cones of the new and changed registers are
# drawn from the resynthesized RTL, then patched into the database, placed and routed
ifneq ($(ECO_BASE),)
FUNCTIONAL_ECO := flow/$(BLOCK)/functional_eco.tcl
$(eval $(call stage_inputs,functional_eco_patch,$(FLOW_LIB) flow/lib/eco_cones.tcl flow/lib/eco_cells.tcl $(FUNCTIONAL_ECO),$(BUILD_DIR)/synth.v $(ECO_BASE)/final.v))
$(eval $(call stage_inputs,13_functional_eco,$(FLOW_LIB) flow/lib/functional_eco.tcl flow/lib/eco_cells.tcl $(FUNCTIONAL_ECO),$(BUILD_DIR)/functional_eco_patch.tcl $(ECO_BASE)/final.odb $(ECO_BASE)/reports/scan_chains.txt))
$(BUILD_DIR)/functional_eco_patch.tcl: $(BUILD_DIR)/functional_eco_patch.inputs
	$(OPENROAD) flow/lib/eco_cones.tcl > $(BUILD_DIR)/logs/functional_eco_patch.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/functional_eco_patch.log; exit 1; }

ifeq ($(RELEASE_PART_BUILT),)
$(ECO_BASE)/final.odb $(ECO_BASE)/final.v $(ECO_BASE)/reports/scan_chains.txt &: FORCE
	$(MAKE) final BLOCK=$(BLOCK) BUILD_DIR=$(ECO_BASE) ECO_BASE=
endif
endif

# release 1.2's partition: release 1.1's final database with its new registers on the scan chains
# and the enable cone that the functional ECO slowed mended, then the spare cells
ifneq ($(SCAN_ECO_BASE),)
SCAN_ECO := flow/$(BLOCK)/scan_eco.tcl flow/$(BLOCK)/functional_eco.tcl
$(eval $(call stage_inputs,14_scan_eco,$(FLOW_LIB) flow/lib/scan_eco.tcl flow/lib/eco_cells.tcl $(SCAN_ECO),$(SCAN_ECO_BASE)/final.odb $(SCAN_ECO_BASE)/reports/scan_chains.txt))
$(SCAN_ECO_BASE)/final.odb $(SCAN_ECO_BASE)/reports/scan_chains.txt $(SCAN_ECO_BASE)/synth.v &: FORCE
	$(MAKE) final BLOCK=$(BLOCK) BUILD_DIR=$(SCAN_ECO_BASE) RELEASE_PART_BUILT=$(RELEASE_PART_BUILT)
endif

# spare cells in clusters on a grid over the standard-cell area, on the routed database
ifneq ($(SPARES_INPUT),)
$(eval $(call stage_inputs,$(FINAL_INPUT),$(FLOW_LIB) flow/lib/spares.tcl flow/lib/spare_mix.tcl flow/lib/eco_cells.tcl $(SPARES),$(BUILD_DIR)/$(SPARES_INPUT).odb $(if $(SPARES_EXTRACTION),$(SPARES_EXTRACTION)_slow.spef $(SPARES_EXTRACTION)_fast.spef)))
endif

# release 1.0's RTL, rewritten only where its content changes
ifeq ($(RTL_DIR),$(RELEASE_RTL_DIR))
$(RTL) &: $(RELEASE_RTL_PATCH) FORCE
	@rm -rf $(RELEASE_RTL_DIR).new && mkdir -p $(RELEASE_RTL_DIR).new $(RELEASE_RTL_DIR)
	@cp rtl/*.v $(RELEASE_RTL_DIR).new/
	@patch -s -p2 -d $(RELEASE_RTL_DIR).new < $(RELEASE_RTL_PATCH)
	@for file in $(RELEASE_RTL_DIR).new/*.v; do \
	    cmp -s $$file $(RELEASE_RTL_DIR)/$$(basename $$file) || cp $$file $(RELEASE_RTL_DIR)/; \
	done
	@rm -rf $(RELEASE_RTL_DIR).new
endif

# the derivative's RTL, rewritten only where its content changes
ifeq ($(RTL_DIR),$(DERIVATIVE_RTL_DIR))
$(RTL) &: FORCE
	@mkdir -p $(DERIVATIVE_RTL_DIR)
	@for file in rtl/*.v rtl/mer8/*.v; do \
	    cmp -s $$file $(DERIVATIVE_RTL_DIR)/$$(basename $$file) || cp $$file $(DERIVATIVE_RTL_DIR)/; \
	done
	@for file in $(DERIVATIVE_RTL_DIR)/*.v; do \
	    test -f rtl/$$(basename $$file) || test -f rtl/mer8/$$(basename $$file) || rm $$file; \
	done
endif
$(eval $(call stage_inputs,final,$(FLOW_LIB) flow/lib/final.tcl,$(BUILD_DIR)/$(FINAL_INPUT).odb))
$(eval $(call stage_inputs,final_gds,flow/lib/stream.py $(HARDENED_STREAM) $(HARDENED_LAYOUTS),$(BUILD_DIR)/final.odb))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	$(YOSYS) -c flow/lib/synth.tcl > $(BUILD_DIR)/logs/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/synth.log; exit 1; }
	@grep -A12 "design hierarchy" $(BUILD_DIR)/synth_stat.txt | head -14

$(BUILD_DIR)/%.odb: $(BUILD_DIR)/%.inputs
	$(OPENROAD) flow/lib/$(patsubst $(firstword $(subst _, ,$*))_%,%,$*).tcl > $(BUILD_DIR)/logs/$*.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/$*.log; exit 1; }

# the derivative's partition places by its own global placement script, an input of its stages
# with its set-up
ifneq ($(GLOBAL_PLACE_SCRIPT),)
$(BUILD_DIR)/6_global_place.odb: $(BUILD_DIR)/6_global_place.inputs
	$(OPENROAD) $(GLOBAL_PLACE_SCRIPT) > $(BUILD_DIR)/logs/6_global_place.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/6_global_place.log; exit 1; }
endif

# stages
synth: $(BUILD_DIR)/synth.v
scan: $(BUILD_DIR)/2_scan_replace.odb
floorplan: $(BUILD_DIR)/3_floorplan.odb
macros: $(BUILD_DIR)/4_macros_pins.odb
grid: $(BUILD_DIR)/5_power_grid.odb
global: $(BUILD_DIR)/6_global_place.odb
place: $(BUILD_DIR)/7_detail_place.odb $(BUILD_DIR)/reports/placement.png
	@cat $(BUILD_DIR)/reports/detail_place_timing.txt

clock: $(BUILD_DIR)/8_clock_tree.odb
	@cat $(BUILD_DIR)/reports/clock_tree_timing.txt

globalroute: $(BUILD_DIR)/9_global_route.odb
	@cat $(BUILD_DIR)/reports/global_route_timing.txt

route: $(BUILD_DIR)/10_detail_route.odb
	@cat $(BUILD_DIR)/reports/detail_route_timing.txt

repair: $(BUILD_DIR)/11_extracted_repair.odb
	@cat $(BUILD_DIR)/reports/extracted_repair.txt

fill: $(BUILD_DIR)/12_fill.odb

eco: $(BUILD_DIR)/13_routed_eco.odb
	@cat $(BUILD_DIR)/reports/routed_eco.txt

# parasitics of a routed stage, extracted by openrcx in a session of their own
EXTRACT_STAGE ?= final
$(eval $(call stage_inputs,extract_10_detail_route,$(FLOW_LIB) flow/lib/extract.tcl,$(BUILD_DIR)/10_detail_route.odb,$(call extract_fast,10_detail_route)))
$(eval $(call stage_inputs,extract_final,$(FLOW_LIB) flow/lib/extract.tcl,$(BUILD_DIR)/final.odb,$(call extract_fast,final)))
extract: $(BUILD_DIR)/$(EXTRACT_STAGE).spef
$(BUILD_DIR)/%.spef: $(BUILD_DIR)/extract_%.inputs
	EXTRACT_STAGE=$* EXTRACT_FAST=$(call extract_fast,$*) $(OPENROAD) flow/lib/extract.tcl > $(BUILD_DIR)/logs/extract_$*.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/extract_$*.log; exit 1; }

# the corner files are written with the nominal one
$(BUILD_DIR)/%_slow.spef $(BUILD_DIR)/%_fast.spef: $(BUILD_DIR)/%.spef
	@test -f $@

final: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds

# the GDS is streamed by KLayout from the final DEF, with the kit's layer map and cell layouts
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
# a hardened block is streamed from its abstract and its own final GDS, without the kit's cells
LAYOUTS := $(BUILD_DIR)/final_layouts.txt
ifneq ($(HARDENED_LAYOUTS),)
LAYOUTS := $(BUILD_DIR)/final_layouts_hardened.txt
$(LAYOUTS): $(BUILD_DIR)/final_gds.inputs
	$(PYTHON_EXE) $(HARDENED_STREAM) $(BUILD_DIR)/final_layouts.txt $@ $(HARDENED_LAYOUTS) \
	    > $(BUILD_DIR)/logs/hardened_layout.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/hardened_layout.log; exit 1; }
endif
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final_gds.inputs $(if $(HARDENED_LAYOUTS),$(LAYOUTS))
	$(PYTHON_EXE) flow/lib/stream.py $(BLOCK) $(BUILD_DIR)/final.def $(LAYOUTS) $(KIT_LAYER_MAP) $@ \
	    > $(BUILD_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/final_gds.log; exit 1; }

# placement picture, drawn off screen
IMAGE_RESOLUTION ?= 2
$(eval $(call stage_inputs,image,$(FLOW_LIB) flow/lib/image.tcl,$(BUILD_DIR)/7_detail_place.odb))
$(BUILD_DIR)/reports/placement.png: $(BUILD_DIR)/image.inputs
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(TMPDIR) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	    $(OPENROAD) flow/lib/image.tcl > $(BUILD_DIR)/logs/image.log 2>&1 || { tail -5 $(BUILD_DIR)/logs/image.log; exit 1; }

# partition views for the top: an abstract and one timing model a corner, from the final database
# (VIEW_STAGE=7_detail_place writes them from the placement, so that the top can start earlier)
VIEW_CORNERS := typ slow fast
VIEW_STAGE ?= final
$(eval $(call stage_inputs,views,$(FLOW_LIB) $(SDC) flow/lib/views.tcl flow/lib/timing_model.tcl,$(BUILD_DIR)/$(VIEW_STAGE).odb $(if $(filter final,$(VIEW_STAGE)),$(BUILD_DIR)/final.spef $(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/final_fast.spef)))
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/views/$(BLOCK)_$(corner).lib)
$(BUILD_DIR)/views/$(BLOCK)_%.lib: $(BUILD_DIR)/views.inputs
	VIEW_CORNER=$* VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/lib/views.tcl > $(BUILD_DIR)/logs/views_$*.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/views_$*.log; exit 1; }
$(BUILD_DIR)/views/$(BLOCK).lef: $(BUILD_DIR)/views/$(BLOCK)_typ.lib

# RELEASE_PART_BUILT=1 leaves release 1.0's partition alone, for runs beside one another once it
# is built
ifeq ($(BLOCK)$(RELEASE_PART_BUILT),mer_top)
$(HARDENED_VIEWS) $(HARDENED_TIMING) &: FORCE
	$(MAKE) views extract BLOCK=mer_part BUILD_DIR=$(RELEASE_PART_DIR) EXTRACT_STAGE=final
endif

# technology set-up from the installed kit
tech:
	tclsh flow/tech/generate.tcl $(TECH)

# floorplan and scan targets: the starting utilization on the floorplan, the rest on the placement
check: $(BUILD_DIR)/3_floorplan.odb $(BUILD_DIR)/7_detail_place.odb
	CHECK_STAGE=3_floorplan $(OPENROAD) flow/lib/check_targets.tcl 2>&1 | tee $(BUILD_DIR)/reports/targets_floorplan.txt | grep -E "^(FAIL|chain|starting|placed|targets)"; test $${PIPESTATUS[0]} -eq 0
	CHECK_STAGE=7_detail_place $(OPENROAD) flow/lib/check_targets.tcl 2>&1 | tee $(BUILD_DIR)/reports/targets_placed.txt | grep -E "^(FAIL|chain|starting|placed|targets)"; test $${PIPESTATUS[0]} -eq 0

# the same check on a broken copy of the placement must fail, and for each planted fault
BROKEN_CASE := tests/cases/broken_floorplan.tcl
check-bad: $(BUILD_DIR)/7_detail_place.odb
	CHECK_STAGE=7_detail_place CHECK_CASE=$(BROKEN_CASE) $(OPENROAD) flow/lib/check_targets.tcl > $(BUILD_DIR)/reports/targets_broken.txt 2>&1; \
	    status=$$?; grep -E "^(FAIL|targets)" $(BUILD_DIR)/reports/targets_broken.txt; \
	    test $$status -ne 0 \
	    && grep -q "is MX, target" $(BUILD_DIR)/reports/targets_broken.txt \
	    && grep -q "port adc_data\[0\] is on the west edge" $(BUILD_DIR)/reports/targets_broken.txt \
	    && grep -q "does not reach scan_out" $(BUILD_DIR)/reports/targets_broken.txt \
	    && grep -q "routes signals up to TopMetal1" $(BUILD_DIR)/reports/targets_broken.txt \
	    && echo "check-bad: the target check failed on every planted fault"

# the continuous-integration part: the main partition through placement and its checks
ci-flow:
	$(MAKE) place check check-bad BLOCK=mer_part BUILD_DIR=$(RELEASE_PART_DIR) THREADS=$(THREADS)

# reference model and its cases: the generator rewrites tests/cases, which must equal the committed files
cases:
	python3 model/generate_cases.py

model-test:
	python3 model/test_model.py

cases-rebuilt: cases
	git diff --exit-code --stat -- tests/cases

# sign-off groups that need only the sources, and the early checks on each level's constraints
SIGNOFF_JOBS ?= $(THREADS)
bench-top:
	signoff run signoff/mer_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_bench -j $(SIGNOFF_JOBS)

bench-part:
	signoff run signoff/mer_part.toml --only lock,design,bench,coverage --out build/ci/part_bench -j $(SIGNOFF_JOBS)

bench-mer8-top:
	signoff run signoff/mer8_top.toml --only lock,design,bench,coverage,mutants --out build/ci/mer8_top_bench -j $(SIGNOFF_JOBS)

bench-mer8-part:
	signoff run signoff/mer8_part.toml --only lock,design,bench,coverage --out build/ci/mer8_part_bench -j $(SIGNOFF_JOBS)

early-part:
	$(MAKE) place BLOCK=mer_part BUILD_DIR=$(RELEASE_PART_DIR) THREADS=$(THREADS)
	signoff run signoff/mer_part.toml --early $(RELEASE_PART_DIR)/7_detail_place.odb --out build/ci/part_early -j $(SIGNOFF_JOBS)

early-top:
	$(MAKE) synth BLOCK=mer_top BUILD_DIR=build/mer_top
	signoff run signoff/mer_top.toml --early build/mer_top/synth.v --out build/ci/top_early -j $(SIGNOFF_JOBS)

# the test command of continuous integration: every step runs, and the last line counts them
# proofs that surviving mutants of both draws change no output, each with a variant that must fail
proofs:
	python3 tb/formal/prove_survivors.py --out build/proofs

# the derivative's partition through placement with its target check and that check on a broken
# copy, and the early sign-off of both derivative levels
ci-flow-mer8:
	$(MAKE) place check check-bad BLOCK=mer8_part BUILD_DIR=build/mer8_part THREADS=$(THREADS)

early-mer8-part:
	$(MAKE) place BLOCK=mer8_part BUILD_DIR=build/mer8_part THREADS=$(THREADS)
	signoff run signoff/mer8_part.toml --early build/mer8_part/7_detail_place.odb --out build/ci/mer8_part_early -j $(SIGNOFF_JOBS)

early-mer8-top:
	$(MAKE) synth BLOCK=mer8_top BUILD_DIR=build/mer8_top
	signoff run signoff/mer8_top.toml --early build/mer8_top/synth.v --out build/ci/mer8_top_early -j $(SIGNOFF_JOBS)

# the flow steps and the bench steps run side by side, each lane one step after another, the flow
# on THREADS and the benches on CI_BENCH_JOBS; every step runs, and the last line counts them. The
# flow lane ends first, and the benches' mutant draws then take the whole machine.
CI_FLOW_STEPS := ci-flow early-part early-top ci-flow-mer8 memory-pins-levels early-mer8-part early-mer8-top
CI_BENCH_STEPS := model-test cases-rebuilt proofs bench-top bench-part bench-mer8-top bench-mer8-part
CI_STEPS := $(CI_BENCH_STEPS) $(CI_FLOW_STEPS)
CI_BENCH_JOBS ?= 8
.PHONY: cases model-test cases-rebuilt proofs bench-top bench-part bench-mer8-top bench-mer8-part early-part early-top ci ci-flow-mer8 early-mer8-part \
    early-mer8-top
ci:
	@mkdir -p build/ci/logs; rm -f build/ci/logs/*.status; \
	lane() { \
	    jobs=$$1; shift; \
	    for step in "$$@"; do \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory $$step THREADS=$(THREADS) SIGNOFF_JOBS=$$jobs > build/ci/logs/$$step.log 2>&1; \
	        then result=passed; else result=failed; fi; \
	        echo "$$result $$(( $$(date +%s) - start ))" > build/ci/logs/$$step.status; \
	    done; \
	}; \
	lane $(THREADS) $(CI_FLOW_STEPS) & \
	lane $(CI_BENCH_JOBS) $(CI_BENCH_STEPS); \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    read result seconds < build/ci/logs/$$step.status || result=failed; \
	    if test "$$result" = passed; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed ($$seconds s)"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step failed ($$seconds s)"; tail -25 build/ci/logs/$$step.log; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# scan shift and four-state reset simulations of a netlist; by default the netlists are written
# from the placed databases, and NETLIST (with PART_NETLIST at the top) takes the final ones
NETLIST_STAGE ?= 7_detail_place
SCANCHK_DIR := build/scanchk/$(NETLIST_STAGE)
# the partition and top of the block's product: the derivative's for its levels
PART_LEVEL := $(if $(filter mer8_%,$(BLOCK)),mer8_part,mer_part)
TOP_LEVEL := $(if $(filter mer8_%,$(BLOCK)),mer8_top,mer_top)
PART_NETLIST ?= $(SCANCHK_DIR)/$(PART_LEVEL).v
# the check of unchained registers reads the flow's own final.v at the final stage
ifeq ($(origin NETLIST),undefined)
NETLIST = $(SCANCHK_DIR)/$(BLOCK).v
XSIM_NETLIST = $(SCANCHK_DIR)/$(TOP_LEVEL).v
UNCHAINED_NETLIST = $(if $(filter final,$(NETLIST_STAGE)),$(BUILD_DIR)/final.v,$(NETLIST))
else
XSIM_NETLIST = $(NETLIST)
UNCHAINED_NETLIST = $(NETLIST)
endif
ifeq ($(BLOCK),$(TOP_LEVEL))
SCAN_PARTITION := --partition-netlist $(PART_NETLIST) --partition-chains build/$(PART_LEVEL)/reports/scan_chains.txt \
    --partition-name $(PART_LEVEL)
endif

.PHONY: scan-sim scan-sim-bad xsim xsim-bad
# a netlist is written again when its database is newer, but the database is never rebuilt
# here, so that a simulation does not start a flow stage
$(SCANCHK_DIR)/%.v: FORCE
	@mkdir -p $(SCANCHK_DIR)
	@test -f build/$*/$(NETLIST_STAGE).odb || { echo "FAIL: no database build/$*/$(NETLIST_STAGE).odb"; exit 1; }
	@if test ! $@ -nt build/$*/$(NETLIST_STAGE).odb || test tests/scan/write_netlist.tcl -nt $@; then \
	    echo "writing $@ from build/$*/$(NETLIST_STAGE).odb"; \
	    NETLIST_DB=build/$*/$(NETLIST_STAGE).odb NETLIST_OUT=$@ $(OPENROAD) tests/scan/write_netlist.tcl \
	        > $(SCANCHK_DIR)/$*_netlist.log 2>&1 || { tail -20 $(SCANCHK_DIR)/$*_netlist.log; rm -f $@; exit 1; }; \
	fi

scan-sim: $(NETLIST) $(if $(SCAN_PARTITION),$(PART_NETLIST))
	$(PYTHON_EXE) tests/scan/scan_shift.py --block $(BLOCK) --netlist $(NETLIST) --chains $(BUILD_DIR)/reports/scan_chains.txt \
	    $(SCAN_PARTITION) --work $(SCANCHK_DIR)/scan_$(BLOCK) --report $(BUILD_DIR)/reports/scan_sim.txt

# the scan simulation of a copy with one link cut in chain 3 must fail on that chain alone
scan-sim-bad: $(NETLIST) $(if $(SCAN_PARTITION),$(PART_NETLIST))
	@mkdir -p $(SCANCHK_DIR)/bad
	$(PYTHON_EXE) tests/cases/scan_cut_link.py $(if $(SCAN_PARTITION),$(PART_NETLIST),$(NETLIST)) $(SCANCHK_DIR)/bad/$(BLOCK)_cut.v 3 200
	$(PYTHON_EXE) tests/scan/scan_shift.py --block $(BLOCK) --chains $(BUILD_DIR)/reports/scan_chains.txt \
	    $(if $(SCAN_PARTITION),--netlist $(NETLIST) --partition-netlist $(SCANCHK_DIR)/bad/$(BLOCK)_cut.v \
	    --partition-chains build/$(PART_LEVEL)/reports/scan_chains.txt --partition-name $(PART_LEVEL),--netlist $(SCANCHK_DIR)/bad/$(BLOCK)_cut.v) \
	    --work $(SCANCHK_DIR)/scan_$(BLOCK)_bad --report $(BUILD_DIR)/reports/scan_sim_broken.txt; \
	    status=$$?; test $$status -ne 0 \
	    && test $$(grep -c "FAIL$$" $(BUILD_DIR)/reports/scan_sim_broken.txt) -eq $(if $(SCAN_PARTITION),4,1) \
	    && grep -q "^3 .*FAIL$$" $(BUILD_DIR)/reports/scan_sim_broken.txt \
	    && echo "scan-sim-bad: the scan simulation failed on the cut chain alone"

# registers on no scan chain: each chain is traced from its scan_in port to its scan_out port, and
# every register off the chains needs an entry in the reasons file
UNCHAINED_REASONS := tests/scan/unchained_reasons.txt
ifeq ($(BLOCK),$(TOP_LEVEL))
UNCHAINED_PARTITION := --partition-chains build/$(PART_LEVEL)/reports/scan_chains.txt --partition-name $(PART_LEVEL)
UNCHAINED_BAD_CHAIN := 33
else
UNCHAINED_BAD_CHAIN := 3
endif

.PHONY: scan-unchained scan-unchained-bad
scan-unchained: $(filter $(SCANCHK_DIR)/%,$(UNCHAINED_NETLIST))
	$(PYTHON_EXE) tests/scan/unchained.py --block $(BLOCK) --netlist $(UNCHAINED_NETLIST) \
	    --chains $(BUILD_DIR)/reports/scan_chains.txt $(UNCHAINED_PARTITION) --reasons $(UNCHAINED_REASONS) \
	    --report $(BUILD_DIR)/reports/unchained.txt

# a copy with the scan input of the 200th register of one of the level's own chains tied to 0 (chain
# 3 of the partition, 33 of the top) must fail on that chain alone, and list the cut register
# without a reason
scan-unchained-bad: $(filter $(SCANCHK_DIR)/%,$(UNCHAINED_NETLIST))
	@mkdir -p $(SCANCHK_DIR)/bad
	$(PYTHON_EXE) tests/cases/scan_cut_link.py $(UNCHAINED_NETLIST) $(SCANCHK_DIR)/bad/$(BLOCK)_unchained_cut.v \
	    $(UNCHAINED_BAD_CHAIN) 200 > $(SCANCHK_DIR)/bad/$(BLOCK)_unchained_cut.txt \
	    || { cat $(SCANCHK_DIR)/bad/$(BLOCK)_unchained_cut.txt; exit 1; }
	@cat $(SCANCHK_DIR)/bad/$(BLOCK)_unchained_cut.txt
	$(PYTHON_EXE) tests/scan/unchained.py --block $(BLOCK) --netlist $(SCANCHK_DIR)/bad/$(BLOCK)_unchained_cut.v \
	    --chains $(BUILD_DIR)/reports/scan_chains.txt $(UNCHAINED_PARTITION) --reasons $(UNCHAINED_REASONS) \
	    --report $(BUILD_DIR)/reports/unchained_broken.txt > /dev/null; \
	    status=$$?; grep "^FAIL" $(BUILD_DIR)/reports/unchained_broken.txt; \
	    cut=$$(sed -n 's/^cut the scan input of \\\{0,1\}\(.*\), flop 200 of chain .*/\1/p' $(SCANCHK_DIR)/bad/$(BLOCK)_unchained_cut.txt); \
	    test $$status -ne 0 && test -n "$$cut" \
	    && test $$(grep -c "^[0-9].* FAIL$$" $(BUILD_DIR)/reports/unchained_broken.txt) -eq 1 \
	    && grep -q "^FAIL: chain $(UNCHAINED_BAD_CHAIN) ends after 199 registers at net .* with no scan load$$" \
	        $(BUILD_DIR)/reports/unchained_broken.txt \
	    && grep -qF -- "  $$cut (" $(BUILD_DIR)/reports/unchained_broken.txt \
	    && echo "scan-unchained-bad: the check failed on the cut chain alone and listed $$cut"

xsim: $(XSIM_NETLIST) $(PART_NETLIST)
	$(PYTHON_EXE) tests/scan/reset_xsim.py --block $(TOP_LEVEL) --netlist $(XSIM_NETLIST) --partition-netlist $(PART_NETLIST) \
	    --work $(SCANCHK_DIR)/xsim_$(TOP_LEVEL) --report build/$(TOP_LEVEL)/reports/xsim.txt

# the reset simulation of a copy whose rpt_valid register has lost its reset must fail on rpt_valid
xsim-bad: $(XSIM_NETLIST) $(PART_NETLIST)
	@mkdir -p $(SCANCHK_DIR)/bad
	$(PYTHON_EXE) tests/cases/xsim_lost_reset.py $(XSIM_NETLIST) $(SCANCHK_DIR)/bad/$(TOP_LEVEL)_lost_reset.v rpt_valid
	$(PYTHON_EXE) tests/scan/reset_xsim.py --block $(TOP_LEVEL) --netlist $(SCANCHK_DIR)/bad/$(TOP_LEVEL)_lost_reset.v \
	    --partition-netlist $(PART_NETLIST) --work $(SCANCHK_DIR)/xsim_bad_$(TOP_LEVEL) --report build/$(TOP_LEVEL)/reports/xsim_broken.txt; \
	    status=$$?; test $$status -ne 0 \
	    && grep -q "^rpt_valid *[1-9]" build/$(TOP_LEVEL)/reports/xsim_broken.txt \
	    && echo "xsim-bad: the reset simulation failed on the lost reset"
include $(wildcard tests/*/rules.mk)

# every level from its sources to GDS, the sign-off command on each, and the project's own checks
# on the final databases; every step runs, and the last line counts them. The top is built on
# release 1.0's partition while the partition's ECOs and its sign-off run beside it, and the top's
# layout is streamed once both are done. Then the top's sign-off with the checks that read its
# runs, the strict antenna deck and the other checks run side by side.
SIGNOFF_FIRST := part-base
SIGNOFF_BESIDE := part-final signoff-part
SIGNOFF_STREAM := top-final
SIGNOFF_TOP := signoff-top ir-shares handoff-final
SIGNOFF_DECK := antenna-top
SIGNOFF_CHECKS := spef-check scan-final spares-final xsim-final flat-timing clock-report part-correlation part-margins \
    top-margins eco-clocks
SIGNOFF_STEPS := $(SIGNOFF_FIRST) top-build $(SIGNOFF_BESIDE) $(SIGNOFF_STREAM) $(SIGNOFF_TOP) $(SIGNOFF_DECK) \
    $(SIGNOFF_CHECKS)
BESIDE_JOBS ?= 4
.PHONY: signoff part-base part-final top-build top-final signoff-part signoff-top scan-final xsim-final antenna-top \
    part-correlation part-margins top-margins eco-clocks handoff-final
part-base:
	$(MAKE) final views BLOCK=mer_part BUILD_DIR=$(RELEASE_PART_DIR) THREADS=$(THREADS)
	$(MAKE) extract BLOCK=mer_part BUILD_DIR=$(RELEASE_PART_DIR) EXTRACT_STAGE=final THREADS=$(THREADS)

part-final:
	$(MAKE) final views BLOCK=mer_part BUILD_DIR=build/mer_part THREADS=$(THREADS) RELEASE_PART_BUILT=$(RELEASE_PART_BUILT)
	$(MAKE) extract BLOCK=mer_part BUILD_DIR=build/mer_part EXTRACT_STAGE=final THREADS=$(THREADS)

top-build:
	$(MAKE) build/mer_top/final.odb BLOCK=mer_top BUILD_DIR=build/mer_top THREADS=$(THREADS) RELEASE_PART_BUILT=1
	$(MAKE) extract BLOCK=mer_top BUILD_DIR=build/mer_top EXTRACT_STAGE=final THREADS=$(THREADS)

top-final:
	$(MAKE) final BLOCK=mer_top BUILD_DIR=build/mer_top THREADS=$(THREADS)
	$(MAKE) extract BLOCK=mer_top BUILD_DIR=build/mer_top EXTRACT_STAGE=final THREADS=$(THREADS)

# RELEASE=1 judges both levels by the release bars, so that a release run gives its verdicts in
# the same pass
SIGNOFF_RELEASE := $(if $(RELEASE),--release)

signoff-part:
	signoff run signoff/mer_part.toml $(SIGNOFF_RELEASE) --out build/signoff/mer_part -j $(SIGNOFF_JOBS)

signoff-top:
	signoff run signoff/mer_top.toml $(SIGNOFF_RELEASE) --out build/signoff/mer_top -j $(SIGNOFF_JOBS)

# the kit's extra rule decks on the top's GDS, which take hours and stay out of make signoff
.PHONY: decks-top
decks-top:
	signoff run signoff/mer_top.decks.toml --only drc --out build/signoff/mer_top-decks -j $(SIGNOFF_JOBS)

# every scan check runs, so that one failing level hides no result of the other
scan-final:
	@failed=0; \
	for check in scan-sim scan-unchained; do \
	    for level in mer_part mer_top; do \
	        $(MAKE) --no-print-directory $$check BLOCK=$$level BUILD_DIR=build/$$level NETLIST_STAGE=final \
	            || { failed=$$((failed + 1)); echo "scan-final: $$check of $$level failed"; }; \
	    done; \
	done; \
	test $$failed -eq 0

xsim-final:
	$(MAKE) xsim BLOCK=mer_top BUILD_DIR=build/mer_top NETLIST_STAGE=final

antenna-top:
	$(MAKE) antenna-strict BLOCK=mer_top BUILD_DIR=build/mer_top

# the views for chip integration, written from the sign-off runs and held to extracted timing
handoff-final:
	$(MAKE) handoff
	$(MAKE) handoff-check

# the partition's stages up to its final database are those of release 1.0
part-correlation:
	$(MAKE) rc-correlation BLOCK=mer_part BUILD_DIR=$(RELEASE_PART_DIR)

part-margins:
	$(MAKE) stage-margins BLOCK=mer_part BUILD_DIR=$(RELEASE_PART_DIR)

# the top's stage margins, judged on its final database through the routed ECO and the spares
top-margins:
	$(MAKE) stage-margins BLOCK=mer_top BUILD_DIR=build/mer_top

# the clock wiring that each ECO stage changed, and the arrival it moved
eco-clocks:
	$(MAKE) eco-clock-wires

signoff:
	@mkdir -p build/signoff/logs; rm -f build/signoff/logs/*.status; \
	steps() { \
	    for step in "$$@"; do \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory $$step THREADS=$(THREADS) $$SIGNOFF_JOBS_SETTING > build/signoff/logs/$$step.log 2>&1; \
	        then result=passed; else result=failed; fi; \
	        echo "$$result $$(( ($$(date +%s) - start + 30) / 60 ))" > build/signoff/logs/$$step.status; \
	    done; \
	}; \
	began=$$(date +%s); \
	steps $(SIGNOFF_FIRST); \
	steps top-build & \
	SIGNOFF_JOBS_SETTING="SIGNOFF_JOBS=$(BESIDE_JOBS) RELEASE_PART_BUILT=1" steps $(SIGNOFF_BESIDE); \
	wait; \
	steps $(SIGNOFF_STREAM); \
	steps $(SIGNOFF_TOP) & \
	steps $(SIGNOFF_DECK) & \
	steps $(SIGNOFF_CHECKS); \
	wait; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    read result minutes < build/signoff/logs/$$step.status || result=failed; \
	    echo "signoff: $$step $$result ($$minutes min)"; \
	    if test "$$result" = passed; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); tail -15 build/signoff/logs/$$step.log; fi; \
	    grep -h "^SIGNOFF " build/signoff/logs/$$step.log || true; \
	done; \
	echo "$$passed passed, $$failed failed in $$(( ($$(date +%s) - began + 30) / 60 )) min"; \
	test $$failed -eq 0

# the derivative, Coupar-MER8: its partition from the RTL to GDS and views, then its top on those
# views beside the partition's sign-off, then the top's sign-off, the strict antenna deck and the
# project's checks side by side. Every step runs, and the last line counts them.
MER8_FIRST := mer8-part-final
MER8_BESIDE := mer8-signoff-part mer8-part-correlation mer8-part-margins
MER8_TOP := mer8-signoff-top mer8-ir-shares mer8-handoff
MER8_DECK := mer8-antenna-top
MER8_CHECKS := mer8-spef-check mer8-scan-final mer8-spares-final mer8-xsim-final mer8-flat-timing mer8-clock-report \
    mer8-top-margins
MER8_STEPS := $(MER8_FIRST) mer8-top-final $(MER8_BESIDE) $(MER8_TOP) $(MER8_DECK) $(MER8_CHECKS)
MER8_LOGS := build/signoff/mer8-logs
.PHONY: signoff-mer8 $(MER8_STEPS)

mer8-part-final:
	$(MAKE) final views BLOCK=mer8_part BUILD_DIR=build/mer8_part THREADS=$(THREADS)
	$(MAKE) extract BLOCK=mer8_part BUILD_DIR=build/mer8_part EXTRACT_STAGE=final THREADS=$(THREADS)

mer8-top-final:
	$(MAKE) final BLOCK=mer8_top BUILD_DIR=build/mer8_top THREADS=$(THREADS)
	$(MAKE) extract BLOCK=mer8_top BUILD_DIR=build/mer8_top EXTRACT_STAGE=final THREADS=$(THREADS)

mer8-signoff-part:
	signoff run signoff/mer8_part.toml --out build/signoff/mer8_part -j $(SIGNOFF_JOBS)

mer8-signoff-top:
	signoff run signoff/mer8_top.toml --out build/signoff/mer8_top -j $(SIGNOFF_JOBS)

mer8-part-correlation:
	$(MAKE) rc-correlation BLOCK=mer8_part BUILD_DIR=build/mer8_part

mer8-part-margins:
	$(MAKE) stage-margins BLOCK=mer8_part BUILD_DIR=build/mer8_part

mer8-top-margins:
	$(MAKE) stage-margins BLOCK=mer8_top BUILD_DIR=build/mer8_top

mer8-ir-shares:
	$(MAKE) ir-shares IR_PART=mer8_part IR_TOP=mer8_top IR_DIR=build/power/mer8

mer8-handoff:
	$(MAKE) handoff handoff-check HANDOFF_LEVELS="mer8_part mer8_top" HANDOFF_DIR=build/handoff/mer8

mer8-antenna-top:
	$(MAKE) antenna-strict BLOCK=mer8_top BUILD_DIR=build/mer8_top

mer8-spef-check:
	$(MAKE) spef-check SPEF_DIRS="build/mer8_part build/mer8_top"

mer8-scan-final:
	@failed=0; \
	for check in scan-sim scan-unchained; do \
	    for level in mer8_part mer8_top; do \
	        $(MAKE) --no-print-directory $$check BLOCK=$$level BUILD_DIR=build/$$level NETLIST_STAGE=final \
	            || { failed=$$((failed + 1)); echo "mer8-scan-final: $$check of $$level failed"; }; \
	    done; \
	done; \
	test $$failed -eq 0

mer8-spares-final:
	$(MAKE) spare-distance BLOCK=mer8_part BUILD_DIR=build/mer8_part
	$(MAKE) spare-distance BLOCK=mer8_top BUILD_DIR=build/mer8_top

mer8-xsim-final:
	$(MAKE) xsim BLOCK=mer8_top BUILD_DIR=build/mer8_top NETLIST_STAGE=final

mer8-flat-timing:
	$(MAKE) flat-timing FLAT_DIR=build/flat/mer8 FLAT_TOP_LEVEL=mer8_top FLAT_PART_LEVEL=mer8_part

mer8-clock-report:
	$(MAKE) clock-report FLAT_DIR=build/flat/mer8 FLAT_TOP_LEVEL=mer8_top FLAT_PART_LEVEL=mer8_part

signoff-mer8:
	@mkdir -p $(MER8_LOGS); rm -f $(MER8_LOGS)/*.status; \
	steps() { \
	    for step in "$$@"; do \
	        start=$$(date +%s); \
	        if $(MAKE) --no-print-directory $$step THREADS=$(THREADS) $$SIGNOFF_JOBS_SETTING > $(MER8_LOGS)/$$step.log 2>&1; \
	        then result=passed; else result=failed; fi; \
	        echo "$$result $$(( ($$(date +%s) - start + 30) / 60 ))" > $(MER8_LOGS)/$$step.status; \
	    done; \
	}; \
	began=$$(date +%s); \
	steps $(MER8_FIRST); \
	steps mer8-top-final & \
	SIGNOFF_JOBS_SETTING="SIGNOFF_JOBS=$(BESIDE_JOBS)" steps $(MER8_BESIDE); \
	wait; \
	steps $(MER8_TOP) & \
	steps $(MER8_DECK) & \
	steps $(MER8_CHECKS); \
	wait; \
	passed=0; failed=0; \
	for step in $(MER8_STEPS); do \
	    read result minutes < $(MER8_LOGS)/$$step.status || result=failed; \
	    echo "signoff-mer8: $$step $$result ($$minutes min)"; \
	    if test "$$result" = passed; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); tail -15 $(MER8_LOGS)/$$step.log; fi; \
	    grep -h "^SIGNOFF " $(MER8_LOGS)/$$step.log || true; \
	done; \
	echo "$$passed passed, $$failed failed in $$(( ($$(date +%s) - began + 30) / 60 )) min"; \
	test $$failed -eq 0
