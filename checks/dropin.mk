# Release 1.0 and the drop-in checks

RELEASE_1_0 := 1f93000bee0662c96f29bc0f79e2db69a535b35e
RELEASE_1_0_DIR := build/release_1_0
RELEASE_1_0_FINAL := $(RELEASE_1_0_DIR)/build/flow/final/jabbah_irc

# The release builds with its own Makefile in its own folder. Plain make, without MAKEFLAGS, keeps the variables
# and options of this run out of it, and make -n only prints the line.
RELEASE_1_0_MAKE := cd $(RELEASE_1_0_DIR)/source && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make

.PHONY: release-1-0 release-1-0-views

# final DEF, SPEF at each corner and the timing models of release 1.0
release-1-0: $(RELEASE_1_0_DIR)/source/Makefile
	$(RELEASE_1_0_MAKE) build/flow/final/jabbah_irc.odb build/flow/final/jabbah_irc_slow.spef \
		build/flow/final/jabbah_irc_fast.spef build/flow/final/jabbah_irc_slow.lib build/flow/final/jabbah_irc_fast.lib
	@test -s $(RELEASE_1_0_FINAL).def

# every hand-off view of release 1.0, in $(RELEASE_1_0_DIR)/build/handoff
release-1-0-views: release-1-0
	$(RELEASE_1_0_MAKE) handoff-views

# Unpack the committed files of the release once, with its build folder beside them, so that a new unpacking
# keeps what was built.
$(RELEASE_1_0_DIR)/source/Makefile:
	@git cat-file -e $(RELEASE_1_0)^{commit} 2>/dev/null || { echo "release 1.0 ($(RELEASE_1_0)) is not in this" \
		"checkout: fetch it, or clone without --depth" >&2; exit 1; }
	rm -rf $(RELEASE_1_0_DIR)/source $(RELEASE_1_0_DIR)/unpacking
	mkdir -p $(RELEASE_1_0_DIR)/unpacking $(RELEASE_1_0_DIR)/build
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)/unpacking
	ln -s ../build $(RELEASE_1_0_DIR)/unpacking/build
	mv $(RELEASE_1_0_DIR)/unpacking $(RELEASE_1_0_DIR)/source

# Write the signal pins of release 1.0 into flow/jabbah_irc/pins_1_0.tcl, which the floorplan of jabbah_irc places
# them from. Run it only to take the pins of another release, and commit the table.
.PHONY: pin-table
pin-table: release-1-0
	PIN_DEF=$(RELEASE_1_0_FINAL).def PIN_TABLE=flow/jabbah_irc/pins_1_0.tcl $(VIEW) scripts/pin_table.tcl

# drop-in checks of the final layout against release 1.0
DROPIN := build/dropin
DROPIN_THREADS := 4
INSERTION_BOUND_NS := 0.1
INSERTION_CORNERS := slow fast

# A bad-input run passes only when its check reports a failure (exit 1), not when the check cannot run.
must_fail = status=0; $(1) 2>&1 | tee $(2) || status=$$?; \
	if [ $$status -eq 1 ] $(3); then echo "bad input failed as it must: $(2)"; \
	else echo "bad input not caught (exit $$status): $(2)"; exit 1; fi

.PHONY: frozen frozen-bad check-dropin-floorplan check-dropin-floorplan-bad check-insertion check-insertion-bad insertion-same-rc \
	dropin-checks

# pins, pin order and outline by the sign-off command's frozen check, from release 1.0's final DEF
frozen: release-1-0 $(FINAL).odb
	$(SIGNOFF) signoff/$(DESIGN).toml --only frozen -j $(DROPIN_THREADS) --out build/signoff/frozen

# the frozen check from a start with tone_valid 10 um up the west edge
frozen-bad: release-1-0 $(FINAL).odb
	checks/bad_input pin-moved --def $(RELEASE_1_0_FINAL).def --out $(DROPIN)/bad/pin_moved.def
	$(call must_fail,$(SIGNOFF) signoff/$(DESIGN).toml --only frozen -D release_1_0_def=$(DROPIN)/bad/pin_moved.def \
		-j $(DROPIN_THREADS) --out build/signoff/frozen_bad,$(DROPIN)/bad/frozen.log,&& grep -q '^FAIL *frozen' $(DROPIN)/bad/frozen.log)

# rows, SRAMs, supply pins and power grid as in release 1.0
check-dropin-floorplan: release-1-0 $(FINAL).odb
	@mkdir -p $(DROPIN)
	checks/dropin_floorplan $(RELEASE_1_0_FINAL).def $(FINAL).def 2>&1 | tee $(DROPIN)/floorplan.log

# the final DEF with u_lane0.u_cov_hi one site west
check-dropin-floorplan-bad: release-1-0 $(FINAL).odb
	checks/bad_input sram-moved --def $(FINAL).def --out $(DROPIN)/bad/sram_moved.def
	$(call must_fail,checks/dropin_floorplan $(RELEASE_1_0_FINAL).def $(DROPIN)/bad/sram_moved.def,$(DROPIN)/bad/floorplan.log)

