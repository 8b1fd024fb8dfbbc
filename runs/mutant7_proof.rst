Proof of the training kind
==========================

Cause
-----

One mutant survives the mutant check: bit 0 of the retiring training kind
stuck at 0 where ``raw`` is set in ``irc_pass_queue``. It changes the design
only when a training pass retires with kind 3, which the queue's assertion
rules out and which no bench run has shown. The sequential equivalence check
of the whole block (``tools/mutant_proof.sh``) ended undecided, so the
assertion was tried on the smallest unit that holds it: ``irc_tone_in``,
which writes the accept and enqueue events, and ``irc_pass_queue``, which
keeps the kind entries and the pending bits. The harness and its
assumptions are described in the section "Proof of the training kind" of
``tb/README.rst``.

Set-up
------

RTL 520cdcf (frozen), harness of commit de55f33, SymbiYosys 0.68 with Yosys
0.69 and its SystemVerilog front end, ABC's PDR and Yices for the solver
runs. Every run used one thread, beside other jobs on the machine (load
about 14 of 15 cores), so ABC's own time is well below the wall time.

.. list-table::
   :header-rows: 1

   * - Model
     - Inputs
     - Registers and latches
     - AND gates
   * - Spacing counters cut free (``prove``)
     - 717
     - 933
     - 7,375
   * - Spacing counters kept (``prove_full``)
     - 749
     - 1,301
     - 9,615

The counts are those of the AIGER model after the clock gates and
asynchronous resets are turned into logic, which doubles every register.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 42

   * - Run
     - Engine
     - Result
     - How far it went
   * - ``make cover-pass-queue``
     - BMC, Yices
     - PASS in 71 s
     - An LTF1 pass retires at step 113 (cycle 56), so the assumptions
       leave the queue working
   * - ``make prove-pass-queue-bad``
     - PDR
     - FAIL as it must, 34 s
     - Counterexample at step 113: an LTF1 pass retires with the kind of an
       entry that was never written
   * - ``prove``, counters cut
     - PDR
     - Undecided, time-out at 2,400 s
     - Frame 208, no counterexample and no inductive invariant. The first
       pass of the anytime search ended in frame 201.
   * - ``prove_full``, counters kept
     - PDR
     - Undecided, time-out at 2,400 s
     - Frame 205, no counterexample
   * - ``induct``, 31 helper assertions
     - k-induction over one cycle (3 steps), Yices
     - Undecided, stopped at 1,500 s
     - Base case passes. The solver did not return on the induction step.
   * - ``make prove-pass-queue`` with ``PROVE_TIMEOUT=1680``
     - PDR
     - TIMEOUT, the target fails
     - Frame 192, no counterexample
   * - ``make induct-pass-queue`` with ``PROVE_TIMEOUT=1680``
     - k-induction, Yices
     - TIMEOUT, the target fails
     - As above
   * - The same induction with Z3 as the solver
     - k-induction, Z3
     - Stopped at 1,680 s
     - The solver did not return on the induction step

The two ``make`` runs and the Z3 run ran side by side. The Z3 run used a
copy of the job with only its engine line changed, which is not committed.

The last lines of the first two PDR runs::

   prove:      208 : ... 299 252 272 334 339 364 383 370 423 473 547 576 82 ~1486  167  202  886.24 sec  T/O = 0  PRV = 0
   prove_full: 205 : ... 490 427 454 463 369 301 328 325 402 270 262 238 14 ~1980  373  120  1048.71 sec  T/O = 0  PRV = 0

and of the bad input::

   summary:   failed assertion pass_queue_formal._witness_.check_76 at pass_queue_formal.sv:365.13-365.76 step 113
   prove: prove failed as it must

Strengthening the induction
---------------------------

Plain k-induction fails at once, because the kind entry of a queued channel
is not tied to anything. Each induction counterexample below was an
unreachable state, and the helper beside it removed it. After the last
one the induction step ran without an answer.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Induction counterexample
     - Helper added
   * - A training pass retires from an empty tracker ring while the lane
       counts claim four passes waiting
     - Each lane's waiting count equals the queue's busy flag without its
       seen flag, and the ring pointers differ by the passes outstanding
   * - A lane count of 7 plus a starting pass wraps to 0 in three bits
     - Sums compared in four bits, and at most two training passes and four
       data passes in flight
   * - A data FIFO write pointer that is not its read pointer plus its fill
     - Both FIFOs' pointers against their fill
   * - An open symbol at pair 0 that both continues and restarts, so an
       accepted symbol disappears without an abandon
     - ``open_next`` lies between 1 and 51 while a symbol is open
   * - A channel accepted again while its LTF1 waits in the training FIFO
     - No accept on a pending channel, and at most one holder of each
       pending channel

