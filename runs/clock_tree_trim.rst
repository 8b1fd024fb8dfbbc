Clock tree trim
===============

Run power_trace found ``sg13g2_buf_16`` at 2,935 of the 3,256 clock buffers
of release 1.0, each driving eight sinks or fewer, with 21.14 mW of internal
power and 11.09 mW of switching at the slow corner. These runs find out why
the tree builder takes the largest buffer and how to keep it out. Each was
judged at the clock tree stage on release 1.0's placed database, with the
tree stage's own reports and, for the last, the power check on the tree
stage's netlist with wires estimated from placement.

What the tree builder does
--------------------------

The trees behind the 327 clock gates are built first, one call for the
gates of each depth, and then one call builds the trees below the trunk's
taps and balances them against the gated branches. A probe that counted
the cells after each call showed that the gated calls follow their options
(2,732 ``buf_4`` and 685 ``buf_8`` with a 150 ps slew aim, a ``buf_4`` at
each sink cluster and ``buf_8`` above it), but the last call sizes every
buffer below the taps up again, to 3,498 ``buf_16``. It does so whatever its
own ``-buf_list`` holds. Only a cell marked dont_use stays out.

.. list-table:: Trials at the clock tree stage (slow corner)
   :header-rows: 1

   * - Trial
     - ``buf_16`` in the tree
     - Insertion, latest
     - Skew
     - Setup
   * - Release 1.0
     - 2,935 (final layout)
     - 2.312 ns
     - 0.227 ns
     - +0.017 ns
   * - A: gated calls limited to ``buf_2`` and ``buf_4``
     - 4,470
     - 2.517 ns
     - 0.246 ns
     - -0.068 ns
   * - B: gated calls aim at a 150 ps slew
     - 2,903
     - 2.370 ns
     - 0.356 ns
     - +0.053 ns
   * - C: B with ``buf_4`` at the sinks and ``buf_8`` above
     - 3,510
     - 2.510 ns
     - 0.317 ns
     - +0.097 ns
   * - D: C with the 150 ps aim on the last call too
     - 3,498
     - 2.460 ns
     - 0.245 ns
     - +0.119 ns
   * - E: ``buf_16`` dont_use in every call below the trunk
     - 0 (3,491 ``buf_8``)
     - 2.598 ns
     - 0.429 ns
     - +0.163 ns

Two probes were not carried into the flow. Resizing every leaf buffer down
to ``buf_4`` after the last call spread the derated arrivals from 0.45 to
0.88 ns, because the branches were no longer balanced. Marking ``buf_8``
dont_use as well left only ``buf_4`` and smaller, and the latest arrival rose
to 2.94 ns against the specification's 3.0 ns.

Trial E through routing
-----------------------

Trial E was taken through the whole flow with the buffered delay line
(layout int1). Full load fell to 93.68 mW at the slow corner, but the routed
tree failed the specification's skew: 0.655 ns against 0.6, with the median
insertion 0.21 ns later than release 1.0's and idle up from 6.43 to
7.18 mW. With slower gated branches the taps' trees needed more buffers to
stay balanced, and those run in every cycle.

The change: trial G
-------------------

Trial G leaves the tree builder alone and sizes the leaves down once the
tree is built (``flow/clock_leaves.tcl``, sourced from ``flow/cts.tcl``
after the SRAM clock pins are hung on their leaves). Every leaf buffer of
``clk`` that drives only flop clock pins goes from ``sg13g2_buf_16`` to
``sg13g2_buf_8``, 2,181 of them in release 1.1. Every leaf slows by about
the same delay, so the balance holds. Leaves with an SRAM clock pin and the
``hclk`` tree keep their cells.

.. list-table:: Routed trials with the buffered delay line, spares and decap
   :header-rows: 1

   * - Layout
     - Full load, slow
     - Idle, slow
     - clk skew
     - clk median, slow
   * - Release 1.0
     - 107.08 mW
     - 6.43 mW
     - 0.266 ns
     - 2.201 ns
   * - Trial E (int1, without spares and decap)
     - 93.68 mW
     - 7.18 mW
     - 0.655 ns
     - 2.449 ns
   * - Trial G (int3)
     - 94.65 mW
     - 7.01 mW
     - 0.436 ns
     - 2.274 ns
   * - Trial G with the repair margins (int6, release 1.1)
     - 95.12 mW
     - 7.08 mW
     - 0.254 ns
     - 2.227 ns

