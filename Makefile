# jabbah_irc build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# The configuration: jabbah_irc from design.json into build/flow, or another one, such as make DESIGN=jabbah_irc_c8,
# from designs/NAME.json into build/NAME/flow. The layout scripts take it from FLOW_DESIGN.
DESIGN := jabbah_irc
DESIGN_FILE := $(if $(filter jabbah_irc,$(DESIGN)),design.json,designs/$(DESIGN).json)
BUILD := $(if $(filter jabbah_irc,$(DESIGN)),build/flow,build/$(DESIGN)/flow)
# checks, hand-off views and extraction comparison of the configuration: build for jabbah_irc, build/NAME for another
DESIGN_BUILD := $(patsubst %/flow,%,$(BUILD))
# A failing check of jabbah_irc is listed in signoff/pending by its key alone, one of another configuration as
# NAME/KEY. The sign-off command takes a row NAME:KEY for one of its own checks and refuses any other KEY there.
PENDING := $(if $(filter jabbah_irc,$(DESIGN)),,$(DESIGN)/)
export FLOW_DESIGN := $(DESIGN)
design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["$(1)"]))' 2>/dev/null)
RTL := $(or $(call design_key,files),$(shell ls rtl/*.sv))
MACROS := $(call design_key,macros)
LOGS := $(BUILD)/logs

# committed pictures and lists of the configuration: doc/layout.png for jabbah_irc, doc/layout_c8.png for jabbah_irc_c8
DOC_TAG := $(patsubst jabbah_irc%,%,$(DESIGN))

SETTINGS := flow/settings.tcl flow/$(DESIGN)/settings.tcl flow/views.tcl flow/libraries.tcl flow/rc.tcl
CONSTRAINTS := constraints/func.sdc constraints/environment.sdc
CORNERS_MODES := flow/corners.tcl flow/modes.tcl

.PHONY: all synth floorplan place cts clock-tree-report clock-tree-levels clock-slack groute route finish picture check-floorplan check-flow early equiv test-flow clean-flow
.DELETE_ON_ERROR:

all: place

# content stamps
STAMPS := $(if $(filter jabbah_irc,$(DESIGN)),build/stamps,build/$(DESIGN)/stamps)
STAMP := scripts/stamp

# Make -n and -q check a copy of the stamps and take every file that they plan to remake as changed, so that the plan
# goes on past it while the build's own stamps stay as they are.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))
ifneq ($(DRY_RUN),)
STAMPS_BUILT := $(STAMPS)
STAMPS := $(STAMPS)-dry
STAMP := scripts/stamp --dry
$(shell [ $(MAKELEVEL) != 0 ] && [ -d $(STAMPS) ] || { rm -rf $(STAMPS); mkdir -p $(STAMPS_BUILT); cp -a $(STAMPS_BUILT) $(STAMPS); })
endif

# Every stage rule depends on the stamps of its inputs instead of the files, in one line:
#
#     TARGET: $(call stamps,FILES,VARIABLES)
#
# FILES are sources and outputs of earlier stages, VARIABLES the make variables of the stage's command lines. The
# stamp of a file (build/stamps/PATH.md5) holds its checksum and the stamp of a variable
# (build/stamps/variables/NAME.value) its value, and each is rewritten only when that changes. A stage therefore
# reruns when the content of an input or a command line changes, not when only a date does, as after a fresh
# checkout, and a stage whose output comes out the same leaves the next one alone. Without its stamps a stage
# reruns, because nothing else shows what its outputs were built from.
stamps = $(patsubst %,$(STAMPS)/%.md5,$(1)) $(patsubst %,$(STAMPS)/variables/%.value,$(2))

.PHONY: FORCE
.PRECIOUS: $(STAMPS)/%.seen

# Start the lines with + so that they run under make -n too.
$(STAMPS)/%.md5: % $(STAMPS)/%.seen FORCE
	+@$(STAMP) $< $@

$(STAMPS)/%.seen: %
	+@$(STAMP) --seen $< $@

$(STAMPS)/variables/%.value: FORCE
	+@$(STAMP) --value '$(subst ','\'',$($*))' $@

# synthesis
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/$(DESIGN).v: $(call stamps,$(DESIGN_FILE) $(RTL) tools/synth.tcl $(CONSTRAINTS),SYNTH RTL)
	@mkdir -p $(LOGS)
	$(SYNTH) $(BUILD)/synth $(THREADS) $(DESIGN_FILE) 2>&1 | tee $(LOGS)/synth.log
	@test -s $@

# floorplan, pins, scan swap and power grid
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

# the configuration's SRAM plan, outline and pins in flow/$(DESIGN)/
$(BUILD)/floorplan/$(DESIGN).odb: $(call stamps,$(BUILD)/synth/$(DESIGN).v $(SETTINGS) $(CONSTRAINTS) flow/floorplan.tcl \
		$(wildcard flow/$(DESIGN)/*.tcl) flow/tracks.tcl flow/scan_swap.tcl flow/grid.tcl,LAYOUT)
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log
	@test -s $@

# placement, scan stitch and timing at the slow corner
place: $(BUILD)/place/$(DESIGN).odb

$(BUILD)/place/$(DESIGN).odb: $(call stamps,$(BUILD)/floorplan/$(DESIGN).odb $(SETTINGS) $(CONSTRAINTS) flow/place.tcl \
		flow/scan_stitch.tcl flow/report_timing.tcl,LAYOUT)
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	@test -s $@

# spare groups, added after the scan stitch
$(BUILD)/place/$(DESIGN).odb: $(call stamps,flow/spares.tcl)

# port buffers, fixed at the pins before the first placement
$(BUILD)/place/$(DESIGN).odb: $(call stamps,flow/port_buffers.tcl)
$(BUILD)/place/spare_cells.csv: $(BUILD)/place/$(DESIGN).odb

# the list of spares, committed, and their distance from every cell
.PHONY: spare-cells spare-distance
spare-cells: doc/spare_cells$(DOC_TAG).csv
finish: doc/spare_cells$(DOC_TAG).csv

doc/spare_cells$(DOC_TAG).csv: $(call stamps,$(BUILD)/place/spare_cells.csv)
	{ echo "# Spare cells of $(DESIGN), written by make spare-cells from the list of flow/spares.tcl"; \
		cat $(BUILD)/place/spare_cells.csv; } > $@

spare-distance: $(BUILD)/place/$(DESIGN).odb
	CHECK_DEF=$(BUILD)/place/$(DESIGN).def $(VIEW) scripts/spare_distance.tcl 2>&1 | tee $(BUILD)/place/spare_distance.rpt

# clock tree, with setup and hold repair in every mode at both corners
CTS_SCRIPTS := flow/cts.tcl flow/clock_trunk.tcl flow/sram_clocks.tcl flow/sram_leaves.tcl flow/corners.tcl flow/modes.tcl flow/report_timing.tcl flow/clock_leaves.tcl \
	flow/clock_branches.tcl flow/clock_gated_branches.tcl flow/clock_leaf_trim.tcl flow/hclk_tree.tcl flow/clock_gate_split.tcl
MODES := constraints/capture.sdc constraints/shift.sdc constraints/test.sdc

cts: $(BUILD)/cts/clock_tree.rpt

# each clock gate's tree built alone, which decides the gates that flow/clock_gate_split.tcl splits
PROBE_SCRIPTS := flow/clock_gate_probe.tcl flow/clock_trunk.tcl flow/sram_clocks.tcl flow/corners.tcl

$(BUILD)/cts/gate_trees.tsv: $(call stamps,$(BUILD)/place/$(DESIGN).odb $(SETTINGS) $(CONSTRAINTS) $(PROBE_SCRIPTS),LAYOUT)
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/clock_gate_probe.tcl 2>&1 | tee $(LOGS)/cts_probe.log
	@test -s $@

$(BUILD)/cts/$(DESIGN).odb: $(call stamps,$(BUILD)/place/$(DESIGN).odb $(BUILD)/cts/gate_trees.tsv $(SETTINGS) $(CONSTRAINTS) $(MODES) \
		$(CTS_SCRIPTS),LAYOUT)
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log
	@test -s $@

# insertion delay and skew at the slow corner, clock pin slew at the typical one
$(BUILD)/cts/clock_tree.rpt: $(call stamps,$(BUILD)/cts/$(DESIGN).odb scripts/clock_tree_report.tcl,LAYOUT)
	CHECK_DEF=$(BUILD)/cts/$(DESIGN).def CHECK_CORNER=slow $(LAYOUT) scripts/clock_tree_report.tcl 2>&1 | tee $@.slow
	CHECK_DEF=$(BUILD)/cts/$(DESIGN).def CHECK_CORNER=typical $(LAYOUT) scripts/clock_tree_report.tcl 2>&1 | tee $@.typical
	grep -h -e '^PASS' -e '^FAIL' -e 'sinks,' -e 'largest slew' $@.slow $@.typical > $@

# any DEF from the clock tree on: make clock-tree-report CHECK_DEF=... [CHECK_CORNER=...] [CHECK_SPEF=...]
clock-tree-report:
	CHECK_DEF=$(CHECK_DEF) $(LAYOUT) scripts/clock_tree_report.tcl

# a clock's tree level by level, with each buffer's arrivals: make clock-tree-levels CHECK_DEF=... [CHECK_CLOCK=hclk]
# [CHECK_CORNER=...] [CHECK_SPEF=...]
clock-tree-levels:
	CHECK_DEF=$(CHECK_DEF) $(LAYOUT) scripts/clock_tree_levels.tcl

# worst setup and hold of the paths that one clock captures, in every mode at both corners: make clock-slack
# CHECK_ODB=... [CHECK_CLOCK=hclk] [CHECK_SPEF=build/flow/final/jabbah_irc_%C.spef]
clock-slack:
	CHECK_ODB=$(CHECK_ODB) $(LAYOUT) scripts/clock_slack.tcl

# global route, its repair and antenna diodes
groute: $(BUILD)/groute/$(DESIGN).odb

# Run the clock tree report first, but rerun on a change of the tree, not of the report.
$(BUILD)/groute/$(DESIGN).odb: $(call stamps,$(BUILD)/cts/$(DESIGN).odb flow/global_route.tcl flow/report_timing.tcl $(CORNERS_MODES) \
		$(SETTINGS) $(CONSTRAINTS) $(MODES),LAYOUT) | $(BUILD)/cts/clock_tree.rpt
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/global_route.tcl 2>&1 | tee $(LOGS)/groute.log
	@test -s $@

# fill and detailed route, extraction and routed timing
route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/route/$(DESIGN).odb: $(call stamps,$(BUILD)/groute/$(DESIGN).odb flow/detail_route.tcl $(wildcard tools/hooks/*.tcl) \
		flow/report_timing.tcl $(CORNERS_MODES) $(SETTINGS) $(CONSTRAINTS) $(MODES),LAYOUT)
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/detail_route.tcl 2>&1 | tee $(LOGS)/route.log
	@test -s $@

# decap beside the clock leaves and the multipliers, placed before the detailed route
$(BUILD)/route/$(DESIGN).odb: $(call stamps,flow/decap.tcl)

# final layout, GDS, picture and the views for the parent
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
# SRAM LEFs as the layout reads them, the platform's where it has one, else the kit's
GDS_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef) $(KIT_DIR)/sg13g2_sram/lef/$(macro).lef))
GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(MACROS:%=$(KIT_DIR)/sg13g2_sram/gds/%.gds)
# Setup ECO with the metal fill, the stage between the detailed route and the final views. The routed layout goes to
# GDS and gets its fill as the final one does; the fill is drawn into a copy of the routed DEF as a ground net's
# wires, which sign-off's extraction reads, and the ECO repairs setup and hold on that extraction at each corner.
ROUTED := $(BUILD)/route/$(DESIGN)
ROUTED_FILL := $(BUILD)/route/fill
ECO := $(BUILD)/eco

.PHONY: eco
eco: $(ECO)/$(DESIGN).odb

$(ROUTED)_unfilled.gds: $(call stamps,$(ROUTED).odb flow/gds.py,GDS_MERGE GDS_LEFS GDS_CELLS)
	$(GDS_MERGE) -r flow/gds.py -rd def=$(ROUTED).def -rd out=$@ -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" 2>&1 | tee $(LOGS)/gds_routed.log
	@test -s $@

# Fill keeps clear of the clock trees and of the worst setup paths of the layout it is drawn into, as sign-off's
# extraction without fill times them at the slow corner.
$(ROUTED_FILL)/keepout.tsv: $(call stamps,$(ROUTED).odb $(ROUTED_FILL)/signoff_none.spef flow/spef_corner.py \
		flow/fill_nets.tcl $(SETTINGS) $(CONSTRAINTS),LAYOUT)
	python3 flow/spef_corner.py slow $(ROUTED_FILL)/signoff_none.spef $(ROUTED_FILL)/signoff_none_slow.spef
	FILL_NETS_STAGE=route FILL_NETS_SPEF=$(ROUTED_FILL)/signoff_none_slow.spef FILL_NETS_OUT=$@ $(LAYOUT) \
		flow/fill_nets.tcl 2>&1 | tee $(ROUTED_FILL)/keepout.log
	rm $(ROUTED_FILL)/signoff_none_slow.spef
	@test -s $@

$(ROUTED).gds: $(call stamps,$(ROUTED)_unfilled.gds $(ROUTED_FILL)/keepout.tsv flow/fill.py,FILL_PYTHON)
	$(FILL_PYTHON) flow/fill.py $(ROUTED)_unfilled.gds $@ --keepout $(ROUTED_FILL)/keepout.tsv --threads $(FILL_THREADS) \
		2>&1 | tee $(LOGS)/fill_routed.log
	@test -s $@

$(ROUTED_FILL)/floating.def $(ROUTED_FILL)/grounded.def $(ROUTED_FILL)/fill_areas.tsv &: \
		$(call stamps,$(ROUTED).gds $(ROUTED).odb scripts/fill_def.py,FILL_PYTHON FILL_MAP)
	@mkdir -p $(ROUTED_FILL)
	$(FILL_PYTHON) scripts/fill_def.py $(ROUTED).gds $(ROUTED).def --map $(FILL_MAP) --floating $(ROUTED_FILL)/floating.def \
		--grounded $(ROUTED_FILL)/grounded.def --areas $(ROUTED_FILL)/fill_areas.tsv 2>&1 | tee $(ROUTED_FILL)/fill_def.log

$(ROUTED_FILL)/signoff_grounded.spef: $(call stamps,$(ROUTED_FILL)/grounded.def $(ROUTED_FILL)/fill_areas.tsv \
		flow/fill_extract.tcl flow/settings.tcl flow/views.tcl,EXTRACT)
	FILL_KIND=grounded FILL_DEF=$(ROUTED_FILL)/grounded.def FILL_AREAS=$(ROUTED_FILL)/fill_areas.tsv FILL_SPEF=$@ \
		$(EXTRACT) flow/fill_extract.tcl 2>&1 | tee $(ROUTED_FILL)/signoff_grounded.log
	@test -s $@

# Timing cost of the fill on the routed layout: sign-off's extraction without fill and with the fill grounded, each
# timed at both corners in every mode with the insertion delay of both clocks. make fill-cost fails when the fill
# takes more than 0.1 ns from the worst setup slack at the slow corner or moves an insertion delay or skew by more
# than 0.02 ns, and make fill-cost-bad shows it failing with both limits at zero.
ROUTED_COST := $(ROUTED_FILL)/cost
FILL_COST = python3 scripts/fill_cost.py $(ROUTED_COST)/none $(ROUTED_COST)/grounded

.PHONY: fill-cost fill-cost-judged fill-cost-bad

$(ROUTED_FILL)/signoff_none.spef: $(call stamps,$(ROUTED).odb flow/fill_extract.tcl flow/settings.tcl flow/views.tcl,EXTRACT)
	@mkdir -p $(ROUTED_FILL)
	FILL_KIND=none FILL_DEF=$(ROUTED).def FILL_AREAS=$(ROUTED_FILL)/fill_areas.tsv FILL_SPEF=$@ \
		$(EXTRACT) flow/fill_extract.tcl 2>&1 | tee $(ROUTED_FILL)/signoff_none.log
	@test -s $@

$(ROUTED_COST)/%/done: $(call stamps,$(ROUTED_FILL)/signoff_%.spef $(ROUTED).odb flow/spef_corner.py flow/fill_timing.tcl \
		scripts/clock_insertion.tcl $(SETTINGS) $(CONSTRAINTS) $(MODES),LAYOUT)
	@mkdir -p $(@D)
	for corner in $(FILL_CORNERS); do \
		python3 flow/spef_corner.py $$corner $(ROUTED_FILL)/signoff_$*.spef $(@D)/$$corner.spef || exit 1; \
		for mode in $(FILL_MODES); do \
			FILL_DB=$(ROUTED).odb FILL_EXTRACTION=$* FILL_CORNER=$$corner FILL_MODE=$$mode FILL_SPEF=$(@D)/$$corner.spef \
				FILL_OUT=$(@D)/$${corner}_$$mode.tsv $(LAYOUT) flow/fill_timing.tcl > $(@D)/$${corner}_$$mode.log 2>&1 \
				|| { tail $(@D)/$${corner}_$$mode.log; exit 2; }; \
		done; \
		CHECK_DEF=$(ROUTED).def CHECK_SPEF=$(@D)/$$corner.spef CHECK_CORNER=$$corner CHECK_OUT=$(@D)/insertion_$$corner.tsv \
			$(LAYOUT) scripts/clock_insertion.tcl > $(@D)/insertion_$$corner.log 2>&1 \
			|| { tail $(@D)/insertion_$$corner.log; exit 2; }; \
		rm $(@D)/$$corner.spef; \
	done
	touch $@

fill-cost: $(ROUTED_COST)/none/done $(ROUTED_COST)/grounded/done
	$(FILL_COST) --out $(ROUTED_COST)/report.txt

# make fill-cost as make signoff runs it: a miss over the limits passes only while signoff/pending lists fill_cost
fill-cost-judged: $(ROUTED_COST)/none/done $(ROUTED_COST)/grounded/done
	status=0; $(FILL_COST) --out $(ROUTED_COST)/report.txt || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^$(PENDING)fill_cost " signoff/pending; then \
		echo "open, listed in signoff/pending: $(PENDING)fill_cost"; \
	else exit $$status; fi

fill-cost-bad: $(ROUTED_COST)/none/done $(ROUTED_COST)/grounded/done
	status=0; $(FILL_COST) --setup-limit 0 --clock-limit 0 --out $(ROUTED_COST)/bad.txt || status=$$?; \
	if [ $$status -eq 1 ]; then echo "bad input failed as it must: limits of zero"; \
	else echo "bad input not caught (exit $$status): limits of zero"; exit 1; fi

$(ECO)/$(DESIGN).odb: $(call stamps,$(ROUTED).odb $(ROUTED_FILL)/signoff_grounded.spef flow/eco.tcl \
		flow/spef_corner.py flow/report_timing.tcl $(CORNERS_MODES) $(SETTINGS) $(CONSTRAINTS) $(MODES),LAYOUT)
	@mkdir -p $(ECO) $(LOGS)
	for corner in $(FILL_CORNERS); do \
		python3 flow/spef_corner.py $$corner $(ROUTED_FILL)/signoff_grounded.spef $(ECO)/grounded_$$corner.spef \
			|| exit 1; \
	done
	ECO_SPEF_DIR=$(ECO) $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log
	rm $(ECO)/grounded_*.spef
	@test -s $@

FINAL := $(BUILD)/final/$(DESIGN)

finish: $(FINAL).gds $(FINAL)_slow.lib $(FINAL)_fast.lib doc/layout$(DOC_TAG).png

$(FINAL).odb: $(call stamps,$(ECO)/$(DESIGN).odb flow/finish.tcl $(CORNERS_MODES) $(SETTINGS) $(CONSTRAINTS) $(MODES),LAYOUT)
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log
	@test -s $@

$(FINAL)_unfilled.gds: $(call stamps,$(FINAL).odb flow/gds.py,GDS_MERGE GDS_LEFS GDS_CELLS)
	$(GDS_MERGE) -r flow/gds.py -rd def=$(FINAL).def -rd out=$@ -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" 2>&1 | tee $(LOGS)/gds.log
	@test -s $@

# metal fill on Metal1 to TopMetal1, drawn into the top cell of the merged GDS
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
FILL_THREADS ?= 4

$(BUILD)/final/keepout.tsv: $(call stamps,$(FINAL).odb $(BUILD)/fill_timing/signoff_none.spef flow/spef_corner.py \
		flow/fill_nets.tcl $(SETTINGS) $(CONSTRAINTS),LAYOUT)
	python3 flow/spef_corner.py slow $(BUILD)/fill_timing/signoff_none.spef $(BUILD)/final/signoff_none_slow.spef
	FILL_NETS_STAGE=final FILL_NETS_SPEF=$(BUILD)/final/signoff_none_slow.spef FILL_NETS_OUT=$@ $(LAYOUT) \
		flow/fill_nets.tcl 2>&1 | tee $(LOGS)/keepout.log
	rm $(BUILD)/final/signoff_none_slow.spef
	@test -s $@

$(FINAL).gds: $(call stamps,$(FINAL)_unfilled.gds $(BUILD)/final/keepout.tsv flow/fill.py,FILL_PYTHON)
	$(FILL_PYTHON) flow/fill.py $(FINAL)_unfilled.gds $@ --keepout $(BUILD)/final/keepout.tsv --threads $(FILL_THREADS) \
		2>&1 | tee $(LOGS)/fill.log
	@test -s $@

$(FINAL)_%.lib: $(call stamps,$(FINAL).odb flow/timing_model.tcl $(SETTINGS) $(CONSTRAINTS),LAYOUT)
	MODEL_CORNER=$* $(LAYOUT) flow/timing_model.tcl 2>&1 | tee $(LOGS)/model_$*.log
	@test -s $@

doc/layout$(DOC_TAG).png: $(call stamps,$(FINAL).odb flow/picture.tcl $(SETTINGS),VIEW SHRINK)
	FLOW_DEF=$(FINAL).def FLOW_PNG=$(BUILD)/final/layout.png $(VIEW) flow/picture.tcl > $(LOGS)/picture_final.log 2>&1
	$(SHRINK) $(BUILD)/final/layout.png $@

# pictures
picture: doc/layout$(DOC_TAG)_placed.png

doc/layout$(DOC_TAG)_placed.png: $(call stamps,$(BUILD)/place/$(DESIGN).odb flow/picture.tcl $(SETTINGS),VIEW SHRINK)
	FLOW_DEF=$(BUILD)/place/$(DESIGN).def FLOW_PNG=$(BUILD)/place/layout.png $(VIEW) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	$(SHRINK) $(BUILD)/place/layout.png $@

# tests and checks
# The outline, the SRAMs, the pins and the grid as the floorplan left them, then the placed layout with its chains.
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/floorplan/$(DESIGN).def $(VIEW) scripts/check_floorplan.tcl
	CHECK_DEF=$(BUILD)/place/$(DESIGN).def $(VIEW) scripts/check_floorplan.tcl

# The same check must fail on the floorplan DEF with the die and its east rows 96 um wider, and with lane 0's
# channel-estimate SRAM turned upside down.
FLOORPLAN_BAD := $(BUILD)/floorplan/bad

.PHONY: check-floorplan-bad
check-floorplan-bad: $(BUILD)/floorplan/$(DESIGN).odb
	checks/bad_input outline-widened --def $(BUILD)/floorplan/$(DESIGN).def --out $(FLOORPLAN_BAD)/outline_widened.def
	$(call must_fail,CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_BAD)/outline_widened.def $(VIEW) \
		scripts/check_floorplan.tcl,$(FLOORPLAN_BAD)/outline_widened.log)
	checks/bad_input sram-flipped --def $(BUILD)/floorplan/$(DESIGN).def --out $(FLOORPLAN_BAD)/sram_flipped.def
	$(call must_fail,CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_BAD)/sram_flipped.def $(VIEW) \
		scripts/check_floorplan.tcl,$(FLOORPLAN_BAD)/sram_flipped.log)

early: $(BUILD)/place/$(DESIGN).odb
	$(SIGNOFF) signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def

# The RTL at sixteen channels against the frozen RTL of releases 1.1 and 1.2 (commit 520cdcf), by synthesis of this
# RTL and two equivalence proofs, register by register: the netlist against the frozen RTL and against this RTL.
# make equiv-freeze-bad must fail on a copy of this RTL whose TRAINED register reads channel 9's bit inverted. The
# proof holds up to commit fecb52e; the RTL since carries the mends of six design faults and differs from the freeze
# on purpose, so neither make signoff nor CI runs it.
FREEZE := 520cdcf
FREEZE_WORK := build/equiv_freeze

.PHONY: equiv-freeze equiv-freeze-bad

equiv-freeze: $(FREEZE_WORK)/frozen/design.json
	$(EQUIV_FREEZE) $(FREEZE_WORK)/frozen . $(FREEZE_WORK)/proof 2>&1 | tee $(FREEZE_WORK)/proof.log

equiv-freeze-bad: $(FREEZE_WORK)/frozen/design.json
	rm -rf $(FREEZE_WORK)/bad
	mkdir -p $(FREEZE_WORK)/bad/head
	cp -r design.json rtl $(FREEZE_WORK)/bad/head/
	python3 -c 'import sys; path = sys.argv[1]; text = open(path).read(); \
		old = "INDEX_TRAINED: hrdata = 32'"'"'(snap_trained);"; \
		assert text.count(old) == 1, "TRAINED read not found once in " + path; \
		open(path, "w").write(text.replace(old, old.replace("snap_trained", "snap_trained ^ CHANNELS'"'"'(1 << 9)")))' \
		$(FREEZE_WORK)/bad/head/rtl/irc_ahb_regs.sv
	$(call must_fail,$(EQUIV_FREEZE) $(FREEZE_WORK)/frozen $(FREEZE_WORK)/bad/head $(FREEZE_WORK)/bad/proof,\
		$(FREEZE_WORK)/bad/proof.log)

# the frozen design file and RTL, unpacked from the commit
$(FREEZE_WORK)/frozen/design.json:
	rm -rf $(FREEZE_WORK)/frozen
	mkdir -p $(FREEZE_WORK)/frozen
	git archive $(FREEZE) design.json rtl | tar -x -C $(FREEZE_WORK)/frozen

# the final netlist (after the ECO) against the RTL, guided by the synthesis stages; make test-flow checks the routed
# one, ahead of the ECO
.PHONY: equiv-route equiv-merge-bad check-flow-route
# The copies of the split clock gates are merged back into their gates first, once each is seen to take its gate's
# clock, enable and test enable, because the comparison finds no partner for them in the RTL.
equiv: $(FINAL).odb tools/equiv.sh scripts/drop_outputs.py scripts/merge_gate_copies.py
	@mkdir -p $(BUILD)/equiv_netlist
	python3 scripts/merge_gate_copies.py $(FINAL).v $(BUILD)/equiv_netlist/$(DESIGN).v 2>&1 | tee $(LOGS)/equiv.log
	$(EQUIV) $(BUILD)/equiv_netlist/$(DESIGN).v $(BUILD)/synth/stages $(BUILD)/equiv $(DESIGN_FILE) 2>&1 \
		| tee -a $(LOGS)/equiv.log

equiv-route: $(BUILD)/route/$(DESIGN).odb tools/equiv.sh scripts/drop_outputs.py scripts/merge_gate_copies.py
	@mkdir -p $(BUILD)/equiv_route_netlist
	python3 scripts/merge_gate_copies.py $(BUILD)/route/$(DESIGN).v $(BUILD)/equiv_route_netlist/$(DESIGN).v 2>&1 \
		| tee $(LOGS)/equiv_route.log
	$(EQUIV) $(BUILD)/equiv_route_netlist/$(DESIGN).v $(BUILD)/synth/stages $(BUILD)/equiv_route $(DESIGN_FILE) 2>&1 \
		| tee -a $(LOGS)/equiv_route.log

# the merge on a copy of the final netlist whose first gate copy takes another gate's enable
equiv-merge-bad: $(FINAL).odb scripts/merge_gate_copies.py
	@mkdir -p $(BUILD)/equiv_netlist/bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		copy = re.search(r"sg13g2_slgcp_1 (\\\S+_split1|\w+_split1) *\((.*?)\);", text, re.S); \
		other = re.findall(r"\.GATE\((\\\S+ |[\w\[\]]+)\)", text); \
		gate = re.search(r"\.GATE\((\\\S+ |[\w\[\]]+)\)", copy.group(2)).group(1); \
		swap = next(net for net in other if net != gate); \
		start = copy.start(2); body = copy.group(2).replace(gate, swap, 1); \
		open(sys.argv[2], "w").write(text[:start] + body + text[copy.end(2):])' \
		$(FINAL).v $(BUILD)/equiv_netlist/bad/enable_swapped.v
	$(call must_fail,python3 scripts/merge_gate_copies.py $(BUILD)/equiv_netlist/bad/enable_swapped.v \
		$(BUILD)/equiv_netlist/bad/merged.v,$(BUILD)/equiv_netlist/bad/merge.log)

# constraints, macros, supplies, wiring, router markers and slack of a layout stage: the ECO's, which the final views
# copy, or the routed one for make test-flow
check-flow: $(ECO)/$(DESIGN).odb scripts/check_flow.tcl
	CHECK_STAGE=eco $(LAYOUT) scripts/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow.log

check-flow-route: $(BUILD)/route/$(DESIGN).odb scripts/check_flow.tcl
	CHECK_STAGE=route $(LAYOUT) scripts/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow_route.log

# The flow at full size, as far as it goes, with its checks; make test runs it.
test-flow:
	$(MAKE) route
	$(MAKE) check-flow-route
	$(MAKE) early
	$(MAKE) equiv-route
	$(MAKE) check-floorplan

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/eco \
		$(BUILD)/final $(BUILD)/equiv $(BUILD)/equiv_route $(LOGS)

# Clock tree of the final layout with its extracted wires: insertion delay and skew at the slow corner, clock pin
# slew at every corner
CLOCK_CORNERS := slow typical fast

clock-tree-final: $(FINAL).odb scripts/clock_tree_report.tcl
	for corner in $(CLOCK_CORNERS); do \
		CHECK_DEF=$(FINAL).def CHECK_SPEF=$(FINAL).spef CHECK_CORNER=$$corner $(LAYOUT) scripts/clock_tree_report.tcl \
			2>&1 | tee $(BUILD)/final/clock_tree_$$corner.rpt || exit 1; \
	done

# Timing with the metal fill. The fill of the final GDS goes into two copies of the final DEF: as fill shapes, which
# the layout tool extracts as floating metal, and as the wires of a ground net, which sign-off's extraction also
# sees. Every mode is timed at the slow and fast corners on each extraction, and make timing-fill fails when
# sign-off's extraction with the fill grounded leaves a negative slack.
FILL_TIMING := $(BUILD)/fill_timing
FILL_MAP = $(PLATFORM_DIR)/sg13g2.map
FILL_CORNERS := slow fast
FILL_MODES := func capture shift
FILL_EXTRACTIONS := signoff_none signoff_grounded layout_none layout_floating layout_grounded
FILL_ROWS := $(foreach extraction,$(FILL_EXTRACTIONS),$(foreach corner,$(FILL_CORNERS),\
	$(foreach mode,$(FILL_MODES),$(FILL_TIMING)/$(extraction)_$(corner)_$(mode).tsv)))
FILL_REPORT = python3 scripts/fill_timing_report.py --areas $(FILL_TIMING)/fill_areas.tsv

.PHONY: extract-fill timing-fill timing-fill-probe timing-fill-bad

$(FILL_TIMING)/floating.def $(FILL_TIMING)/grounded.def $(FILL_TIMING)/fill_areas.tsv &: \
		$(call stamps,$(FINAL).gds $(FINAL).odb scripts/fill_def.py,FILL_PYTHON FILL_MAP)
	@mkdir -p $(FILL_TIMING)
	$(FILL_PYTHON) scripts/fill_def.py $(FINAL).gds $(FINAL).def --map $(FILL_MAP) --floating $(FILL_TIMING)/floating.def \
		--grounded $(FILL_TIMING)/grounded.def --areas $(FILL_TIMING)/fill_areas.tsv 2>&1 | tee $(FILL_TIMING)/fill_def.log

# extraction NAME, fill kind (none, floating or grounded), program
define fill_extraction
$(FILL_TIMING)/$(1).spef: $(call stamps,$(if $(filter none,$(2)),$(FINAL).odb,$(FILL_TIMING)/$(2).def \
		$(FILL_TIMING)/fill_areas.tsv) flow/fill_extract.tcl flow/settings.tcl flow/views.tcl,$(3))
	@mkdir -p $(FILL_TIMING)
	FILL_KIND=$(2) FILL_DEF=$(if $(filter none,$(2)),$(FINAL).def,$(FILL_TIMING)/$(2).def) \
		FILL_AREAS=$(FILL_TIMING)/fill_areas.tsv FILL_SPEF=$$@ $$($(3)) flow/fill_extract.tcl 2>&1 | tee $(FILL_TIMING)/$(1).log
	@test -s $$@
endef
$(eval $(call fill_extraction,signoff_none,none,EXTRACT))
$(eval $(call fill_extraction,signoff_grounded,grounded,EXTRACT))
$(eval $(call fill_extraction,layout_none,none,LAYOUT))
$(eval $(call fill_extraction,layout_floating,floating,LAYOUT))
$(eval $(call fill_extraction,layout_grounded,grounded,LAYOUT))

# Time extraction NAME at corner CORNER in each mode, on a scaled copy of its parasitics that is removed afterwards,
# because the copies of all five extractions would take 2.4 GB.
define fill_timing_corner
$(foreach mode,$(FILL_MODES),$(FILL_TIMING)/$(1)_$(2)_$(mode).tsv) &: $(call stamps,$(FILL_TIMING)/$(1).spef \
		flow/spef_corner.py $(FINAL).odb flow/fill_timing.tcl $(SETTINGS) $(CONSTRAINTS) $(MODES),LAYOUT)
	python3 flow/spef_corner.py $(2) $(FILL_TIMING)/$(1).spef $(FILL_TIMING)/$(1)_$(2).spef
	for mode in $(FILL_MODES); do \
		FILL_EXTRACTION=$(1) FILL_CORNER=$(2) FILL_MODE=$$$$mode FILL_SPEF=$(FILL_TIMING)/$(1)_$(2).spef \
			FILL_OUT=$(FILL_TIMING)/$(1)_$(2)_$$$$mode.tsv $$(LAYOUT) flow/fill_timing.tcl 2>&1 \
			| tee $(FILL_TIMING)/$(1)_$(2)_$$$$mode.log || exit 1; \
	done
	rm $(FILL_TIMING)/$(1)_$(2).spef
endef
$(foreach extraction,$(FILL_EXTRACTIONS),$(foreach corner,$(FILL_CORNERS),\
	$(eval $(call fill_timing_corner,$(extraction),$(corner)))))

# Check first on two wires with fill beside and over them that the layout tool's extraction takes fill shapes as
# floating metal and that both take a ground net's wires as grounded.
FILL_PROBE := $(FILL_TIMING)/probe

timing-fill-probe:
	python3 scripts/fill_probe.py write $(FILL_PROBE)
	for kind in none floating grounded; do \
		FILL_KIND=$$kind FILL_DEF=$(FILL_PROBE)/$$kind.def FILL_AREAS=$(FILL_PROBE)/areas.tsv \
			FILL_SPEF=$(FILL_PROBE)/signoff_$$kind.spef $(EXTRACT) flow/fill_extract.tcl \
			> $(FILL_PROBE)/signoff_$$kind.log 2>&1 || { tail $(FILL_PROBE)/signoff_$$kind.log; exit 2; }; \
		FILL_KIND=$$kind FILL_DEF=$(FILL_PROBE)/$$kind.def FILL_AREAS=$(FILL_PROBE)/areas.tsv \
			FILL_SPEF=$(FILL_PROBE)/layout_$$kind.spef $(LAYOUT) flow/fill_extract.tcl \
			> $(FILL_PROBE)/layout_$$kind.log 2>&1 || { tail $(FILL_PROBE)/layout_$$kind.log; exit 2; }; \
	done
	python3 scripts/fill_probe.py check $(FILL_PROBE) 2>&1 | tee $(FILL_PROBE)/check.log

extract-fill: timing-fill-probe $(addprefix $(FILL_TIMING)/,$(addsuffix .spef,$(FILL_EXTRACTIONS)))

timing-fill: timing-fill-probe $(FILL_ROWS)
	$(FILL_REPORT) --out $(FILL_TIMING)/report.txt $(FILL_ROWS)

# The report must fail (exit 1) on the functional clock cut by 1 ns, and the fill step on the GDS without fill.
FILL_BAD := $(FILL_TIMING)/bad

timing-fill-bad: $(FILL_ROWS) $(FINAL)_unfilled.gds
	@mkdir -p $(FILL_BAD)
	checks/bad_input period-cut --cut 1.0 --out $(FILL_BAD)/constraints
	python3 flow/spef_corner.py slow $(FILL_TIMING)/signoff_grounded.spef $(FILL_BAD)/signoff_grounded_slow.spef
	FILL_EXTRACTION=signoff_grounded FILL_CORNER=slow FILL_MODE=func FILL_SPEF=$(FILL_BAD)/signoff_grounded_slow.spef \
		FILL_SDC_DIR=$(FILL_BAD)/constraints FILL_OUT=$(FILL_BAD)/signoff_grounded_slow_func.tsv $(LAYOUT) \
		flow/fill_timing.tcl 2>&1 | tee $(FILL_BAD)/signoff_grounded_slow_func.log
	rm $(FILL_BAD)/signoff_grounded_slow.spef
	status=0; $(FILL_REPORT) --out $(FILL_BAD)/report.txt $(filter-out %/signoff_grounded_slow_func.tsv,$(FILL_ROWS)) \
		$(FILL_BAD)/signoff_grounded_slow_func.tsv || status=$$?; \
	if [ $$status -eq 1 ]; then echo "bad input failed as it must: clk period cut by 1 ns"; \
	else echo "bad input not caught (exit $$status): clk period cut by 1 ns"; exit 1; fi
	status=0; $(FILL_PYTHON) scripts/fill_def.py $(FINAL)_unfilled.gds $(FINAL).def --map $(FILL_MAP) \
		--floating $(FILL_BAD)/floating.def --grounded $(FILL_BAD)/grounded.def --areas $(FILL_BAD)/fill_areas.tsv \
		2>&1 | tee $(FILL_BAD)/fill_def.log || status=$$?; \
	if [ $$status -eq 1 ]; then echo "bad input failed as it must: GDS without fill"; \
	else echo "bad input not caught (exit $$status): GDS without fill"; exit 1; fi

# Extraction calibration. flow/rc.tcl is fitted on a routed layout (RC_SOURCE, with its DEF, the layout tool's SPEF
# as the routed stage wrote it and sign-off's SPEFs in signoff/), and make rc-compare times that layout in every
# mode on sign-off's extraction and on three of the layout tool's, and compares the worst ends. It fails when the
# calibrated extraction misses sign-off's by more than RC_LIMIT at the worst end or in the worst slack, and reports
# the mean, spread and range of the rest. The routed stage's former extraction (routed) misses by more, as a bad
# input must.
RC_SOURCE ?= $(DESIGN_BUILD)/rc_source
RC_OUT := $(DESIGN_BUILD)/rc
RC_SIGNOFF = $(RC_SOURCE)/signoff
RC_MODES := func capture shift
RC_ENDS := 1000
RC_LIMIT := 0.030

.PHONY: rc-source rc-calibration rc-compare

# Make RC_SOURCE the layout that sign-off reads, as the configuration's sign-off file names its DEF, with its database
# and the layout tool's SPEF beside it, and sign-off's extraction of it at every corner.
RC_SIGNOFF_RUN := build/signoff/$(DESIGN)_parasitics

rc-source:
	layout=$$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["def"])' \
		signoff/$(DESIGN).toml) || exit 2; \
	layout=$${layout%.def}; \
	for kind in def odb spef; do test -s $$layout.$$kind || { echo "no $$layout.$$kind"; exit 2; }; done; \
	$(SIGNOFF) signoff/$(DESIGN).toml --only parasitics -j $(THREADS) --out $(RC_SIGNOFF_RUN) || exit 2; \
	rm -rf $(RC_SOURCE); \
	mkdir -p $(RC_SOURCE)/signoff; \
	for kind in def odb spef; do ln -s $$(realpath $$layout.$$kind) $(RC_SOURCE)/$(DESIGN).$$kind; done; \
	for spef in $(RC_SIGNOFF_RUN)/parasitics/*.spef; do ln -s $$(realpath $$spef) $(RC_SOURCE)/signoff/; done
	ls -l $(RC_SOURCE) $(RC_SOURCE)/signoff

rc-calibration:
	@mkdir -p $(RC_OUT)
	python3 scripts/rc_fit.py $(RC_SOURCE)/$(DESIGN).def --signoff $(RC_SIGNOFF)/typ_1p20V_25C.spef \
		--corner slow=$(RC_SIGNOFF)/slow_1p08V_125C.spef --corner fast=$(RC_SIGNOFF)/fast_1p32V_m40C.spef \
		--layout routed=$(RC_SOURCE)/$(DESIGN).spef --json $(RC_OUT)/calibration.json --tcl flow/rc.tcl \
		2>&1 | tee $(RC_OUT)/calibration.log

# The routed stage's own extraction (routed) is nominal and was read at both corners. The routed repair's
# extraction (repair) takes the slow corner's rules at both.
rc-compare:
	@mkdir -p $(RC_OUT)/calibrated $(RC_OUT)/repair
	RC_LAYOUT=$(RC_SOURCE)/$(DESIGN).odb RC_SPEF=$(RC_OUT)/calibrated/$(DESIGN).spef $(LAYOUT) \
		scripts/extract_layout.tcl 2>&1 | tee $(RC_OUT)/calibrated/extract.log
	RC_RULES=repair RC_LAYOUT=$(RC_SOURCE)/$(DESIGN).odb RC_SPEF=$(RC_OUT)/repair/$(DESIGN).spef $(LAYOUT) \
		scripts/extract_layout.tcl 2>&1 | tee $(RC_OUT)/repair/extract.log
	python3 scripts/rc_fit.py $(RC_SOURCE)/$(DESIGN).def --signoff $(RC_SIGNOFF)/typ_1p20V_25C.spef \
		--layout calibrated=$(RC_OUT)/calibrated/$(DESIGN).spef --json $(RC_OUT)/calibrated/fit.json \
		2>&1 | tee $(RC_OUT)/calibrated/fit.log
	for mode in $(RC_MODES); do for corner in slow fast; do \
		for extraction in signoff calibrated repair routed; do \
			case $$extraction.$$corner in \
				signoff.slow) spef=$(RC_SIGNOFF)/slow_1p08V_125C.spef ;; \
				signoff.fast) spef=$(RC_SIGNOFF)/fast_1p32V_m40C.spef ;; \
				calibrated.*) spef=$(RC_OUT)/calibrated/$(DESIGN)_$$corner.spef ;; \
				repair.*) spef=$(RC_OUT)/repair/$(DESIGN).spef ;; \
				routed.*) spef=$(RC_SOURCE)/$(DESIGN).spef ;; \
			esac; \
			RC_CORNER=$$corner RC_MODE=$$mode RC_SPEF=$$spef RC_ENDS=20000 \
				RC_LAYOUT=$(RC_SOURCE)/$(DESIGN).odb RC_OUT=$(RC_OUT)/$${extraction}_$${corner}_$$mode.tsv \
				$(LAYOUT) scripts/extraction_timing.tcl > $(RC_OUT)/$${extraction}_$${corner}_$$mode.log 2>&1 \
				|| { tail $(RC_OUT)/$${extraction}_$${corner}_$$mode.log; exit 2; }; \
		done; done; done
	rm -f $(RC_OUT)/compare.log; status=0; for mode in $(RC_MODES); do for extraction in calibrated repair routed; do \
		for pair in setup.slow hold.fast; do \
			check=$${pair%.*}; corner=$${pair#*.}; \
			python3 scripts/extraction_compare.py $(RC_OUT)/signoff_$${corner}_$$mode.tsv \
				$(RC_OUT)/$${extraction}_$${corner}_$$mode.tsv --check $$check --ends $(RC_ENDS) \
				--label $${extraction}_$${corner}_$$mode --limit $(RC_LIMIT) >> $(RC_OUT)/compare.log \
				|| { [ $$extraction = calibrated ] && status=1; }; \
		done; done; done; \
	grep "^extraction_compare" $(RC_OUT)/compare.log; exit $$status

# The project's own checks on the final layout, each also on its bad input. A check that fails passes here only
# while signoff/pending lists its key. Only jabbah_irc is held to release 1.1's power.
OWN_CHECKS_jabbah_irc := x_after_reset gating_share scan_shift power power_1_1 topmetal2 density ports
OWN_CHECKS_jabbah_irc_c8 := x_after_reset gating_share scan_shift power topmetal2 density ports
OWN_CHECKS := $(OWN_CHECKS_$(DESIGN))

own-checks: $(FINAL).gds
	@test -n "$(OWN_CHECKS)" || { echo "no own checks listed for $(DESIGN)"; exit 2; }
	status=0; \
	for key in $(OWN_CHECKS); do \
		if $(MAKE) -f Makefile -f checks/checks.mk check-$$(echo $$key | tr _ -); then continue; fi; \
		if grep -q "^$(PENDING)$$key " signoff/pending; then echo "open, listed in signoff/pending: $(PENDING)$$key"; \
		else echo "FAIL: $$key"; status=1; fi; \
	done; \
	$(MAKE) -f Makefile -f checks/checks.mk checks-bad || status=1; \
	exit $$status

# Every result of both configurations from a clean checkout: each configuration's final layout is built here, signed
# off and held to its own checks. Each sign-off run ends SIGNOFF PASS or, with every miss listed in signoff/pending,
# SIGNOFF OPEN.
SIGNOFF_OUT := build/signoff/$(DESIGN)

# After a change that moves the main figures, run make signoff SIGNOFF_ARGS=--record and commit runs/signoff.csv.
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-jabbah-irc signoff-jabbah-irc-c8 signoff-run signoff-checks release \
	release-jabbah-irc release-jabbah-irc-c8 views clock-tree-final own-checks

signoff:
	$(MAKE) signoff-jabbah-irc
	$(MAKE) signoff-jabbah-irc-c8

# Release 1.0's layout, which the drop-in checks and the frozen pins read, builds beside this one. The checks run
# beside the whole sign-off run, which reads the same final layout and changes nothing in the build.
signoff-jabbah-irc:
	$(MAKE) -j2 release-1-0 finish
	$(MAKE) -j2 signoff-run signoff-checks

signoff-jabbah-irc-c8:
	$(MAKE) DESIGN=jabbah_irc_c8 finish
	$(MAKE) -j2 DESIGN=jabbah_irc_c8 signoff-run signoff-checks
	$(MAKE) test-bench-c8-bad

signoff-run:
	$(SIGNOFF) signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Checks of each configuration. jabbah_irc_c8 replaces no release, so it has no drop-in checks, and the unit and
# assertion runs of the shared RTL stay in jabbah_irc's list.
signoff-checks: signoff-checks-$(DESIGN)

.PHONY: signoff-checks-jabbah_irc signoff-checks-jabbah_irc_c8

signoff-checks-jabbah_irc:
	$(MAKE) check-flow
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) equiv
	$(MAKE) equiv-merge-bad
	$(MAKE) clock-tree-final
	$(MAKE) handoff
	$(MAKE) own-checks
	$(MAKE) dropin-checks
	$(MAKE) test-reset
	$(MAKE) test-reset-bad
	$(MAKE) test-assertions-bad
	$(MAKE) test-lane
	$(MAKE) test-pointer-recovery
	$(MAKE) test-threshold
	$(MAKE) test-threshold-bad
	$(MAKE) test-regs
	$(MAKE) test-regs-bad
	$(MAKE) test-hresetn-wait
	$(MAKE) test-hresetn-wait-bad
	$(MAKE) timing-fill-bad
	$(MAKE) timing-fill
	$(MAKE) fill-cost-judged
	$(MAKE) fill-cost-bad
	$(MAKE) handoff-wrapper
	$(MAKE) handoff-wrapper-bad

signoff-checks-jabbah_irc_c8:
	$(MAKE) check-flow
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) equiv
	$(MAKE) equiv-merge-bad
	$(MAKE) clock-tree-final
	$(MAKE) handoff
	$(MAKE) own-checks
	$(MAKE) test-reset-c8
	$(MAKE) test-reset-c8-bad
	$(MAKE) timing-fill-bad
	$(MAKE) timing-fill
	$(MAKE) fill-cost-judged
	$(MAKE) fill-cost-bad
	$(MAKE) handoff-wrapper
	$(MAKE) handoff-wrapper-bad

# The release bars of each configuration on the layouts that make signoff left, with nothing open
release: release-jabbah-irc release-jabbah-irc-c8

release-jabbah-irc:
	$(SIGNOFF) signoff/jabbah_irc.toml --release -j $(THREADS) --out build/signoff/release

release-jabbah-irc-c8:
	$(SIGNOFF) signoff/jabbah_irc_c8.toml --release -j $(THREADS) --out build/signoff/jabbah_irc_c8_release

# The project's test, run by CI: for each configuration, function checks of the sign-off command, the reset runs,
# then the flow. The two configurations run side by side. The test of a copy at a pass start runs both.
.PHONY: test test-jabbah-irc test-jabbah-irc-c8 test-function tools-present
test:
	$(MAKE) -j2 test-jabbah-irc test-jabbah-irc-c8

test-jabbah-irc:
	$(MAKE) test-function
	$(MAKE) test-reset
	$(MAKE) test-threshold
	$(MAKE) test-regs
	$(MAKE) test-hresetn-wait
	$(MAKE) test-flow

test-jabbah-irc-c8:
	$(MAKE) DESIGN=jabbah_irc_c8 test-function
	$(MAKE) test-reset-c8
	$(MAKE) DESIGN=jabbah_irc_c8 test-flow

test-function:
	$(SIGNOFF) signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)_function

tools-present:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "missing: $$tool" >&2; exit 1; }; done

# reset runs of the reset testbench, and each of their checks once on a bad input
.PHONY: test-reset test-reset-bad
test-reset:
	@mkdir -p build
	tb/reset_runs --work build/reset 2>&1 | tee build/reset.log

test-reset-bad:
	@mkdir -p build
	tb/reset_runs --bad --work build/reset/bad 2>&1 | tee build/reset_bad.log

# the same for jabbah_irc_c8, from designs/jabbah_irc_c8.json and tests/cases/c8
.PHONY: test-reset-c8 test-reset-c8-bad
test-reset-c8:
	@mkdir -p build
	tb/reset_runs --design jabbah_irc_c8 --work build/reset_c8 2>&1 | tee build/reset_c8.log

test-reset-c8-bad:
	@mkdir -p build
	tb/reset_runs --design jabbah_irc_c8 --bad --work build/reset_c8/bad 2>&1 | tee build/reset_c8_bad.log

# jabbah_irc_c8's testbench on bad inputs, each of which must fail at its own check: a flipped LLR in a copy of the
# cases, and copies of the RTL without the tone channel's range test or with llr_channel bit 3 driven
.PHONY: test-bench-c8-bad
test-bench-c8-bad:
	@mkdir -p build
	SIM='$(SIM)' tb/bench_c8_bad --work build/bench_c8_bad 2>&1 | tee build/bench_c8_bad.log

# Hand-off views in build/handoff (build/NAME/handoff for another configuration), each read back once: make handoff
# (make views too)
HANDOFF := $(DESIGN_BUILD)/handoff
HANDOFF_CHECK := $(DESIGN_BUILD)/handoff_check
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func capture shift
HANDOFF_MODELS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_FILES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef) \
	$(foreach model,$(HANDOFF_MODELS),$(DESIGN)_$(model).lib) $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc)

.PHONY: handoff handoff-views handoff-read handoff-bad
views: handoff
handoff: handoff-read handoff-bad

handoff-views: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))

# parasitics at each corner, which the timing models read
$(FINAL).v $(FINAL).lef $(FINAL).spef: $(FINAL).odb

$(FINAL)_slow.spef $(FINAL)_fast.spef: $(FINAL)_%.spef: $(call stamps,$(FINAL).spef flow/spef_corner.py)
	python3 flow/spef_corner.py $* $(FINAL).spef $@

$(FINAL)_slow.lib: $(call stamps,$(FINAL)_slow.spef)
$(FINAL)_fast.lib: $(call stamps,$(FINAL)_fast.spef)

# scan shift models, one corner a session as for the functional ones
.PRECIOUS: $(FINAL)_shift_%.lib

$(FINAL)_shift_%.lib: $(call stamps,$(FINAL).odb $(FINAL)_%.spef flow/timing_model.tcl $(SETTINGS) constraints/shift.sdc \
		constraints/test.sdc constraints/environment.sdc,LAYOUT)
	MODEL_CORNER=$* MODEL_MODE=shift $(LAYOUT) flow/timing_model.tcl 2>&1 | tee $(LOGS)/model_shift_$*.log
	@test -s $@

$(HANDOFF)/$(DESIGN)%: $(FINAL)%
	@mkdir -p $(HANDOFF)
	cp $< $@

# The functional models keep their names in build/flow/final and take the mode's in the hand-off.
$(HANDOFF)/$(DESIGN)_func_%.lib: $(FINAL)_%.lib
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN)_%.sdc: $(call stamps,$(FINAL).odb $(FINAL)_slow.spef $(FINAL)_fast.spef flow/handoff_sdc.tcl \
		constraints/%.sdc constraints/test.sdc constraints/environment.sdc,LAYOUT)
	@mkdir -p $(HANDOFF) $(LOGS)
	HANDOFF_MODE=$* HANDOFF_SDC=$@ $(LAYOUT) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/handoff_sdc_$*.log
	@test -s $@

HANDOFF_READ = HANDOFF_DIR=$(HANDOFF) $(LAYOUT)

# abstract against the layout and the GDS, netlist with each mode's constraints, each model against the block in its
# mode at its corner
handoff-read: handoff-views scripts/handoff_abstract.tcl scripts/handoff_gds.py scripts/handoff_netlist.tcl \
		scripts/handoff_timing.tcl scripts/handoff_compare.tcl
	@mkdir -p $(HANDOFF_CHECK)
	$(HANDOFF_READ) scripts/handoff_abstract.tcl 2>&1 | tee $(HANDOFF_CHECK)/abstract.log
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef 2>&1 | tee $(HANDOFF_CHECK)/gds.log
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_MODE=$$mode $(HANDOFF_READ) scripts/handoff_netlist.tcl 2>&1 | tee $(HANDOFF_CHECK)/netlist_$$mode.log \
			|| exit 1; \
	done
	for model in $(HANDOFF_MODELS); do \
		for side in block model; do \
			HANDOFF_MODE=$${model%_*} HANDOFF_CORNER=$${model#*_} HANDOFF_SIDE=$$side \
				HANDOFF_OUT=$(HANDOFF_CHECK)/$${side}_$$model.tsv $(HANDOFF_READ) scripts/handoff_timing.tcl \
				2>&1 | tee $(HANDOFF_CHECK)/$${side}_$$model.log || exit 1; \
		done; \
		code=0; tclsh scripts/handoff_compare.tcl $$model $(HANDOFF_CHECK)/block_$$model.tsv \
			$(HANDOFF_CHECK)/model_$$model.tsv 2>&1 | tee $(HANDOFF_CHECK)/compare_$$model.log || code=$$?; \
		if [ $$code -eq 1 ] && grep -q "^$(PENDING)handoff_$$model " signoff/pending; then \
			echo "open, listed in signoff/pending: $(PENDING)handoff_$$model"; \
		elif [ $$code -ne 0 ]; then exit 1; fi; \
	done
	ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))

# The comparison must fail (exit 1) on each model with one output's tables 10 ps late, and name that output:
# llr_valid in the functional models, scan_out[7] in the shift models.
handoff-bad: handoff-read
	@mkdir -p $(HANDOFF_CHECK)/bad
	status=0; \
	for model in $(HANDOFF_MODELS); do \
		pin=$$(case $$model in shift_*) echo 'scan_out[7]';; *) echo llr_valid;; esac); \
		checks/bad_input model-shifted --liberty $(HANDOFF)/$(DESIGN)_$$model.lib --pin "$$pin" \
			--out $(HANDOFF_CHECK)/bad/$(DESIGN)_$$model.lib || exit 1; \
		HANDOFF_MODE=$${model%_*} HANDOFF_CORNER=$${model#*_} HANDOFF_SIDE=model \
			HANDOFF_LIBERTY=$(HANDOFF_CHECK)/bad/$(DESIGN)_$$model.lib HANDOFF_OUT=$(HANDOFF_CHECK)/bad/model_$$model.tsv \
			$(HANDOFF_READ) scripts/handoff_timing.tcl 2>&1 | tee $(HANDOFF_CHECK)/bad/model_$$model.log || exit 1; \
		code=0; tclsh scripts/handoff_compare.tcl $$model $(HANDOFF_CHECK)/block_$$model.tsv \
			$(HANDOFF_CHECK)/bad/model_$$model.tsv 2>&1 | tee $(HANDOFF_CHECK)/bad/compare_$$model.log || code=$$?; \
		if [ $$code -eq 1 ] && grep -qF "FAIL: $$pin " $(HANDOFF_CHECK)/bad/compare_$$model.log; then \
			echo "bad input failed as it must: $$model model, $$pin 10 ps late"; \
		else echo "bad input not caught (exit $$code): $$model model"; status=1; fi; \
	done; \
	exit $$status

# Timing models of another release against these, port by port, into a table of every figure and its difference:
# make release-compare RELEASE_BASE=FOLDER [RELEASE_NEW=FOLDER] [RELEASE_BOUND=PS]
RELEASE_BASE ?= build/release_1_0/source/build/handoff
RELEASE_NEW ?= $(HANDOFF)
RELEASE_OUT ?= $(HANDOFF_CHECK)/release
RELEASE_BOUND ?=
RELEASE_COMPARE = python3 scripts/compare_models.py --design $(DESIGN) --limits signoff/$(DESIGN).limits.toml

.PHONY: release-compare release-compare-bad
release-compare: $(if $(filter $(HANDOFF),$(RELEASE_NEW)),handoff-views) scripts/compare_models.py
	@mkdir -p $(RELEASE_OUT)
	$(RELEASE_COMPARE) $(RELEASE_BASE) $(RELEASE_NEW) --out $(RELEASE_OUT)/models.tsv \
		$(if $(RELEASE_BOUND),--bound $(RELEASE_BOUND)) 2>&1 | tee $(RELEASE_OUT)/models.log

# The comparison must fail (exit 1) against a copy of the base whose slow functional model has llr_valid 10 ps late,
# and name that output.
release-compare-bad: scripts/compare_models.py
	rm -rf $(RELEASE_OUT)/bad
	mkdir -p $(RELEASE_OUT)/bad/handoff
	cp $(RELEASE_BASE)/$(DESIGN)_*.lib $(RELEASE_OUT)/bad/handoff/
	model=$$(ls $(RELEASE_BASE)/$(DESIGN)_func_slow.lib $(RELEASE_BASE)/$(DESIGN)_slow.lib 2>/dev/null | head -1); \
	test -n "$$model" || { echo "no slow functional model in $(RELEASE_BASE)"; exit 1; }; \
	checks/bad_input model-shifted --liberty $$model --out $(RELEASE_OUT)/bad/handoff/$$(basename $$model) || exit 1; \
	code=0; $(RELEASE_COMPARE) $(RELEASE_BASE) $(RELEASE_OUT)/bad/handoff --out $(RELEASE_OUT)/bad/models.tsv --bound 5 \
		2>&1 | tee $(RELEASE_OUT)/bad/models.log || code=$$?; \
	if [ $$code -eq 1 ] && grep -qF "FAIL: func_slow llr_valid output_late" $(RELEASE_OUT)/bad/models.log; then \
		echo "bad input failed as it must: llr_valid 10 ps late in the slow functional model"; \
	else echo "bad input not caught (exit $$code): llr_valid 10 ps late"; exit 1; fi

# cells of each unit, from a synthesis that groups the cells by module, for the sizes in the specification
UNITS := $(BUILD)/synth_units
UNITS_THREADS ?= 4

.PHONY: synth-units
synth-units: $(UNITS)/units.txt

$(UNITS)/units.txt: $(call stamps,$(DESIGN_FILE) $(RTL) tools/synth.tcl $(CONSTRAINTS) scripts/unit_cells.py,SYNTH RTL)
	@mkdir -p $(UNITS) $(LOGS)
	SYNTH_UNITS=1 $(SYNTH) $(UNITS) $(UNITS_THREADS) $(DESIGN_FILE) 2>&1 | tee $(LOGS)/synth_units.log
	python3 scripts/unit_cells.py $(UNITS)/$(DESIGN).v --least 1 | tee $@

# synthesis of the eight-channel configuration, as make DESIGN=jabbah_irc_c8 synth
.PHONY: synth-c8
synth-c8:
	$(MAKE) DESIGN=jabbah_irc_c8 synth

# sequential equivalence of one mutant with the RTL after both resets; MUTANT is a folder with a copy of the RTL files
.PHONY: mutant-proof
mutant-proof:
	@test -d "$(MUTANT)" || { echo "set MUTANT to a folder with the mutated RTL files" >&2; exit 1; }
	$(MUTANT_PROOF) $(MUTANT) build/mutant_proof/$(subst /,_,$(MUTANT)) 2>&1 | tee build/mutant_proof_$(subst /,_,$(MUTANT)).log

# the RTL assertions of the lanes' done signals, the training kind, the LLR read pointer and the delay line's pointer,
# each once on a bad input
.PHONY: test-assertions-bad test-pointer-recovery
test-assertions-bad:
	@mkdir -p build
	SIM='$(SIM)' tb/assertions_bad build/assertions_bad 2>&1 | tee build/assertions_bad.log

include checks/dropin.mk
include checks/release_1_2.mk
include checks/handoff_wrapper.mk
include formal/formal.mk

# the delay line's pointer, left as 0000 by reset, in the lane testbench: it must recover, and a plain ring must not
test-pointer-recovery:
	@mkdir -p build
	SIM='$(SIM)' tb/pointer_recovery build/pointer_recovery 2>&1 | tee build/pointer_recovery.log

# the lane testbench, every case, on the RTL under LANE_RTL (rtl/ by default)
.PHONY: test-lane
LANE_RTL ?= .
LANE_WORK ?= build/lane

test-lane:
	@mkdir -p $(LANE_WORK)
	python3 -c 'import os, sys; sys.path.insert(0, "checks"); import common; \
		cells = [os.path.join(common.KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]; \
		print("\n".join(["-DFUNCTIONAL"] + cells + common.sram_models() + common.rtl_files(sys.argv[1]) + ["tb/unit/irc_lane_tb.sv"]))' \
		$(LANE_RTL) > $(LANE_WORK)/files.f
	$(SIM) -f $(LANE_WORK)/files.f --top irc_lane_tb --seed 1 2>&1 | tee $(LANE_WORK)/sim.log
	@grep -q '^BENCH PASS' $(LANE_WORK)/sim.log || { echo "lane testbench failed, see $(LANE_WORK)/sim.log"; exit 1; }

# a configuration copy that lands at a data pass start, in both configurations, and the same on a copy of the RTL
# that takes THRESHOLD two edges after LLR_SHIFT, which must fail
.PHONY: test-threshold test-threshold-bad
test-threshold:
	@mkdir -p build
	SIM='$(SIM)' tb/threshold_runs --work build/threshold 2>&1 | tee build/threshold.log

test-threshold-bad:
	@mkdir -p build
	SIM='$(SIM)' tb/threshold_runs --bad --work build/threshold 2>&1 | tee build/threshold_bad.log

# snapshot reads in every hclk cycle after hresetn alone, in both configurations, and the same on a copy of the RTL
# whose hclk wait count keeps its value through hresetn, which must fail
.PHONY: test-hresetn-wait test-hresetn-wait-bad
test-hresetn-wait:
	@mkdir -p build
	SIM='$(SIM)' tb/hresetn_wait_runs --work build/hresetn_wait 2>&1 | tee build/hresetn_wait.log

test-hresetn-wait-bad:
	@mkdir -p build
	SIM='$(SIM)' tb/hresetn_wait_runs --bad --work build/hresetn_wait 2>&1 | tee build/hresetn_wait_bad.log

# the register unit testbench on the RTL under REGS_RTL (rtl/ by default), and on a copy whose crossings copy every
# acknowledged request, which must fail both long-reset tests
.PHONY: test-regs test-regs-bad
REGS_RTL ?= .
REGS_WORK ?= build/regs

test-regs:
	@mkdir -p $(REGS_WORK)
	python3 -c 'import os, sys; sys.path.insert(0, "checks"); import common; \
		cells = [os.path.join(common.KIT, "sg13g2_stdcell", "verilog", name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]; \
		rtl = [os.path.join(sys.argv[1], "rtl", name + ".sv") for name in ("irc_clock_gate", "irc_sync", "irc_reset_sync", "irc_ahb_regs")]; \
		print("\n".join(cells + rtl + ["tb/unit/irc_ahb_regs_tb.sv"]))' $(REGS_RTL) > $(REGS_WORK)/files.f
	$(SIM) -f $(REGS_WORK)/files.f --top irc_ahb_regs_tb --seed 1 2>&1 | tee $(REGS_WORK)/sim.log
	@grep -q '^BENCH PASS' $(REGS_WORK)/sim.log || { echo "register testbench failed, see $(REGS_WORK)/sim.log"; exit 1; }

test-regs-bad:
	rm -rf build/regs_bad
	mkdir -p build/regs_bad/rtl
	sed -e 's/(cfg_capture & cfg_armed)/(cfg_capture)/' -e 's/(stat_capture & stat_armed)/(stat_capture)/' \
		rtl/irc_ahb_regs.sv > build/regs_bad/rtl/irc_ahb_regs.sv
	cp rtl/irc_clock_gate.sv rtl/irc_sync.sv rtl/irc_reset_sync.sv build/regs_bad/rtl/
	code=0; $(MAKE) test-regs REGS_RTL=build/regs_bad REGS_WORK=build/regs_bad/work || code=$$?; \
	if [ $$code -ne 0 ] && grep -q 'first copy after .* rst_n shows ENABLE 1' build/regs_bad/work/sim.log \
		&& grep -q 'DISCARDS read .* hresetn is .* clk cycles old' build/regs_bad/work/sim.log; then \
		echo "bad input failed as it must: crossings that copy every acknowledged request"; \
	else echo "bad input not caught (exit $$code)"; exit 1; fi

# every case file written again by its generator and compared with the committed one, then the same against a copy
# of tests/cases with one LLR of the eight-channel workload changed, which must fail
.PHONY: check-cases check-cases-bad
check-cases:
	@mkdir -p build
	checks/cases --work build/cases 2>&1 | tee build/cases.log

check-cases-bad:
	rm -rf build/cases_bad
	mkdir -p build/cases_bad
	cp -r tests/cases build/cases_bad/reference
	python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().split("\n"); \
		index = int(lines[2][-4:], 16) + 3; lines[index] = lines[index][:-1] + "%x" % (int(lines[index][-1], 16) ^ 1); \
		open(path, "w").write("\n".join(lines))' build/cases_bad/reference/c8/bench_workload.hex
	code=0; checks/cases --work build/cases_bad/work --against build/cases_bad/reference 2>&1 | tee build/cases_bad.log \
		|| code=$$?; \
	if [ $$code -eq 1 ] && grep -qF "c8/bench_workload.hex differs" build/cases_bad.log; then \
		echo "bad input failed as it must: one LLR of the eight-channel workload changed"; \
	else echo "bad input not caught (exit $$code)"; exit 1; fi