What stays open
---------------

The assertion is neither proved nor refuted, so mutant 7 stays a survivor
and the argument in ``tb/README.rst`` stands. The lane contract is argued
from ``irc_pass_sched`` and not proved. The queue's own concurrent
assertion on the training kind is restated in the harness, because the
proof front end does not read it, and the FIFO's overflow assertion appears
only as a helper of the undecided induction. No unit testbench was added: within the pass queue's input
contract no input sequence reaches a training pass of kind 3, and outside
it a test would show nothing about the block.

Cycle model
-----------

The multiclock model spends two solver steps on every ``clk`` cycle and
keeps a copy of every register for edge detection. Both are needed only
because the units clock registers through latch-based gates and reset them
asynchronously. The cycle model (``formal/pass_queue_cycle.sby``) turns the
gates into clock enables and spends one step on a cycle. It reads the same
harness with a clock module of its own (``formal/formal_cycle.v``) and one
more assumption on reset.

The two units run on one clock. Each of their 83 clock gates
(``irc_clock_gate`` around ``sg13g2_slgcp_1``) takes ``clk`` itself at
``CLK``, and no gate output drives another gate. Twenty-five of them clock
only registers whose outputs the harness leaves open (the event counters,
the symbol numbers and pilot states, the scheme and symbol of each residual
slot), and these are removed with their registers as unused logic. The
model of the cell opens its latch while ``CLK`` is low and ANDs the latch
with ``CLK``. ``GCLK`` therefore rises only at a rising edge of ``clk``,
exactly when the enable seen just before the edge was 1, and it cannot
pulse while ``clk`` is high, because the latch is closed then. A register
behind a gate is thus a register on ``clk`` that loads only when the enable
is 1, in the zero-delay RTL and in the multiclock model alike. The proof
script rewrites the 58 remaining gated registers into that form with
``formalff -declockgate``. It first asserts that the flattened model holds
exactly 58 latches, all open while their enable is low, and afterwards
that none is left. ``scan_en`` is 0, so ``SCE`` plays no part.

With every register on ``clk``, the job runs without ``multiclock on``.
Each solver step is one cycle, and one set of inputs serves both the
registers and the checks. In the multiclock model the registers sample the
inputs of the low step while the checks see those of the high step, but the
lane assumptions constrain both in the same state, so the checked pairs of
state and input are the same in both models. ``async2sync`` turns the
asynchronous resets into logic of the same step.

The cycle model asserts reset in step 0 only (``RESET_ONCE``), while the
multiclock model leaves ``rst_n`` free after step 0. This loses no
behaviour. A later reset returns every register with a reset to its reset
value. The registers without one are enabled either by a register with a
reset, which is 0 during reset, or by ``tone_valid`` or ``mod_valid``, so
after a later reset they hold values that they can also hold after the
first reset, where they start free. The assertion is off while ``rst_n`` is
low.

Three checks show that the model still works. The cover reaches a retiring
LTF1 pass at step 57, the same ``clk`` cycle as step 113 of the multiclock
model. The bad input fails at step 57. Without the rewrite, the flow
refuses the model (``derived signal \u_queue.g_entry[2].entry_clk driven by
... ($and) ... is used as clock``). Note that the first build of the cycle
job ran ``opt_clean`` before it connected ``retire`` and ``retire_kind``.
That left the assertion and the cover on an undefined input, and the cover
was reached at step 1, so the probes are now connected straight after
``flatten``.

.. list-table::
   :header-rows: 1

   * - Model
     - Inputs
     - Registers
     - AND gates
   * - Multiclock, counters cut (``prove``)
     - 717
     - 933
     - 7,375
   * - Cycle, counters cut (``prove``)
     - 676
     - 437
     - 6,414
   * - Multiclock, counters kept (``prove_full``)
     - 749
     - 1,301
     - 9,615
   * - Cycle, counters kept (``prove_full``)
     - 692
     - 597
     - 8,526
   * - Cycle, counters, channel state bits and scheme cut (``prove_lean``)
     - 602
     - 347
     - 4,961
   * - Cycle, counters cut, with the helpers as outputs (``prove_helpers``)
     - 676
     - 437
     - 17,497

