Scan lockup latches
===================

Cause
-----

The stitch cut the scan flops into eight strips by location alone and tied
each ``SCD`` to the previous flop's ``Q``. In jabbah_irc 242 of the 15,487
scan flops are clocked by ``hclk``, so chains 1 to 4 ran 206 links straight
between the two clocks, 103 each way, and no latch was made. The shift
constraints time ``clk`` and ``hclk`` as two clocks of one edge, and the
shift check drove both pins from one net, so both passed. With either
clock 3 ns late (``set_clock_latency -source``) the worst of those links
misses hold by 2.52 ns at placement.

Fix
---

``flow/scan_stitch.tcl`` traces each scan flop's clock net back to its
port. Every ``hclk`` flop goes to the one chain whose strip lies nearest
their median x, in one run at the top of its climb, and that chain takes as
many fewer ``clk`` flops, so the eight chains keep 1,935 to 1,936 flops
(1,767 to 1,768 in jabbah_irc_c8). Each of its two crossings passes through
an ``sg13g2_dllrq_1`` clocked by the launching flop's clock net, open while
that clock is low, with ``RESET_B`` tied high. Every chain still starts and
ends on a ``clk`` flop, so the scan ports keep their ``clk`` timing and the
hand-off models' port groups hold. The placer drew the first latch 300 um
toward the ``hclk`` end of its link, so ``flow/place.tcl`` moves each latch
and its tie back onto the launching flop before legalization, 4 to 8 um
from it. After the clock tree the link into each latch keeps 0.52 ns of
hold or more.

The shift constraints need no change. The timer takes each latch as open
from the falling edge, so the link into it borrows nothing (19.2 ns of
setup) and the link out of it has half a period each way.

``checks/scan_shift`` now shifts one pattern with ``hclk`` 3 ns after
``clk`` and one with ``clk`` 3 ns after ``hclk``, beyond the largest hold
slack of a direct link (1.65 ns at placement), and fails when the longest
chain has more than 1% more flops than the shortest. ``make -f Makefile -f
checks/checks.mk check-scan-shift-bad`` now also runs
``check-scan-lockup-bad``, which replaces each latch by a buffer.

The floorplan check (``make check-floorplan``) walked each chain from flop
to flop through buffers and inverters only, so it would have taken the
first latch for a broken chain. It now walks through a latch from ``D`` to
``Q`` as well, traces each flop's clock to its port, and fails on a link
between ``clk`` and ``hclk`` flops that passes no latch.

Results
-------

``make place THREADS=4`` at the commit before the fix and after it, for
jabbah_irc, and after it for jabbah_irc_c8 (``DESIGN=jabbah_irc_c8``).
Slacks are the shift mode's at the slow corner with ideal clocks on wires
estimated from placement. After the clock tree (propagated clocks), the
latch links have 19.00 ns of hold and 17.42 ns of setup or more.

.. list-table::
   :header-rows: 1

   * - Figure
     - jabbah_irc before
     - jabbah_irc after
     - jabbah_irc_c8 after
   * - Chain lengths
     - 1,935 to 1,936
     - 1,935 to 1,936
     - 1,767 to 1,768
   * - Links between ``clk`` and ``hclk``
     - 206, in chains 1 to 4, none latched
     - 2, in chain 1, both latched
     - 2, in chain 0, both latched
   * - Hold slack of those links
     - 0.48 to 1.65 ns
     - 20.58 and 20.64 ns
     - 20.55 and 20.63 ns
   * - Worst hold of those links, either clock late
     - -2.52 ns (3 ns late)
     - 5.58 ns (15 ns late)
     - 5.55 ns (15 ns late)
   * - Scan shift, each pin 3 ns late in turn
     - FAIL, chains 1 to 4 both ways
     - PASS
     - PASS
   * - Scan shift, latches replaced by buffers
     - not applicable
     - FAIL, chain 1 both ways
     - FAIL, chain 0 both ways
   * - Floorplan check, latched links
     - FAIL, 206 without a latch
     - pass, 2 with, 0 without
     - pass, 2 with, 0 without

The scan shift on the layout of before, without skew (``--skew 0``),
passes every chain, so the failure is the skew's. On the restitched
layout::

   scan: chain 1 crosses from clk to hclk through scan_lockup_1_0, after u_tone_in.u_symbols.count\[20\]$_DFF_PP0_
   scan: chain 1 crosses from hclk to clk through scan_lockup_1_1, after u_regs.snap_trained\[3\]$_DFF_PP0_
   scan_shift: chains of 1935 to 1936 flops, balanced within 1%
   scan_shift: 2 latches in the netlist
   PASS scan_shift: 8 chains of 1935 to 1936 flops, each clock pin 3.0 ns late in turn

With the latches bypassed::

   FAIL chain 1: 1936 flops, 114 of 256 bits out at scan_out[1], first miss at bit 0, hclk 3.0 ns after clk
   FAIL chain 1: 1936 flops, 116 of 256 bits out at scan_out[1], first miss at bit 0, clk 3.0 ns after hclk

The balance rule was seen to fail on a copy of the chain report with
chains 1 and 2 given as 1,900 and 1,972 flops (``chains of 1900 to 1972
flops, not balanced within 1%``). That input also fails the shift, so it
is not kept as a bad input.

``tools/equiv.sh`` proves the placed netlists of both configurations,
latches and ties included, equal to their RTL with ``scan_en`` held at 0.

The clock tree stage passes its report as before (``clk`` 2.351 ns and
skew 0.270 ns, ``hclk`` 1.064 ns and 0.162 ns), with every mode met, and
so does global route (``make groute THREADS=4``)::

   slow: setup worst 0.116 tns 0.000, hold worst 0.299 tns 0.000
   fast: setup worst 2.933 tns 0.000, hold worst 0.100 tns 0.000
   shift_slow: setup worst 17.370 tns 0.000, hold worst 0.299 tns 0.000
   shift_fast: setup worst 18.774 tns 0.000, hold worst 0.100 tns 0.000

On the global-route database with propagated clocks, the two latch links
keep 18.998 ns of hold and 17.423 ns of setup, and with either clock 15 ns
late still 3.998 ns of hold and 2.423 ns of setup.

Open
----

Sign-off's ``structure`` check refuses a latch that its configuration does
not list, so both configurations need an ``[[allow]]`` entry for
``scan_lockup_*`` with ``what = "latch"`` before the new layouts are signed
off. ``structure``, ``crossings``, ``equiv`` and ``rtl`` were not run,
because they judge a final layout, and neither configuration was routed
here. jabbah_irc_c8 was taken only through placement. The hand-off models
were not rebuilt.
