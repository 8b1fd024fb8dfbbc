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
trial G's breakdown), which the leaf trim does not touch. Its cause within
that tree was not found, and it stays listed as a miss.