# median clock insertion of each clock at each corner, within $(INSERTION_BOUND_NS) ns of release 1.0's as its
# hand-off SPEFs give them, which the chip was balanced against, or of the medians that the integration notes state
# where the final layout differs by more than the bound. A miss passes only while signoff/pending lists insertion.
INSERTION_STATED := doc/clock_insertion.tsv

check-insertion: release-1-0 $(FINAL)_slow.spef $(FINAL)_fast.spef scripts/clock_insertion.tcl scripts/insertion_compare.tcl $(INSERTION_STATED)
	@mkdir -p $(DROPIN)
	rm -f $(DROPIN)/insertion_*.tsv
	for corner in $(INSERTION_CORNERS); do \
		CHECK_DEF=$(RELEASE_1_0_FINAL).def CHECK_SPEF=$(RELEASE_1_0_FINAL)_$$corner.spef CHECK_CORNER=$$corner \
			CHECK_OUT=$(DROPIN)/insertion_1_0_$$corner.tsv $(LAYOUT) scripts/clock_insertion.tcl \
			2>&1 | tee $(DROPIN)/insertion_1_0_$$corner.log || exit 1; \
		CHECK_DEF=$(FINAL).def CHECK_SPEF=$(FINAL)_$$corner.spef CHECK_CORNER=$$corner \
			CHECK_OUT=$(DROPIN)/insertion_final_$$corner.tsv $(LAYOUT) scripts/clock_insertion.tcl \
			2>&1 | tee $(DROPIN)/insertion_final_$$corner.log || exit 1; \
	done
	cat $(INSERTION_CORNERS:%=$(DROPIN)/insertion_1_0_%.tsv) > $(DROPIN)/insertion_1_0.tsv
	cat $(INSERTION_CORNERS:%=$(DROPIN)/insertion_final_%.tsv) > $(DROPIN)/insertion_final.tsv
	status=0; tclsh scripts/insertion_compare.tcl $(DROPIN)/insertion_1_0.tsv $(DROPIN)/insertion_final.tsv \
		$(INSERTION_BOUND_NS) $(INSERTION_STATED) 2>&1 | tee $(DROPIN)/insertion.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^$(PENDING)insertion " signoff/pending; then \
		echo "open, listed in signoff/pending: $(PENDING)insertion"; \
	else exit $$status; fi

# The same medians with release 1.0's layout extracted again on the flow's calibrated RC, as the final layout is: the
# physical change, which its hand-off SPEFs, with a tenth of sign-off's cut resistance, understate. A figure, not
# a check, so the bound is wide.
RELEASE_1_0_RC := $(DROPIN)/release_1_0_rc/$(DESIGN)

$(RELEASE_1_0_RC).spef: $(call stamps,$(RELEASE_1_0_FINAL).odb flow/rc.tcl scripts/extract_layout.tcl,LAYOUT)
	@mkdir -p $(dir $@)
	RC_LAYOUT=$(RELEASE_1_0_FINAL).odb RC_SPEF=$@ $(LAYOUT) scripts/extract_layout.tcl 2>&1 | tee $(dir $@)extract.log
	@test -s $(RELEASE_1_0_RC)_slow.spef && test -s $(RELEASE_1_0_RC)_fast.spef

insertion-same-rc: check-insertion $(RELEASE_1_0_RC).spef
	for corner in $(INSERTION_CORNERS); do \
		CHECK_DEF=$(RELEASE_1_0_FINAL).def CHECK_SPEF=$(RELEASE_1_0_RC)_$$corner.spef CHECK_CORNER=$$corner \
			CHECK_OUT=$(DROPIN)/insertion_1_0_rc_$$corner.tsv $(LAYOUT) scripts/clock_insertion.tcl \
			> $(DROPIN)/insertion_1_0_rc_$$corner.log 2>&1 || exit 1; \
	done
	cat $(INSERTION_CORNERS:%=$(DROPIN)/insertion_1_0_rc_%.tsv) > $(DROPIN)/insertion_1_0_rc.tsv
	tclsh scripts/insertion_compare.tcl $(DROPIN)/insertion_1_0_rc.tsv $(DROPIN)/insertion_final.tsv 1.0 \
		2>&1 | tee $(DROPIN)/insertion_same_rc.log

# the tables of check-insertion, with the median of clk at the slow corner 0.15 ns later
check-insertion-bad: check-insertion
	checks/bad_input insertion-shifted --table $(DROPIN)/insertion_final.tsv --out $(DROPIN)/bad/insertion_late.tsv
	$(call must_fail,tclsh scripts/insertion_compare.tcl $(DROPIN)/insertion_1_0.tsv $(DROPIN)/bad/insertion_late.tsv \
		$(INSERTION_BOUND_NS) $(INSERTION_STATED),$(DROPIN)/bad/insertion.log)

# every drop-in check, each also on its bad input; the whole sign-off run holds the frozen check itself
dropin-checks: check-dropin-floorplan check-dropin-floorplan-bad check-insertion check-insertion-bad insertion-same-rc frozen-bad
