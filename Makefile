# jabbah_irc build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN := jabbah_irc
BUILD := build/flow
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
LOGS := $(BUILD)/logs

SETTINGS := flow/settings.tcl flow/views.tcl flow/libraries.tcl
CONSTRAINTS := constraints/func.sdc constraints/environment.sdc

.PHONY: all synth floorplan place cts clock-tree-report groute route finish picture check-floorplan check-flow early equiv test-flow clean-flow
.DELETE_ON_ERROR:

all: place

# synthesis
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/$(DESIGN).v: $(RTL) tools/synth.tcl $(CONSTRAINTS)
	@mkdir -p $(LOGS)
	$(SYNTH) $(BUILD)/synth $(THREADS) $(RTL) 2>&1 | tee $(LOGS)/synth.log
	@test -s $@

# floorplan, pins, scan swap and power grid
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/synth/$(DESIGN).v $(SETTINGS) $(CONSTRAINTS) flow/floorplan.tcl \
		flow/sram_plan.tcl flow/tracks.tcl flow/pins.tcl flow/scan_swap.tcl flow/grid.tcl
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log
	@test -s $@

# placement, scan stitch and timing at the slow corner
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb $(SETTINGS) $(CONSTRAINTS) flow/place.tcl \
		flow/scan_stitch.tcl flow/report_timing.tcl
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	@test -s $@

# clock tree, with setup and hold repair in every mode at both corners
CTS_SCRIPTS := flow/cts.tcl flow/clock_trunk.tcl flow/sram_clocks.tcl flow/sram_leaves.tcl flow/corners.tcl flow/modes.tcl flow/report_timing.tcl
MODES := constraints/capture.sdc constraints/shift.sdc constraints/test.sdc

cts: $(BUILD)/cts/clock_tree.rpt

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/place/$(DESIGN).odb $(SETTINGS) $(CONSTRAINTS) $(MODES) $(CTS_SCRIPTS)
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log
	@test -s $@

# insertion delay and skew at the slow corner, clock pin slew at the typical one
$(BUILD)/cts/clock_tree.rpt: $(BUILD)/cts/$(DESIGN).odb scripts/clock_tree_report.tcl
	CHECK_DEF=$(BUILD)/cts/$(DESIGN).def CHECK_CORNER=slow $(LAYOUT) scripts/clock_tree_report.tcl 2>&1 | tee $@.slow
	CHECK_DEF=$(BUILD)/cts/$(DESIGN).def CHECK_CORNER=typical $(LAYOUT) scripts/clock_tree_report.tcl 2>&1 | tee $@.typical
	grep -h -e '^PASS' -e '^FAIL' -e 'sinks,' -e 'largest slew' $@.slow $@.typical > $@

# any DEF from the clock tree on: make clock-tree-report CHECK_DEF=... [CHECK_CORNER=...] [CHECK_SPEF=...]
clock-tree-report:
	CHECK_DEF=$(CHECK_DEF) $(LAYOUT) scripts/clock_tree_report.tcl

# global route, its repair and antenna diodes
groute: $(BUILD)/groute/$(DESIGN).odb

$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/cts/clock_tree.rpt flow/global_route.tcl $(SETTINGS) $(CONSTRAINTS) $(MODES)
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/global_route.tcl 2>&1 | tee $(LOGS)/groute.log
	@test -s $@

