Clock tree of release 1.2
=========================

Release 1.2 fixes a buffer at every signal port's pin before placement
(run record "Port buffers at the pins") and times the layout on the
calibrated RC (run record "Extraction calibration"). The first layout with
both had a ``clk`` tree two levels deeper than release 1.1's and an
``hclk`` tree later than the fix of run ``hclk_tree`` promised. These runs
find the two causes and mend them in the clock tree stage. All figures
are from ``make clock-tree-levels`` on the routed layout at the slow
corner, with the routed stage's own SPEF at that corner, unless a row
names another source.

clk: clock gates stretched by the port buffers
----------------------------------------------

With the tone inputs' buffers at the west edge, the placer pulls the
registers that they feed towards the edge, while the other registers
behind the same clock gate stay inside. The tone arrival gate
(``u_tone_in.u_arrival_gate``) then drives 116 registers spread over
360 x 1198 um. The tree builder gave that one gate a tree of six levels,
with a branch point 600 um east of the gate::

   9     sg13g2_buf_16   clkbuf_0__000689_                            182.9  1077.3   1.653   1.821  0.130    1
   10    sg13g2_buf_16   clkbuf_1_0_0__000689_                        783.4  1039.5   1.848   2.000  0.075    2
   11    sg13g2_buf_16   clkbuf_2_0_0__000689_                        522.2   642.6   2.032   2.182  0.093    1
   12    sg13g2_buf_16   clkbuf_3_0_0__000689_                         12.5   646.4   2.199   2.354  0.059    3
   13    sg13g2_buf_16   clkbuf_4_2__f__000689_                       154.6  1081.1   2.502   2.733  0.305    5
   14    sg13g2_buf_8    clkbuf_leaf_9__000689_                       187.2  1103.8   2.737   2.862  0.055    6

The gates' trees are built first and the taps' trees are then balanced
against them, so every other branch of ``clk`` was padded to match, and
the median moved 0.25 ns later than release 1.1's.

``flow/clock_gate_split.tcl`` now runs ahead of the clock trunk. A clock
gate whose registers spread over more than 800 um (half perimeter of their
bounding box) is copied, and its registers are shared out between the
copies by halving along the longer side until each part fits. Each copy
takes the gate's clock, enable and test enable, so the function is the
gate's own. On release 1.2's placement 65 gates were split into 212
copies: the 16 collision baseline gates and most of the delay line's, and
the tone arrival gate into four.

hclk: the pin's wire
--------------------

Run ``hclk_tree`` builds ``hclk`` in its own call from ``buf_8`` and
``buf_16``. On the new placement the snapshot gate hangs directly below
the root, as intended, but the root sat at (1054, 1731), 800 um from the
``hclk`` pin at (1434, 2154). The wire from the pin reached the root
0.078 ns late with a slow edge, and the root, a ``buf_8``, needed 0.19 ns
to drive three branches. The same long net was also the 0.105 pF that the
parent's driver sees on the ``hclk`` pin, which made the models of the 57
``hclk`` ports 8 to 14 ps late behind a real driver (run record "Hand-off
wrapper timing").

``flow/hclk_tree.tcl`` now moves the root to the pin, 20 um inside the
core edge, and makes it a ``buf_16``. The pin then sees a short net, and
the ``buf_16`` drives the long wire.

Results
-------

.. list-table:: Median clock insertion on the routed layout, slow corner, ns
   :header-rows: 1

   * - Run
     - Change
     - clk median
     - clk latest
     - clk sinks by depth
     - hclk median
   * - ``signoff_1_1b``
     - release 1.1, sign-off's SPEF
     - 2.376
     - 2.541
     - 12 to 17, most at 13
     - 1.131 (``make check-insertion`` method)
   * - ``ports_rc_route``
     - port buffers, calibrated RC, hclk in its own call
     - 2.623
     - 2.864
     - 14 to 18, most at 16
     - not measured at this corner
   * - ``gate_split_route``
     - the clock gate split
     - 2.266
     - 2.703
     - 12 to 16, most at 13
     - 1.008
   * - ``hclk_root_route``
     - the hclk root at the pin
     - 2.255
     - 2.716
     - 12 to 16, most at 13
     - 0.922
   * - ``targeted_split_route``
     - split of port registers' gates only, 0.1 ns margin (not kept)
     - 2.500
     - 2.808
     - 13 to 18, most at 15
     - 1.116

In run ``hclk_root_route`` the ``make handoff-wrapper`` comparison of the
hand-off models with the block passed on every port, within 2.01 ps at
the ``hclk`` ports, where release 1.1's views missed the 5 ps bound by up
to 9 ps. The medians of ``make check-insertion`` on the final layout of
that run, against release 1.0's hand-off SPEFs, were within 0.04 ns at
both corners for both clocks.

Cost in power, and a narrower split
-----------------------------------

Every copy is one more sink of the ungated tree, which runs in idle too.
The power check of run ``hclk_root_route`` read idle at 8.01 mW at the slow
corner (clock 6.28 mW) against release 1.1's 6.35 mW, and full load at
98.50 mW against 94.69 mW. The layout's cell area was 1.1% above release
1.1's, most of it from the global-route repair, which added 2,839 buffers
and resized 6,014 cells to meet its 0.25 ns margin on the calibrated
estimate (run record "Extraction calibration").

Run ``targeted_split_route`` tried the two changes that follow from that,
together: a split of only those wide gates that clock a register that a
port's buffer reaches through buffers (8 gates, 33 copies), and a setup
margin of 0.1 ns before routing. The global-route repair then added no
setup buffer and the routed cell area fell to 2,444,209 um2 (release 1.1:
2,429,590 um2). But the tone arrival gate was not split, because its
registers take the tone from the input registers one stage after the
buffers, and its tree again set the ``clk`` median at 2.500 ns. The new
placement also left the ``hclk`` tree a level deeper (median 1.116 ns).
Both fail the drop-in's insertion check, so that change was not kept, and
its power was not measured. Release 1.2's first build keeps the split of
every gate over 800 um and the 0.25 ns margin.

The power check showed the rise to be the clock's alone, not the repair's.
Release 1.2's second build splits only the gates whose own tree, built
alone, is long (25 gates, 76 copies), trims the leaf buffers to their load
and gives the ``hclk`` snapshot gate a root of its own (run record "Clock
power recovery").

What is left
------------

The latest ``clk`` sinks, about 0.45 ns after the median, hang on a few
leaves near the west edge whose branch buffer drives a 400 um wire to
them (``clkbuf_leaf_26_clock_tap_southwest_out``, input at 2.478 ns and
output slew 0.313 ns). The skew of every sink at the slow corner is
0.554 ns on the final layout (clock tree report), under the 0.6 ns limit
but above release 1.1's 0.270 ns. The pairing comes from the tree builder
and was not mended. These figures are of release 1.2's first build; the
second build's tree is in run record "Release 1.2, second build".
