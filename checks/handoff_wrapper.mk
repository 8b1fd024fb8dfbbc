# Hand-off wrapper timing

WRAPPER_VIEWS ?= $(BUILD)/final
WRAPPER_WORK ?= $(DESIGN_BUILD)/handoff_wrapper
WRAPPER_NETLIST = $(WRAPPER_WORK)/$(DESIGN)_wrapper.v
WRAPPER_MODELS := func_slow func_fast shift_slow shift_fast

# Drive the wrapper's ports with a 0.25 ns ramp, midway between the models' 0.174 and 0.329 ns slew points.
WRAPPER_SLEW ?= 0.25
WRAPPER_BOUND ?= 5

wrapper_time = WRAPPER_SIDE=$(1) WRAPPER_MODE=$${model%_*} WRAPPER_CORNER=$${model\#*_} WRAPPER_VIEWS=$(WRAPPER_VIEWS) \
	WRAPPER_NETLIST=$(WRAPPER_NETLIST) WRAPPER_LIBERTY=$(2) WRAPPER_SLEW=$(WRAPPER_SLEW) WRAPPER_OUT=$(3) \
	$(LAYOUT) scripts/handoff_wrapper.tcl

.PHONY: handoff-wrapper handoff-wrapper-direct handoff-wrapper-bad

# The functional models keep the first release's names in the views (func_slow is $(DESIGN)_slow.lib).

# each model and the block, side by side in the wrapper at both corners of both modes
define wrapper_compare
	@mkdir -p $(WRAPPER_WORK)
	python3 scripts/handoff_wrapper.py $(WRAPPER_VIEWS)/$(DESIGN).v --design $(DESIGN) --out $(WRAPPER_NETLIST) $(1)
	status=0; \
	for model in $(WRAPPER_MODELS); do \
		for side in block model; do \
			$(call wrapper_time,$$side,$(WRAPPER_VIEWS)/$(DESIGN)_$${model#func_}.lib,$(WRAPPER_WORK)/$${side}_$$model.tsv) \
				2>&1 | tee $(WRAPPER_WORK)/$${side}_$$model.log || exit 2; \
		done; \
		code=0; python3 scripts/handoff_wrapper_compare.py $$model $(WRAPPER_WORK)/block_$$model.tsv \
			$(WRAPPER_WORK)/model_$$model.tsv --bound $(WRAPPER_BOUND) --out $(WRAPPER_WORK)/compare_$$model.tsv \
			2>&1 | tee $(WRAPPER_WORK)/compare_$$model.log || code=$$?; \
		if [ $$code -ne 0 ]; then status=1; fi; \
	done; \
	exit $$status
endef

handoff-wrapper:
	$(call wrapper_compare)

# The same without the drivers, every input and clock pin of the block on the 0.25 ns ramp itself, which leaves only
# the model's interpolation between its slew points.
handoff-wrapper-direct: WRAPPER_WORK = $(DESIGN_BUILD)/handoff_wrapper/direct
handoff-wrapper-direct:
	$(call wrapper_compare,--no-drivers)

# The comparison must fail (exit 1) on the slow functional model with the late clock-to-output arc of llr_valid 10 ps
# later, and name that output.
handoff-wrapper-bad:
	@mkdir -p $(WRAPPER_WORK)/bad
	test -s $(WRAPPER_WORK)/block_func_slow.tsv || { echo "run make handoff-wrapper first"; exit 2; }
	checks/bad_input arc-shifted --liberty $(WRAPPER_VIEWS)/$(DESIGN)_slow.lib --pin llr_valid --timing-type rising_edge \
		--condition no --ps 10 --out $(WRAPPER_WORK)/bad/$(DESIGN)_slow.lib
	model=func_slow; $(call wrapper_time,model,$(WRAPPER_WORK)/bad/$(DESIGN)_slow.lib,$(WRAPPER_WORK)/bad/model_func_slow.tsv) \
		2>&1 | tee $(WRAPPER_WORK)/bad/model_func_slow.log
	code=0; python3 scripts/handoff_wrapper_compare.py func_slow $(WRAPPER_WORK)/block_func_slow.tsv \
		$(WRAPPER_WORK)/bad/model_func_slow.tsv --bound $(WRAPPER_BOUND) 2>&1 | tee $(WRAPPER_WORK)/bad/compare_func_slow.log \
		|| code=$$?; \
	if [ $$code -eq 1 ] && grep -qF "FAIL: llr_valid arrival_late: " $(WRAPPER_WORK)/bad/compare_func_slow.log \
			&& ! grep -qF "FAIL: llr_valid arrival_early: " $(WRAPPER_WORK)/bad/compare_func_slow.log; then \
		echo "bad input failed as it must: llr_valid late arc 10 ps later in the slow functional model"; \
	else echo "bad input not caught (exit $$code): llr_valid late arc 10 ps later"; exit 1; fi