``prove_lean`` also cuts ``trained``, ``ltf1_valid`` and the scheme that
the acceptance logic reads free. These only choose which symbol of a
channel without a pending symbol is accepted, so cutting them only adds
behaviour, and its bad input fails at step 57 as well.
``prove_helpers`` runs PDR with the assertion and the 97 helper
assertions of the induction as separate outputs, each proved on its own.

Cycle model results
-------------------

RTL 520cdcf (frozen), harness of commit 5cbca36, same tools as above.
``make induct-pass-queue-cycle`` ran on commit 3e10716, which states the
one-holder helpers with a running OR in place of sums of 31 and 11 bits.
Each run used one thread, with at most four proof runs at a time.

.. list-table::
   :header-rows: 1
   :widths: 28 14 22 36

   * - Run
     - Engine
     - Result
     - How far it went
   * - ``make cover-pass-queue-cycle``
     - BMC, Yices
     - PASS in 27 s
     - LTF1 pass retires at step 57
   * - ``make prove-pass-queue-cycle-bad``
     - PDR
     - FAIL as it must, 8 s
     - Counterexample at step 57
   * - ``make prove-pass-queue-cycle-lean-bad``
     - PDR
     - FAIL as it must, 7 s
     - Counterexample at step 57
   * - ``make prove-pass-queue-cycle``
     - PDR
     - TIMEOUT at 9,000 s, the target fails
     - Frame 153, no counterexample. 16 anytime passes, the last at
       frame 55 with 43,250 clauses in its top frame.
   * - ``make prove-pass-queue-cycle-full``
     - PDR
     - Undecided, stopped at 948 s
     - Frame 99, no counterexample
   * - ``make prove-pass-queue-cycle-lean``
     - PDR
     - Undecided, stopped at 1,280 s
     - Frame 136 in the first pass, no counterexample
   * - ``make prove-pass-queue-cycle-helpers``
     - PDR, 98 outputs
     - TIMEOUT at 8,000 s, the target fails
     - Frame 239. 36 helpers proved, the assertion not.
   * - ``induct``, sums of holders
     - k-induction over two cycles, Yices
     - Undecided, stopped at 1,346 s
     - Base case passes. The solver did not return on the induction step.
   * - ``make induct-pass-queue-cycle``
     - k-induction over two cycles, Yices
     - TIMEOUT at 7,200 s, the target fails
     - As above

The full and lean runs and the first induction were stopped before their
limits to free threads for the runs with helpers. A PDR frame is one cycle
in the cycle model and half a cycle in the multiclock model. The cycle
model reached frame 104 after 75 s, where the multiclock model had needed
2,400 s for 104 cycles (frame 208). It reached frame 142 after 1,400 s and
frame 153 at the end.
Within the assumptions, no counterexample of up to 152 cycles exists.

The helpers that PDR proved are the lane counts against the busy flags,
the bound on training passes in flight, the lane sums, the ring and FIFO
pointers against their fill, the bounds of the open symbol, the accept
against the open symbol, no accept on a pending channel, the 16 entry
writes, and the kind of the open symbol and of an enqueued training pass.
The bounds on data passes, the FIFO bounds, the one-holder helpers and the
kinds in the training FIFO, the starting pass and the tracker ring stayed
open, and the assertion rests on these.

The last lines of the logs::

   prove:         153 : ... 3437 3888 3685 4230 4838 4824 1292 ~1009  0  262  4393.50 sec  T/O = 1  PRV = 0
                   55 : ... 1 1 1 1 5 22 43250 ~1005  0  0  1714.00 sec  T/O = 0  PRV = 0
   prove_helpers: 239 : ... 59 36 25 8 9 17 633 ~925  1  316  4825.26 sec  T/O = 59  PRV = 36
   prove_full:     99 : ... 856 882 1098 980 878 440 429 ~595  738  148  290.02 sec  T/O = 0  PRV = 0
   induct:        engine_0.induction: ##   1:00:00  waiting for solver (1 hour)
   bad:           summary:   failed assertion pass_queue_formal._witness_.check_78 at pass_queue_formal.sv:388.13-388.76 step 57
   cover:         summary:   reached cover statement pass_queue_formal._witness_.check_87 at pass_queue_formal.sv:395.13-395.51 step 57

The cycle model halves the registers and lets PDR cover more cycles in
less time, but the assertion is still neither proved nor refuted, and
mutant 7 stays a survivor. The abstraction itself rests on the
argument above and on the three checks, and was not checked against the
multiclock model by an equivalence run. ``formalff -declockgate`` is
trusted to rewrite only the pattern it reports.
