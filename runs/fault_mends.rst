Six design faults
=================

Six faults were found after both RTL freezes. Each was mended in the RTL, the
model and the flow of both configurations, and each has a test that failed
on the RTL of commit 53b3912 and passes on the mended RTL. The "before"
column is that commit with the new test added, the "after" column the merge
of all six mends (commit 979800c and later).

LLR scaling
-----------

The covariance fields hold ``R >> x``, so the weights are ``2^x R^-1`` and
the final shift ``16 + e - q + G`` left the factor ``2^x`` in every LLR. A
collided symbol or a lane with a large exponent was overstated by up to
``2^7`` against the rest of its packet. The combiner and ``weight_tone`` in
the model now shift by ``16 + e - q + G + x`` over 7 bits, with the exponent
taken from the pass context beside ``LLR_SHIFT``, and a shift at or past the
45-bit product gives 0. The model with this change wrote the five locked
case files that carry it byte for byte (``make check-cases``, 55 of 55
equal after regenerating the eight-channel, lane and unit cases).

The lane case ``scaling`` trains one channel with ``d`` of +-8, +-128 and
+-180 (exponents 0, 2 and 3), sends the same BPSK symbol after each, and
checks each LLR against the first symbol's times the ratio of
``Re(h^H R^-1 y)`` times ``2^5``.

Training backlog in jabbah_irc_c8
---------------------------------

A data symbol that arrived while its channel's LTF2 pass was pending
advanced neither its number nor its pilot sequence, because the tone input
advanced both only while the trained bit was set, and a retiring LTF2 pass
set the trained bit even after a later LTF1 had cleared it. The pass queue
now holds a ``training`` bit from the LTF2's acceptance to its retirement,
cleared by an LTF1 at its pair 0 or by the LTF2's abandonment. The tone
input advances while ``trained`` or ``training`` is set, and a retiring LTF2
sets ``trained`` only while ``training`` still is. The model's ``skip``
numbers a symbol dropped behind the pass. The ``backpressure`` case now
sends the transmitter's real pilot sequence after the drop.

Threshold taken with the pass
-----------------------------

The pass context took ``FORGET`` and ``LLR_SHIFT`` at the pass start, but
the collision detector multiplied the baseline by the live ``THRESHOLD`` two
edges later. The pass queue now registers ``THRESHOLD`` with the other two,
and the detector holds it with the baseline. ``make test-threshold`` writes
``LLR_SHIFT`` 3 and ``THRESHOLD`` 0 one ``hclk`` cycle apart, landing 5 to 17
``clk`` cycles before a data pass, in 44 trials for each configuration.

Register crossings after a reset of one side
--------------------------------------------

A reset of one side cleared that side's acknowledge but not the far
request, so the hold stopped loading at the reset and the reset side then
copied the frozen hold as a new transfer. Each capturing side now has an
``armed`` flop (``cfg_armed`` by ``rst_n``, ``stat_armed`` by ``hresetn``):
a request still pending when the side's wait ends is acknowledged without a
copy, and copying starts with the next request. The handshake flops keep
their names and timing, so the locked sweeps reach the same states with the
same counts as before. The first copy after ``rst_n`` alone now lands 29 to
31 ``clk`` cycles after the release (19 before).

First address phase after hresetn
---------------------------------

The address-phase registers and the register file were held by the
synchronised ``hresetn``, two ``hclk`` edges longer than the bus, while
``hreadyout`` was 1, so the first two transfers after the release were
answered OKAY and lost. They are now reset by ``hresetn`` itself, which
AHB-Lite releases synchronously to ``hclk``, and the functional constraints
time ``hresetn`` as a bus input. The handshakes and the start-up waits keep
the synchronised reset. The sign-off configurations therefore list only
``rst_n`` as an asynchronous reset crossing in functional mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - ``make test-lane``, case ``scaling``
     - 96 of 96 LLRs outside the allowance
     - BENCH PASS, margins +0.19 and +0.27
   * - eight-channel run ``backpressure``
     - FAIL, channel 7 symbol 0 comes out a second time
     - PASS
   * - eight-channel run ``backlog_data``
     - FAIL, 10 errors (channel 7 numbered 0 after the drop)
     - PASS
   * - eight-channel run ``backlog_retrain``
     - FAIL, ``TRAINED 00ff``, expected ``007f``
     - PASS
   * - ``make test-threshold``
     - 7 of 44 passes with (0, 6), 8 decisions with a threshold the pass
       did not take
     - 0 and 0, both configurations
   * - reset run ``long_clk``, both configurations
     - SYMBOLS 1 and DISCARDS 52 short at 6 of 12 checks
     - PASS
   * - ``make test-regs``, long ``hresetn`` then ``DISCARDS`` every cycle
     - first renewal 49 to 103 ``clk`` cycles old
     - 9 to 10 cycles old, in the 12th ``hclk`` cycle
   * - ``make test-regs``, first address phases after ``hresetn``
     - ``ID`` reads 0 in the second, ``CTRL`` write lost
     - PASS
   * - locked reset run ``sweep_hclk``
     - 64 errors
     - PASS
   * - sign-off bench, jabbah_irc / jabbah_irc_c8
     - 10 of 15 / 14 of 16 items
     - 15 of 15 / 16 of 16

Bad inputs: ``make test-threshold-bad`` (the live threshold again),
``make test-regs-bad`` and the reset runs' ``stale_copy`` (the crossings
without the armed flops) each fail as they must. The reset runs' bad input
with one-stage reset synchronizers is now caught on ``sweep_hclk`` only by a
state that the sweep no longer reaches, because the read in the release
window that caught it before is gone. The long ``hresetn`` of section (b) of
the fault report has no reset run, since the locked reset testbench holds
``hresetn`` for 4 cycles, and is checked in the register unit testbench
alone.

The sign-off command's function checks on the merged RTL (``make
test-function``, 3 threads) passed for both configurations: bench, coverage
99.5% lines and 98.3% branches (jabbah_irc) and 99.5% and 98.6%
(jabbah_irc_c8), and mutants within their bars. The survivors are listed in
the README.
