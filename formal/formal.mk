# Proofs of the pass queue's training kind

FORMAL_WORK := build/formal
FORMAL_BAD := $(FORMAL_WORK)/bad_rtl
CYCLE := --job pass_queue_cycle

.PHONY: prove-pass-queue prove-pass-queue-bad prove-pass-queue-full induct-pass-queue cover-pass-queue
.PHONY: prove-pass-queue-cycle prove-pass-queue-cycle-bad prove-pass-queue-cycle-full prove-pass-queue-cycle-lean
.PHONY: prove-pass-queue-cycle-lean-bad prove-pass-queue-cycle-helpers induct-pass-queue-cycle cover-pass-queue-cycle
.PHONY: formal-bad-rtl

# the queue's assertion, with the spacing counters of the acceptance logic cut free
prove-pass-queue:
	formal/prove prove $(FORMAL_WORK)/prove

# the same proof on a copy of the queue whose kind entries are never written, which must give a counterexample
prove-pass-queue-bad: formal-bad-rtl
	formal/prove --fail prove $(FORMAL_WORK)/prove_bad $(FORMAL_BAD)

# the same proof with the spacing counters kept
prove-pass-queue-full:
	formal/prove prove_full $(FORMAL_WORK)/prove_full

# k-induction with the strengthening invariants of the harness
induct-pass-queue:
	formal/prove induct $(FORMAL_WORK)/induct

# a retiring LTF1 pass within 62 cycles, which shows that the harness lets the queue work
cover-pass-queue:
	formal/prove cover $(FORMAL_WORK)/cover

# the cycle model: clock gates as enables, one solver step per clk cycle, reset in the first step only
prove-pass-queue-cycle:
	formal/prove $(CYCLE) prove $(FORMAL_WORK)/cycle_prove

prove-pass-queue-cycle-bad: formal-bad-rtl
	formal/prove --fail $(CYCLE) prove $(FORMAL_WORK)/cycle_prove_bad $(FORMAL_BAD)

prove-pass-queue-cycle-full:
	formal/prove $(CYCLE) prove_full $(FORMAL_WORK)/cycle_prove_full

# the channel state bits and the scheme read by the acceptance logic cut free as well
prove-pass-queue-cycle-lean:
	formal/prove $(CYCLE) prove_lean $(FORMAL_WORK)/cycle_prove_lean

prove-pass-queue-cycle-lean-bad: formal-bad-rtl
	formal/prove --fail $(CYCLE) prove_lean $(FORMAL_WORK)/cycle_prove_lean_bad $(FORMAL_BAD)

# PDR on the assertion and on every helper of the induction, each as an output of its own
prove-pass-queue-cycle-helpers:
	formal/prove $(CYCLE) prove_helpers $(FORMAL_WORK)/cycle_prove_helpers

induct-pass-queue-cycle:
	formal/prove $(CYCLE) induct $(FORMAL_WORK)/cycle_induct

cover-pass-queue-cycle:
	formal/prove $(CYCLE) cover $(FORMAL_WORK)/cycle_cover

# copy the RTL with the queue's kind entries never written
formal-bad-rtl:
	rm -rf $(FORMAL_BAD) && mkdir -p $(FORMAL_BAD) && cp rtl/*.sv $(FORMAL_BAD)/
	python3 -c 'import sys; path = sys.argv[1]; text = open(path).read(); \
		old = "entry_write[c] <= accept_valid && (start_channel == CHANNEL_BITS'"'"'(c));"; \
		assert text.count(old) == 1, "entry write not found once in " + path; \
		open(path, "w").write(text.replace(old, "entry_write[c] <= 1'"'"'b0;"))' $(FORMAL_BAD)/irc_pass_queue.sv

# Captures of the 512-word single-port SRAM wrapper on writes as well as reads, with a macro whose read data is free:
# after the first read they load the value that the wrapper already holds. The bad input is a macro whose output
# changes on writes, which must give a counterexample.
.PHONY: prove-sram-capture prove-sram-capture-bad

prove-sram-capture:
	formal/prove --job sram_capture prove $(FORMAL_WORK)/sram_capture

prove-sram-capture-bad:
	formal/prove --fail --job sram_capture bad $(FORMAL_WORK)/sram_capture_bad