The skew and medians here are the project's clock tree report on the
routed layout at the slow corner, every sink counted. The margins of the
last row are described in run record "Release 1.1". Idle rises in every
trial, in the shared tree above the gates (4.56 mW against 3.94 mW in
trial G's breakdown), which the leaf trim does not touch.

Branch buffers above the gates
------------------------------

The ``clk`` tree above the clock gates was walked on both final layouts,
from the port to each gate's clock pin and each ungated sink, and each of
its buffers was timed with the idle trace of the power check (slow corner):

.. list-table:: clk tree above the gates, final layouts, idle, slow corner
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 candidate (``signoff_1_1``)
   * - Gate, ungated flop and SRAM clock pins
     - 321, 687, 18
     - 329, 695, 18
   * - Buffers (``buf_16``, ``buf_8``, ``buf_4``, ``buf_2``)
     - 374 (67, 96, 135, 76)
     - 400 (84, 134, 113, 69)
   * - Wire and pin capacitance
     - 7.94 and 6.02 pF
     - 9.50 and 6.57 pF
   * - Power, internal and switching
     - 3.871 mW
     - 4.526 mW

Both trees are 15 levels deep with the same trunk and H-tree arms (levels
1 to 6). The extra buffers sit at levels 7 to 10, most of them in the
northwest quarter (+0.458 mW, 142 to 185 buffers). The placement of
release 1.1 moved about 160 sinks across the die's centre lines, 44 of
them from lane 0's scheduler and 21 from the pass queue into the northwest
quarter, which grew from 581 to 653 sinks while the two east quarters fell
from 184 to 125. The arms, set from the mean sink distance, grew from 760
to 822 um across, and the northwest tap feeds sinks 600 to 800 um away
through long ``buf_16`` and ``buf_8`` branches. The delay line's 16 new
sinks (8 entry gates and 8 pointer flops) account for about 0.07 mW. The
leaf trim and the repair settings change nothing above the gates: the tree
stage's database already holds the same buffers there. Which part of the
placement shift comes from the new RTL and which from the spare cells was
not separated.

``flow/clock_branches.tcl``, sourced after ``flow/clock_leaves.tcl``, sizes
the buffers above the gates down, deepest first and smallest cell first,
with placement estimates. A smaller cell is kept only while every gate and
ungated sink stays within 0.03 ns of its arrival before, the spread of the
sinks behind the gates stays under 0.29 ns or under its figure before
where that is more, and no pin of that tree gets a slower slew than the
tree's worst before. The trunk and the ``hclk`` tree keep their cells. On
release 1.1's placement it resized 179 of the 400 buffers (95 ``buf_4`` to
``buf_2``, 52 ``buf_8`` to ``buf_2``, 22 ``buf_16`` to ``buf_8`` and 10
``buf_16`` to ``buf_2``), and the spread stayed at 0.296 ns. A bound of
0.02 ns or a trim of only the buffers that drive gates alone saved less
(3.99 and 4.21 mW above the gates, against 3.80 mW, on the tree stage's
database).

Run ``idle_trim`` took the placed database of commit ee92ddb through the
clock tree stage with the branch trim, routing, the ECO and the final
views, then the power check and the clock tree report:

.. list-table:: Routed layouts, slow corner unless marked
   :header-rows: 1

   * - Layout
     - Full load
     - Idle
     - Four QPSK
     - clk skew
     - clk median
   * - Release 1.0 (``signoff_final``)
     - 107.08 mW
     - 6.43 mW (typical 8.04)
     - 33.03 mW
     - 0.266 ns
     - 2.201 ns
   * - Release 1.1 candidate (``signoff_1_1``)
     - 95.12 mW
     - 7.08 mW (typical 8.88)
     - 30.17 mW
     - 0.254 ns
     - 2.227 ns
   * - Branch trim (``idle_trim``)
     - 94.69 mW (typical 116.93)
     - 6.35 mW (typical 7.95)
     - 29.51 mW (typical 36.57)
     - 0.270 ns
     - 2.222 ns

Idle falls below release 1.0's at both corners. The power breakdown of
run ``idle_trim`` (``make -f Makefile -f checks/checks.mk power-breakdown``)
puts the shared tree above the gates at 3.90 mW in idle at the slow corner,
against 3.94 mW in release 1.0 and 4.62 mW in the candidate. The ``hclk`` median moved
by 8 ps (1.161 to 1.169 ns in the clock tree report). Setup at the routed
stage is +0.154 ns at the slow corner and hold +0.099 ns at the fast one,
by the layout tool's extraction. The whole sign-off run of the change is
run ``signoff_1_1b`` (run record "Release 1.1").
