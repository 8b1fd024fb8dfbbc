# Checks of jabbah_irc and jabbah_irc_c8

include tools/checks.mk
export CHECK_RTL_SIM CHECK_GATE_SIM CHECK_GATE_BUILD CHECK_LAYOUT

# the layout of the configuration that DESIGN names, and a work folder of its own
CHECK_RESULTS ?= $(BUILD)
CHECK_WORK ?= $(DESIGN_BUILD)/checks
CHECK_KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CHECK_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Check the final layout once it exists, and the placed one until then, unless CHECK_STAGE names another.
CHECK_STAGE ?= $(if $(wildcard $(CHECK_RESULTS)/final/$(DESIGN).def),final,place)
CHECK_GDS ?= $(CHECK_RESULTS)/final/$(DESIGN).gds
CHECK_NETLIST := $(CHECK_RESULTS)/$(CHECK_STAGE)/$(DESIGN).v
CHECK_BAD := $(CHECK_WORK)/bad

# A bad-input run passes only when its check reports a failure (exit 1), not when the check cannot run.
expect_failure = status=0; $(1) 2>&1 | tee $(2) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "bad input failed as it must: $(2)"; else echo "bad input not caught (exit $$status): $(2)"; exit 1; fi

.PHONY: check-ports check-ports-bad
.PHONY: checks checks-bad check-x-after-reset check-gating-share check-scan-shift check-power check-topmetal2 power-breakdown \
	power-activity check-x-after-reset-bad check-gating-share-bad check-scan-shift-bad check-scan-lockup-bad check-power-bad check-topmetal2-bad \
	check-power-1-1 check-power-1-1-bad

# all checks of the configuration (OWN_CHECKS) on its current layout; make -k checks runs every one of them
checks: $(foreach key,$(OWN_CHECKS),check-$(subst _,-,$(key)))

check-x-after-reset:
	@mkdir -p $(CHECK_WORK)
	checks/x_after_reset --work $(CHECK_WORK)/x_after_reset 2>&1 | tee $(CHECK_WORK)/x_after_reset.log

check-gating-share:
	@mkdir -p $(CHECK_WORK)
	checks/gating_share --results $(CHECK_RESULTS) --stage $(CHECK_STAGE) --liberty $(CHECK_LIBERTY) 2>&1 \
		| tee $(CHECK_WORK)/gating_share.log

check-scan-shift:
	@mkdir -p $(CHECK_WORK)
	checks/scan_shift --results $(CHECK_RESULTS) --stage $(CHECK_STAGE) --chain-report $(CHECK_RESULTS)/logs/place.log \
		--work $(CHECK_WORK)/scan_shift 2>&1 | tee $(CHECK_WORK)/scan_shift.log

# Power windows in ns of simulated time, the same in every run of a configuration. A trace is kept only when its run
# passes the testbench on the netlist. The window of jabbah_irc_c8 is two whole rounds of 416 cycles (7428 ns) in the
# data rounds of each run, so that every channel's slot counts equally in it.
POWER_WINDOW_jabbah_irc := 16000 23000
POWER_WINDOW_jabbah_irc_c8 := 16000 23428
POWER_WINDOW ?= $(POWER_WINDOW_$(DESIGN))

# Runs held to a share of full load, as RUN:PERCENT, and runs reported beside them without a limit. jabbah_irc_c8's
# low-load case is two channels of QPSK, and four are reported beside it.
POWER_LOADS_jabbah_irc := idle:15 qpsk4:40
POWER_LOADS_jabbah_irc_c8 := idle:15 qpsk2:40 qpsk4
POWER_LOADS := $(POWER_LOADS_$(DESIGN))
POWER_RUNS := workload $(foreach load,$(POWER_LOADS),$(firstword $(subst :, ,$(load))))
POWER_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
POWER_WORK := $(CHECK_WORK)/power/$(CHECK_STAGE)
POWER_TRACES := $(POWER_RUNS:%=$(POWER_WORK)/%.vcd)

$(POWER_WORK)/obj/Vpower_trace: $(CHECK_NETLIST) $(POWER_BENCH) checks/power_trace.sv checks/clock_gate_cells.v
	checks/power_activity build --netlist $(CHECK_NETLIST) --work $(POWER_WORK)

