Metal fill of release 1.2
=========================

Release 1.1's fill filled every free area of Metal1 to TopMetal1 with a
0.5 um keep-out. Drawn into release 1.1's routed layout and extracted
grounded, as sign-off's extraction sees it, it took the worst setup slack
at the slow corner from +0.047 to -0.405 ns and moved the clk insertion
delay by 0.19 ns. The ECO stage then had to add 841 hold buffers and
resize 152 cells. Run ``metal_fill_1_2`` replaces it with a fill that
draws only what the kit's density rules need and keeps away from the
clock trees and the worst paths. Every figure below is measured on release
1.1's routed layout (``build/flow/route`` of release 1.1, copied), the
stage before the ECO.

Cause
-----

The old fill's worst path ran from ``u_queue.start_data`` to
``u_queue.pass_beta[13]`` through ``sg13g2_inv_1`` cells that drive
0.1 pF nets, where every added femtofarad shows in the slew. The loads of
the four clock trunk buffers grew by 14% to 32% at the slow corner
(``clock_trunk_3`` from 0.208 to 0.274 pF). The trunk runs on Metal4 and
Metal5, where the old fill covered 16% and 35% of the die, 0.5 um from
every wire.

Three findings shaped the new fill:

- Keeping fill off the layers directly above and below a clock wire was not
  enough. A trial with 2 um on the own layer and 1 um on the layers next to
  it still added about 2% to the clock nets and moved the latest clk
  arrival by 0.027 ns. Under the Metal5 wire of ``clock_trunk_3_out``, with
  Metal4 kept clear, about 600 um2 each of Metal3 and Metal2 fill lay
  within 0.5 um of its outline, and the net gained 4%.
- The worst paths must be read from sign-off's extraction. On the routed
  stage's own extraction the ``u_queue`` path had +0.456 ns against a worst
  of +0.154 ns, 2 ps outside a 0.3 ns window, and it was the path that a
  trial fill then broke (-0.155 ns).
- Metal2 is only 22.9% drawn, and with 2 um kept around every clock wire it
  reached 34.4%, under the rule. It therefore keeps 1 um around the listed
  nets and draws the rest from their zone, last.

The first trials also left supply metal without any keep-out, because
``Region.with_bbox_min`` with no upper bound selected nothing. The kit's
density deck showed it on one trial, with Metal5 at 34.46% where the
script counted 37.0%, and on the next 117,614 um2 of TopMetal1 fill lay on
the power straps. Both bounds are now given, and the deck passes.

Commands
--------

On the copied build, with the committed scripts::

   make build/flow/route/jabbah_irc.gds   # keep-out table and fill, 7 min
   make fill-cost                          # fill DEF, extraction, timing, 7 min
   make eco                                # the ECO stage on the new fill
   make -f Makefile -f checks/checks.mk check-density CHECK_GDS=COPY_OF_ROUTED_GDS CHECK_WORK=build/checks/routed6
   python3 scripts/density_report.py build/flow/route/jabbah_irc.gds --threads 2 --windows WINDOWS.tsv

Release 1.1's fill was timed with the same scripts from its own grounded
SPEF of the routed layout. The report of ``scripts/fill_cost.py`` on it
failed as it must (exit 1), among its seven lines::

   FAIL: clk slow median moved by +0.192 ns, limits 0.100 ns setup and 0.020 ns clock
   FAIL: worst setup at the slow corner moved by -0.453 ns, limits 0.100 ns setup and 0.020 ns clock

The fill log of the new fill (``build/flow/logs/fill_routed.log``), in
part::

   fill: Metal2    drawn 22.85%, 4 tiles short of the window floor, 0.00% short of the global target
   fill: Metal4    drawn 24.31%, 42 tiles short of the window floor, 0.09% short of the global target
   fill: Metal2    10/22    113491 shapes   13.15% of the die, 5.82% near listed nets, 0.83% by trunks  (by signal keep-out: 3 um 0.95%, 2 um 0.44%, 1.5 um 0.17%, 1 um 0.16%, 0.7 um 0.54%, 0.5 um 10.88%)
   fill: Metal4    50/22    209605 shapes   11.59% of the die, 3.37% near listed nets, 0.33% by trunks  (by signal keep-out: 3 um 2.02%, 2 um 1.23%, 1.5 um 1.20%, 1 um 1.18%, 0.7 um 0.98%, 0.5 um 4.98%)

Most of the Metal2 and Metal3 fill sits at the 0.5 um band, because those
layers need nearly all their free area. On Metal5 three quarters of the
fill clears signal wires by 3 um or more.

Results
-------

.. list-table:: Fill area, release 1.1's routed layout (run ``metal_fill_1_2``)
   :header-rows: 1

   * - Layer
     - Release 1.1's fill
     - New fill
   * - Metal1
     - 430,731 um2 (6.6%)
     - 105,937 um2 (1.6%)
   * - Metal2
     - 965,731 um2 (14.9%)
     - 854,713 um2 (13.1%)
   * - Metal3
     - 695,052 um2 (10.7%)
     - 540,435 um2 (8.3%)
   * - Metal4
     - 1,040,106 um2 (16.0%)
     - 753,389 um2 (11.6%)
   * - Metal5
     - 2,278,436 um2 (35.1%)
     - 1,582,555 um2 (24.3%)
   * - TopMetal1
     - 1,499,400 um2 (23.1%)
     - 666,449 um2 (10.3%)
   * - All
     - 6,909,456 um2
     - 4,503,474 um2 (-35%)

