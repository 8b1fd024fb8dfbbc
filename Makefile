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

.PHONY: all synth floorplan place cts route finish picture check-floorplan early clean-flow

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

# later stages
cts route finish:
	@echo "make $@: this stage has no script yet" >&2
	@exit 1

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

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(LOGS)