$(POWER_WORK)/%.vcd: $(POWER_WORK)/obj/Vpower_trace
	checks/power_activity run $* --window $(POWER_WINDOW) --work $(POWER_WORK)

power-activity: $(POWER_TRACES)

check-power: $(POWER_TRACES)
	@mkdir -p $(CHECK_WORK)
	checks/power --results $(CHECK_RESULTS) --stage $(CHECK_STAGE) --window $(POWER_WINDOW) --activity $(POWER_WORK) \
		--load $(POWER_LOADS) --work $(POWER_WORK)/report 2>&1 | tee $(CHECK_WORK)/power.log

# the figures of check-power against release 1.1's, none of which may rise
check-power-1-1:
	checks/power_against --log $(CHECK_WORK)/power.log --reference checks/power_1_1.tsv 2>&1 | tee $(CHECK_WORK)/power_1_1.log

# power of every unit and class, from the layout and traces that check-power read
BREAKDOWN_LABEL ?= $(CHECK_STAGE) layout
power-breakdown: check-power
	scripts/power_breakdown.py --layout $(POWER_WORK)/report/layout --activity $(POWER_WORK) --runs $(POWER_RUNS) \
		--window $(POWER_WINDOW) --liberty $(CHECK_LIBERTY) --work $(POWER_WORK)/breakdown --label "$(BREAKDOWN_LABEL)" 2>&1 \
		| tee $(CHECK_WORK)/power_breakdown.log

check-topmetal2:
	@mkdir -p $(CHECK_WORK)
	$(CHECK_KLAYOUT_PYTHON) checks/topmetal2 $(CHECK_GDS) 2>&1 | tee $(CHECK_WORK)/topmetal2.log

# the kit's density rules on the filled GDS, TopMetal2's left to the chip
check-density:
	@mkdir -p $(CHECK_WORK)
	$(CHECK_KLAYOUT_PYTHON) checks/density $(CHECK_GDS) --work $(CHECK_WORK)/density 2>&1 | tee $(CHECK_WORK)/density.log

# Each signal port's first or last cell within 50 um of its pin, and every input at most 0.02 pF in each model.
# The final layout is read, since the cells are fixed from placement on.
PORT_DEF ?= $(CHECK_RESULTS)/final/$(DESIGN).def
PORT_MODELS = func_slow=$(CHECK_RESULTS)/final/$(DESIGN)_slow.lib func_fast=$(CHECK_RESULTS)/final/$(DESIGN)_fast.lib \
	shift_slow=$(CHECK_RESULTS)/final/$(DESIGN)_shift_slow.lib shift_fast=$(CHECK_RESULTS)/final/$(DESIGN)_shift_fast.lib
PORT_CELLS = python3 scripts/port_cells.py $(addprefix --lef ,$(GDS_LEFS))

check-ports:
	@mkdir -p $(CHECK_WORK)
	$(PORT_CELLS) --def $(PORT_DEF) $(addprefix --model ,$(PORT_MODELS)) --out $(CHECK_WORK)/port_cells.tsv 2>&1 \
		| tee $(CHECK_WORK)/port_cells.log

# each check of the configuration once on a bad input
checks-bad: $(foreach key,$(OWN_CHECKS),check-$(subst _,-,$(key))-bad)

check-x-after-reset-bad:
	checks/bad_input reset-removed --out $(CHECK_BAD)/rtl_reset
	$(call expect_failure,checks/x_after_reset --rtl-root $(CHECK_BAD)/rtl_reset --work $(CHECK_BAD)/x_after_reset,\
		$(CHECK_BAD)/x_after_reset.log)

check-gating-share-bad:
	checks/bad_input gates-bypassed --netlist $(CHECK_NETLIST) --liberty $(CHECK_LIBERTY) --out $(CHECK_BAD)/gates_bypassed.v
	$(call expect_failure,checks/gating_share --results $(CHECK_RESULTS) --stage $(CHECK_STAGE) \
		--netlist $(CHECK_BAD)/gates_bypassed.v --liberty $(CHECK_LIBERTY),$(CHECK_BAD)/gating_share.log)

