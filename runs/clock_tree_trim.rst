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

The change
----------

Trial E is the flow now: ``clock_tree_dont_use`` in ``flow/settings.tcl``
holds ``sg13g2_buf_16`` out of the tree builder's calls below the trunk, and
``flow/cts.tcl`` releases it again for timing repair. The trunk itself is
built before, from its own buffers, and keeps them.

.. list-table:: Power check on the clock tree stage, placement estimates (mW)
   :header-rows: 1

   * - Run
     - Release 1.0, slow
     - Trial E, slow
     - Release 1.0, typical
     - Trial E, typical
   * - Full load
     - 102.18
     - 92.05
     - 125.94
     - 113.11
   * - Idle
     - 5.40
     - 5.51
     - 6.70
     - 6.85
   * - Four QPSK
     - 30.97
     - 28.31
     - 38.25
     - 34.90

Full load falls by 9.9% at the slow corner and 10.2% at the typical corner.
The breakdown of both (``make power-breakdown`` with ``CHECK_STAGE=cts``)
puts the small rise in idle in the shared tree above the gates, 2.90 mW in
release 1.0 and 3.13 mW in trial E: with slower gated branches the taps'
trees need more buffers to stay balanced, and those run in every cycle. The
skew of 0.43 ns and the later insertion are the price. Both are inside the
specification's 0.6 and 3.0 ns, and the routed figures of release 1.1 are in
its run record.