# fill and detailed route, extraction and routed timing
route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/groute/$(DESIGN).odb flow/detail_route.tcl $(wildcard tools/hooks/*.tcl) $(SETTINGS) $(CONSTRAINTS) $(MODES)
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/detail_route.tcl 2>&1 | tee $(LOGS)/route.log
	@test -s $@

# final layout, GDS, picture and the views for the parent
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds \
	$(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds
FINAL := $(BUILD)/final/$(DESIGN)

finish: $(FINAL).gds $(FINAL)_slow.lib $(FINAL)_fast.lib doc/layout.png

$(FINAL).odb: $(BUILD)/route/$(DESIGN).odb flow/finish.tcl
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log
	@test -s $@

$(FINAL)_unfilled.gds: $(FINAL).odb flow/gds.py
	$(GDS_MERGE) -r flow/gds.py -rd def=$(FINAL).def -rd out=$@ -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" 2>&1 | tee $(LOGS)/gds.log
	@test -s $@

# metal fill on Metal1 to TopMetal1, drawn into the top cell of the merged GDS
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_THREADS ?= 4

$(FINAL).gds: $(FINAL)_unfilled.gds flow/fill.py
	$(FILL_PYTHON) flow/fill.py $< $@ --threads $(FILL_THREADS) 2>&1 | tee $(LOGS)/fill.log
	@test -s $@

$(FINAL)_%.lib: $(FINAL).odb flow/timing_model.tcl $(CONSTRAINTS)
	MODEL_CORNER=$* $(LAYOUT) flow/timing_model.tcl 2>&1 | tee $(LOGS)/model_$*.log
	@test -s $@

doc/layout.png: $(FINAL).odb flow/picture.tcl
	FLOW_DEF=$(FINAL).def FLOW_PNG=$(BUILD)/final/layout.png $(VIEW) flow/picture.tcl > $(LOGS)/picture_final.log 2>&1
	$(SHRINK) $(BUILD)/final/layout.png $@

# pictures
picture: doc/layout_placed.png

doc/layout_placed.png: $(BUILD)/place/$(DESIGN).def flow/picture.tcl
	FLOW_DEF=$< FLOW_PNG=$(BUILD)/place/layout.png $(VIEW) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	$(SHRINK) $(BUILD)/place/layout.png $@

# tests and checks
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	CHECK_DEF=$(BUILD)/place/$(DESIGN).def $(VIEW) scripts/check_floorplan.tcl

early: $(BUILD)/place/$(DESIGN).odb
	$(SIGNOFF) signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def

# the routed netlist against the RTL, guided by the synthesis stages
equiv: $(BUILD)/route/$(DESIGN).odb tools/equiv.sh scripts/drop_outputs.py
	$(EQUIV) $(BUILD)/route/$(DESIGN).v $(BUILD)/synth/stages $(BUILD)/equiv $(RTL) 2>&1 | tee $(LOGS)/equiv.log

# constraints, macros, supplies, wiring, router markers and slack of a layout stage
check-flow: $(BUILD)/route/$(DESIGN).odb scripts/check_flow.tcl
	CHECK_STAGE=route $(LAYOUT) scripts/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow.log

# The flow at full size, as far as it goes, with its checks; make test runs it.
test-flow:
	$(MAKE) route
	$(MAKE) check-flow
	$(MAKE) early
	$(MAKE) equiv
	$(MAKE) check-floorplan

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/final $(BUILD)/equiv $(LOGS)

# Clock tree of the final layout with its extracted wires: insertion delay and skew at the slow corner, clock pin
# slew at every corner
CLOCK_CORNERS := slow typical fast

clock-tree-final: $(FINAL).odb scripts/clock_tree_report.tcl
	for corner in $(CLOCK_CORNERS); do \
		CHECK_DEF=$(FINAL).def CHECK_SPEF=$(FINAL).spef CHECK_CORNER=$$corner $(LAYOUT) scripts/clock_tree_report.tcl \
			2>&1 | tee $(BUILD)/final/clock_tree_$$corner.rpt || exit 1; \
	done

# The project's own checks on the final layout, each also on its bad input. A check that fails passes here only
# while signoff/pending lists its key.
OWN_CHECKS := x_after_reset gating_share scan_shift power topmetal2

own-checks: $(FINAL).gds
	status=0; \
	for key in $(OWN_CHECKS); do \
		if $(MAKE) -f Makefile -f checks/checks.mk check-$$(echo $$key | tr _ -); then continue; fi; \
		if grep -q "^$$key " signoff/pending; then echo "open, listed in signoff/pending: $$key"; \
		else echo "FAIL: $$key"; status=1; fi; \
	done; \
	$(MAKE) -f Makefile -f checks/checks.mk checks-bad || status=1; \
	exit $$status

# Every result from a clean checkout: GDS and the views, the flow's checks, the project's own checks and the whole
# sign-off run, which ends SIGNOFF PASS or, with every miss listed in signoff/pending, SIGNOFF OPEN.
SIGNOFF_OUT := build/signoff/$(DESIGN)

.PHONY: signoff views clock-tree-final own-checks
views: finish

signoff:
	$(MAKE) finish
	$(MAKE) check-flow
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) clock-tree-final
	$(MAKE) own-checks
	$(SIGNOFF) signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT)

# The project's test, run by CI: function checks of the sign-off command, then the flow
.PHONY: test test-function tools-present
test: test-function test-flow

test-function:
	$(SIGNOFF) signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

tools-present:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "missing: $$tool" >&2; exit 1; }; done