check-scan-shift-bad:
	checks/bad_input chain-cut --netlist $(CHECK_NETLIST) --liberty $(CHECK_LIBERTY) --out $(CHECK_BAD)/chain_cut.v
	$(call expect_failure,checks/scan_shift --results $(CHECK_RESULTS) --stage $(CHECK_STAGE) \
		--chain-report $(CHECK_RESULTS)/logs/place.log --netlist $(CHECK_BAD)/chain_cut.v \
		--work $(CHECK_BAD)/scan_shift,$(CHECK_BAD)/scan_shift.log)

# the chains with their lockup latches replaced by buffers, so that a scan link runs straight from clk to hclk
check-scan-shift-bad: check-scan-lockup-bad
check-scan-lockup-bad:
	checks/bad_input lockups-bypassed --netlist $(CHECK_NETLIST) --liberty $(CHECK_LIBERTY) --out $(CHECK_BAD)/lockups_bypassed.v
	$(call expect_failure,checks/scan_shift --results $(CHECK_RESULTS) --stage $(CHECK_STAGE) \
		--chain-report $(CHECK_RESULTS)/logs/place.log --netlist $(CHECK_BAD)/lockups_bypassed.v \
		--work $(CHECK_BAD)/scan_lockup,$(CHECK_BAD)/scan_lockup.log)

# the traces of check-power, with full load and idle swapped
check-power-bad: $(POWER_TRACES)
	checks/bad_input activity-swapped --activity $(POWER_WORK) --out $(CHECK_BAD)/activity
	$(call expect_failure,checks/power --results $(CHECK_RESULTS) --stage $(CHECK_STAGE) --window $(POWER_WINDOW) \
		--activity $(CHECK_BAD)/activity --load $(POWER_LOADS) --work $(CHECK_BAD)/power,$(CHECK_BAD)/power.log)

# the same figures against release 1.1's cut by a tenth
check-power-1-1-bad:
	@mkdir -p $(CHECK_BAD)
	$(call expect_failure,checks/power_against --log $(CHECK_WORK)/power.log --reference checks/power_1_1.tsv --scale 0.9,\
		$(CHECK_BAD)/power_1_1.log)

check-topmetal2-bad:
	$(CHECK_KLAYOUT_PYTHON) checks/bad_input topmetal2-lines --gds $(CHECK_GDS) --out $(CHECK_BAD)/topmetal2_lines.gds
	$(call expect_failure,$(CHECK_KLAYOUT_PYTHON) checks/topmetal2 $(CHECK_BAD)/topmetal2_lines.gds,$(CHECK_BAD)/topmetal2.log)

# the merge without fill
check-density-bad:
	$(call expect_failure,$(CHECK_KLAYOUT_PYTHON) checks/density $(CHECK_GDS:.gds=_unfilled.gds) --work $(CHECK_BAD)/density,\
		$(CHECK_BAD)/density.log)

# one port buffer 200 um east of its place, then one input at 0.05 pF in the slow functional model
check-ports-bad:
	checks/bad_input port-cell-moved --def $(PORT_DEF) --out $(CHECK_BAD)/port_moved.def
	$(call expect_failure,$(PORT_CELLS) --def $(CHECK_BAD)/port_moved.def $(addprefix --model ,$(PORT_MODELS)),\
		$(CHECK_BAD)/port_moved.log)
	grep -q "^FAIL: tone_data\[40\]: tone_data_40_port is" $(CHECK_BAD)/port_moved.log
	checks/bad_input capacitance-raised --liberty $(CHECK_RESULTS)/final/$(DESIGN)_slow.lib --out $(CHECK_BAD)/port_raised.lib
	$(call expect_failure,$(PORT_CELLS) --def $(PORT_DEF) \
		$(addprefix --model ,func_slow=$(CHECK_BAD)/port_raised.lib $(filter-out func_slow=%,$(PORT_MODELS))),\
		$(CHECK_BAD)/port_raised.log)
	grep -q "^FAIL: tone_valid has 0.0500 pF in the func_slow model" $(CHECK_BAD)/port_raised.log

# The worst setup path from each budgeted input at the slow corner, through its port buffer to the logic behind it.
# A report rather than a check: it fails only when it cannot time the inputs.
.PHONY: input-paths
input-paths:
	@mkdir -p $(CHECK_WORK)
	INPUT_RESULTS=$(CHECK_RESULTS) INPUT_OUT=$(CHECK_WORK)/input_paths.tsv $(CHECK_LAYOUT) scripts/input_paths.tcl 2>&1 \
		| tee $(CHECK_WORK)/input_paths.log
