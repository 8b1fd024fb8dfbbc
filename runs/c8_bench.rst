Eight-channel testbench sign-off
================================

Early start in contract
-----------------------

Round 11 of the eight-channel ``contract`` run was meant to start channel 3
one cycle short of the 416-cycle spacing. The case counted 415 stream cycles
from the channel's start in round 10, but the check after round 10 holds the
stream while ``clk`` runs on, so the block saw the two starts 637 cycles
apart and rightly accepted the symbol. The early start now follows a plain
data round with no check between the two starts, which are 415 ``clk``
cycles apart at the ports. Channel 4 starts exactly 416 cycles after its own
last symbol in the same round and is accepted. The block refuses channel
3's symbol::

   [   65.224 us] contract: check 9: SYMBOLS 65 COLLISIONS 16 DROPS 2 ERRORS 284 DISCARDS 0 TRAINED 00df COLLISION 000c, 45 symbols out

The case generators now refuse a start that they count as too early while a
pause, check or sweep alignment lies between it and the channel's last
start. The old case stops with this error, and every committed case comes
out the same.

Reset sweep of sweep_clk
------------------------

The eight-channel steps of ``sweep_clk`` are shorter, so ``hclk``'s phase at
each swept ``rst_n`` moves differently from ``jabbah_irc``'s, and 24 offsets
never started a reset in state ``0000011`` of the status snapshot. Of seven
shifts of the 24 offsets (by 1, 2, 3, 4, 6, 8 and 12 cycles), only the
shift by 3 hit every state. Widened to 26, 28 or 29 offsets from 0, the
sweep hit every state, and from 30 offsets on the case no longer fits the
16-bit word addresses of its header. The sweep now takes 28 offsets::

   SWEEP rst_n against the configuration copy handshake, resets by state (8 states): 0000000:5 0000001:5 0000011:5 0000111:3 0001111:3 0010111:2 0110111:1 1000000:4
   SWEEP rst_n against the status snapshot handshake, resets by state (8 states): 0000000:1 0000001:3 0000011:1 0000111:6 0001111:6 0010111:7 0110111:1 1000000:3

Bad inputs
----------

``make test-bench-c8-bad`` runs the eight-channel testbench in the simulator
on three bad inputs, and each fails at its own check:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - First error
   * - Cases with one LLR bit flipped
     - ``workload``
     - ``channel 0 symbol 0 beat 0 lane 0: expected f75082 seen f75083``
   * - RTL without the tone channel's range test
     - ``contract``
     - ``DROPS 3, expected 2 at check 2``
   * - RTL that drives ``llr_channel`` bit 3 from channel bit 0
     - ``workload``
     - ``llr_channel is 9, and bit 3 must be 0 with 8 channels``

The same simulator runs ``workload`` and ``contract`` on the unchanged RTL
and cases to ``BENCH PASS``. ``make test-reset-c8-bad`` still catches all four
of its bad inputs, and ``make check-cases-bad`` fails as it must.

Coverage and mutants
--------------------

The first run of coverage and mutants on ``jabbah_irc_c8`` left three
survivors. Two of them, both in control logic, now fail a new run of the
eight-channel bench. Both runs are declared as an extra bench in the
configuration's sign-off file, because the design file holds twelve runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 100 (control)
     - Bit 7 of channel 6's spacing count inverted in its increment, which
       ends the spacing about 128 cycles early
     - ``spacing`` starts every channel early at 156 to 415 cycles after
       its last start. Caught at channel 6's symbol 1, whose LLRs differ
       from the model's after the whole early symbol at 364 cycles.
   * - 94 (control)
     - The pass peak taken from the last data tone alone instead of the
       largest field of the pass
     - ``peak`` collides every channel with an interferer that has a null
       at the pilots that the last data tones of both lanes take their
       residual from, then fades it. Caught at channel 0's symbol 3.
   * - 17 (all)
     - ``read_pending`` of the 512-word channel-estimate SRAM set on writes
       too
     - None at the ports. A write keeps ``A_REN`` low, and the kit's model
       then holds ``A_DOUT``, so the extra capture loads the value that
       ``rd_data`` already holds. It differs only before the first read
       after power-up, when ``rd_data`` is not used. The sign-off command's
       proof cuts the macro out and leaves ``A_DOUT`` free, so it could not
       prove this. ``make prove-sram-capture`` proves it with a macro whose
       read data is free (PASS in 1 s), and ``make prove-sram-capture-bad``
       gives a counterexample at step 4 with a macro whose output changes
       on writes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs passed
     - 11 of 12
     - 12 of 12, and 2 extra runs
   * - Lines covered
     - 99.5% (1,136 of 1,142)
     - 99.5% (1,136 of 1,142)
   * - Branches covered
     - 98.6% (345 of 350)
     - 98.6% (345 of 350)
   * - Mutants caught, all modules
     - 29 of 30 (1 equivalent, 2 set aside)
     - 29 of 30 (1 equivalent, 2 set aside)
   * - Mutants caught, control logic
     - 18 of 20
     - 20 of 20

The "before" coverage and mutant figures are those of commit 75a8e66, the
"after" figures those of commit daa07a0. At a release only the design
file's own bench counts, which gives 96.7% of all mutants and 90% of the
control draw, both above their bars.

Sixteen channels
----------------

The parameterized RTL's control draw at sixteen channels left bit 9 of
channel 6's spacing count inverted in its increment, which ends the spacing
about 320 cycles early. The new run ``spacing`` of ``jabbah_irc_tb``, an
extra bench of ``jabbah_irc``'s sign-off file, starts every channel early at
nine distances from 260 to 831 cycles and again at exactly 832. The locked
bench and cases are unchanged. On commit ccbf6f4::

   PASS  coverage     3 of 3 items passed, 36 s
   PASS  bench        15 of 15 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 236 s
   101,control,caught,jabbah_irc_tb.test=spacing,"rtl/irc_tone_in.sv:262: bit 9 of 'age_q + AGE_BITS'(1)' inverted ...

Lines are covered at 99.5% (1,136 of 1,142) and branches at 98.3% (344 of
350). 29 of 30 mutants of all modules are caught (1 equivalent, 3 set
aside), and 20 of 20 of control logic, against 19 of 20 before. The
remaining survivor is the training kind of the run "Proof of the training
kind".

Not checked
-----------

Gate-level simulation of ``jabbah_irc_c8``, which needs its layout. The
proof of survivor 17 models the mutant's capture in its harness beside the
RTL wrapper, and the sign-off command still counts the mutant as a survivor.
