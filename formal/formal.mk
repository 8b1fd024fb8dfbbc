# Proofs of the pass queue's training kind

FORMAL_WORK := build/formal
FORMAL_BAD := $(FORMAL_WORK)/bad_rtl

.PHONY: prove-pass-queue prove-pass-queue-bad prove-pass-queue-full induct-pass-queue cover-pass-queue

# the queue's assertion, with the spacing counters of the acceptance logic cut free
prove-pass-queue:
	formal/prove prove $(FORMAL_WORK)/prove

# the same proof on a copy of the queue whose kind entries are never written, which must give a counterexample
prove-pass-queue-bad:
	rm -rf $(FORMAL_BAD) && mkdir -p $(FORMAL_BAD) && cp rtl/*.sv $(FORMAL_BAD)/
	python3 -c 'import sys; path = sys.argv[1]; text = open(path).read(); \
		old = "entry_write[c] <= accept_valid && (start_channel == 4'"'"'(c));"; \
		assert text.count(old) == 1, "entry write not found once in " + path; \
		open(path, "w").write(text.replace(old, "entry_write[c] <= 1'"'"'b0;"))' $(FORMAL_BAD)/irc_pass_queue.sv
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