.. list-table:: Density, global and least and most of the 35 windows (run ``metal_fill_1_2``)
   :header-rows: 1

   * - Layer
     - No fill
     - Release 1.1's fill
     - New fill
   * - Metal1
     - 34.37%, 32.97% to 36.36%
     - 41.00%, 39.51% to 42.62%
     - 36.00%, 33.99% to 37.43%
   * - Metal2
     - 22.85%, 11.18% to 31.98%
     - 37.71%, 31.74% to 41.25%
     - 36.00%, 30.03% to 40.29%
   * - Metal3
     - 27.69%, 14.12% to 37.70%
     - 38.38%, 30.87% to 44.91%
     - 36.00%, 26.22% to 44.20%
   * - Metal4
     - 24.31%, 8.06% to 36.07%
     - 40.32%, 32.32% to 46.87%
     - 35.91%, 25.16% to 43.20%
   * - Metal5
     - 11.65%, 4.95% to 15.43%
     - 46.71%, 37.88% to 52.54%
     - 36.00%, 25.60% to 44.53%
   * - TopMetal1
     - 15.75%, 15.53% to 16.12%
     - 38.82%, 38.50% to 39.40%
     - 26.00%, 19.59% to 30.59%

.. list-table:: Timing change from no fill, sign-off's extraction with the fill grounded, ns (run ``metal_fill_1_2``)
   :header-rows: 1

   * - Figure
     - No fill
     - Release 1.1's fill
     - New fill
   * - Setup, slow, worst of every mode (func)
     - +0.047
     - -0.405 (-0.453)
     - +0.029 (-0.018)
   * - Hold, fast, worst of every mode
     - +0.050
     - +0.009 (-0.041)
     - +0.051 (+0.000)
   * - Hold, slow, every mode
     - +0.200
     - +0.232 (+0.033)
     - +0.230 (+0.030)
   * - clk insertion, slow, median and latest
     - 2.345, 2.509
     - +0.192, +0.208
     - +0.019, **+0.024**
   * - clk skew, slow
     - 0.284
     - +0.016
     - +0.006
   * - clk insertion, fast, median and latest
     - 1.075, 1.164
     - +0.083, +0.097
     - +0.009, +0.012
   * - clk skew, fast
     - 0.160
     - +0.008
     - +0.004
   * - hclk insertion, slow, median and latest
     - 1.131, 1.163
     - +0.029, +0.048
     - +0.003, +0.005
   * - hclk skew, slow and fast
     - 0.093, 0.061
     - +0.017, -0.003
     - +0.001, -0.000

The worst setup path with the new fill is the same as without fill
(``u_lane0.u_cov.out_side[17]`` to ``u_lane0.u_weight.stage1_g[3][24]``).
The clock nets gain 2.2% of capacitance in all, the trunk nets 3.8%.

With the new fill the ECO stage (``make eco``) found +0.029 ns of setup at
the slow corner and +0.057 ns of hold at the fast one before its repair.
It still added 543 hold buffers and resized 109 cells (against 841 and
152), and its router left no wiring fault. Those changes come from its own
margins (0.1 ns setup, 0.05 ns hold), which the layout meets narrowly
without any fill, so the fill no longer drives them. The final layout of
that ECO was not made.

The kit's density deck (``check-density``) passed on the new fill, with
TM2.c alone, left to the chip. It read Metal4 at 35.91% and Metal5 at
36.00%, as the fill script counts them::

   density: 8 rules judged in 901 s, 1 markers
   left to the chip: TM2.c, 1 markers
   density: 0 rules failed, 901 s

What is open
------------

The latest clk arrival at the slow corner moves by 0.024 ns, over the
0.02 ns target, so ``make fill-cost`` fails on it. The median moves by
0.019 ns. Metal2 to Metal4 need nearly every shape they can take, so their fill
beside the clock leaves and under the trunk stays, and ranking the column
under the 53 trunk nets last moved the latest arrival by 1 ps only.

Not run: the final layout's fill (``make finish``) and ``make
timing-fill``, sign-off's DRC on the new fill (the shapes follow release
1.1's width, space and grid rules, but only the density rules were run),
and the hold and setup of the ECO's own layout with its fill. A last edit
of comments in the fill scripts made the stamps rerun the keep-out table
and the fill, which came out with the same shape counts. ``make
fill-cost-bad`` then wrote the fill DEF again, found it unchanged and
failed its report as it must::

   FAIL: worst setup at the slow corner moved by -0.018 ns, limits 0.000 ns setup and 0.000 ns clock
   bad input failed as it must: limits of zero

Release 1.2's second build
--------------------------

The same fill on the routed layout of run ``signoff_1_2b`` (the leaf trim
and the narrower gate split of run record "Clock power recovery") passed
``make fill-cost``: setup -0.006 ns at the slow corner, ``clk`` median
+0.015 ns and latest +0.016 ns, skew -0.002 ns, ``hclk`` latest +0.006 ns.
The first build's move of +0.022 ns is no longer a miss. Why the second
build's tree is less sensitive to the fill beside it was not traced.
