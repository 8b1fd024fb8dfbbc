First clock trees
=================

The clock tree stage was brought up on the placed layout of the RTL before
it was made smaller (22,510 scan flops, 475 clock gates, 7.41 mm2), and then
run on the first routed RTL (15,816 scan flops, 339 clock gates). Each run
took 1.5 to 3 minutes on 8 threads. Figures are from
``scripts/clock_tree_report.tcl`` at the slow corner with the 5% derates.

Gated branches
--------------

With the four taps and all the gated nets given to the tree builder in one
call, each net got a tree of its own and none was balanced against the time
behind its gate:

.. code-block:: text

   FAIL: clk insertion delay 3.645 ns, at most 3.0
   FAIL: clk skew 1.713 ns, at most 0.6

The clock gates also stood where the placer had left them, beside the flop
that drives their enable. ``u_lane0.u_cov_lo.u_gate_read`` was 1,400 um
from the 32 read flops that it clocks. Each gate is now moved to the middle of
its registers before the trunk is built, and the gated nets get their trees in
a call of their own before the taps. The taps' trees were then balanced
against the gates: ungated flops had a median latency of 2.256 ns and gated
ones 2.261 ns.

SRAM leaves
-----------

The read flops of every SRAM sit behind its ``u_gate_read``, so no flop at
the SRAM's data pins shares its clock net. Three ways were tried:

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - Result
   * - On the leaf that clocks ``u_gate_read``
     - 0.6 ns before the flops, clk skew 1.19 ns
   * - Left to the tree builder
     - leaves of their own, 1.86 to 2.33 ns, no flop on them
   * - Set aside, ``read_pending`` moved beside the pin, the pins hung on its
       leaf after the tree
     - on a leaf of flops at the flops' depth

The second way also failed the report's own rule that an SRAM clock pin
shares its net with registers. With the flops moved onto the SRAM's own leaf
after the tree instead, those leaves stayed 0.2 to 0.3 ns early, and the
routed skew read 0.609 ns. Moving ``read_pending`` before the tree let the
tree builder give it an ordinary leaf, and the routed skew fell to 0.289 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flops moved onto the SRAM leaves
     - SRAMs on read_pending's leaf
   * - clk insertion delay, tree stage (ns)
     - 2.503
     - 2.280
   * - clk skew, tree stage (ns)
     - 0.540
     - 0.314
   * - clk insertion delay, routed (ns)
     - 2.505
     - 2.230
   * - clk skew, routed (ns)
     - 0.609
     - 0.289
   * - hclk insertion delay and skew, routed (ns)
     - 1.304, 0.044
     - 1.297, 0.066
   * - Largest clock pin slew, typical corner (ps)
     - 86
     - 90

The trunk has four ``sg13g2_buf_16`` over 2,130 um, 710 um apart, and the
H-tree arms reach 558 um across and 210 um up and down from the centre.

The scan modes showed why the tree stage repairs hold in every mode. With
both clocks timed together there, the chain links from ``hclk`` to ``clk``
flops and the ``irc_sync`` first stages missed hold by 0.62 ns at the slow
corner before repair, and by none after it.

Bad input
---------

To show that the report fails, it was run on the placed DEF, where the clock
nets have no tree:

.. code-block:: text

   FAIL: clk insertion delay 34.339 ns, at most 3.0
   FAIL: clk skew 31.280 ns, at most 0.6
   FAIL: hclk insertion delay 5.314 ns, at most 3.0
   FAIL: hclk skew 5.212 ns, at most 0.6
   FAIL: clock nets with more than 8 loads: 301 {clk (1195)} {hclk (26)} ...
   FAIL: clock network pins over their slew limit: 7543
   clock_tree_report: 6 failed

An earlier version of the fanout rule passed this input, because it only
looked at nets marked as clocks. It now counts every net with a clock pin.

Not checked
-----------

The report reads the slew limits of Liberty and the SDC at each corner in the
functional mode only. The SDC sets no slew limit of its own on clock paths,
so the scan modes would give the same figures.
