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
