Eight-channel RTL
=================

Change
------

The RTL takes the channel count as one parameter, ``CHANNELS``, and builds
``jabbah_irc`` (16) and ``jabbah_irc_c8`` (8) from the same files, as the
specification's section "Eight-channel configuration" plans. The per-channel
state, the training FIFO's depth, the ``{slot, channel}`` fields of the data
FIFO and the pass trackers, the spacing count and the SRAM addresses follow
it. The tone input keeps the 4-bit channel in its input register and tests
it against ``CHANNELS`` before it is narrowed, so a pair of channel 8 to 15
counts as a contract break and reaches no channel's state (design review
D2). The SRAM wrappers are ``irc_sram_dp`` and ``irc_sram_sp``, one file for
each depth, and each design file lists its own.

The top's name was first set through a macro. The sign-off command's mutant
runs find the top by its name in the RTL text and rename it, so that the
mutated copy takes its place. With the name behind a macro the unmutated
RTL stayed in place and none of the 50 mutants was caught::

   FAIL  mutants      0 of 2 items passed, 890 s
           fail all: 0 % (at least 85), 0 of 30 caught (1 others proved equivalent, 3 set aside)

The define ``IRC_C8`` now selects between the two names, which both stand
in full in ``rtl/jabbah_irc.sv``.

Sixteen channels
----------------

``make equiv-freeze`` on commit d2d1ff6 proved the netlist of this RTL equal
to the frozen RTL of commit 520cdcf and to this RTL, both EQUIVALENT
(exit 0). The two references hold the same 1,102 register words,
15,624 bits, alike in type, width and name. ``make equiv-freeze-bad`` failed
as it must (exit 1 at ``hrdata[9]``). The Tools page gives the settings.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/jabbah_irc.toml --only lock,design,bench``
     - PASS, 3 of 3 (lock, design, bench with 11 runs), latency 79 cycles
   * - ``--only coverage,mutants``
     - PASS, lines 99.5% (1,136 of 1,142), branches 98.3% (344 of 350),
       mutants 29 of 30 and 19 of 20 in control logic
   * - ``make test-reset``
     - PASS, 11 of 11
   * - ``make test-lane``, ``test-pointer-recovery``, ``test-assertions-bad``
     - PASS; each assertion fails on its bad copy

The two survivors are the training kind's bit 0 stuck at 0 where ``raw`` is
set (run "Proof of the training kind") and bit 9 of channel 6's spacing count inverted
in its increment. That ends channel 6's spacing about 320 cycles after its
start, and no run starts channel 6 again that early.

Eight channels
--------------

``make synth-c8`` on the same commit, beside the sixteen-channel synthesis
of ``make equiv-freeze`` (slow corner, before layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jabbah_irc``
     - ``jabbah_irc_c8``
   * - Standard cells
     - 138,918
     - 133,931
   * - Registers
     - 15,493
     - 14,149
   * - Clock gates
     - 335
     - 271
   * - Standard-cell area
     - 1,944,719 um2
     - 1,840,343 um2
   * - SRAM area
     - 2,641,231 um2
     - 1,505,406 um2

``llr_channel[3]`` comes from a flop that holds 0 and its hold gate, two
cells, because the output register keeps its four bits and its name at
both channel counts.

``signoff run signoff/jabbah_irc_c8.toml --only design,bench`` passed
``design`` and 11 of the 12 runs. ``contract`` fails in its round 11, where
channel 3 is to start one cycle short of the 416-cycle spacing and add 52 to
``ERRORS``. The case counts 415 stream cycles from channel 3's start in
round 10, but the check after round 10 pauses the stream for its bus script
while ``clk`` runs on. At the ports the two pair 0 cycles are 637 ``clk``
cycles apart (51.537 us and 57.224 us), within the contract, and the block
accepts the symbol::

   ERROR [61.524 us, cycle 6891] SYMBOLS 59, expected 58 at check 9
   ERROR [61.524 us, cycle 6891] ERRORS 232, expected 284 at check 9

The other errors of the run follow from that symbol. The case, not the RTL,
must change: the early start needs no check between it and the start it is
measured from.

``make test-reset-c8`` passed 10 of its 11 runs. ``sweep_clk`` checked every
reset and symbol, and failed only its own coverage of the sweep::

   ERROR [1043.192 us, cycle 116845] rst_n never started in state 0000011 of the status snapshot handshake

The handshake is the same at both channel counts, so where the 48 resets
land depends on the case's timing alone.

Not run
-------

Coverage and mutants of ``jabbah_irc_c8``, which need every bench run to
pass, and its reset runs' bad inputs.
