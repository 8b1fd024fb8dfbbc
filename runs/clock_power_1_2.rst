Clock power recovery
====================

Release 1.2's first build (run ``signoff_1_2``, commit 4d084cd) missed the
power target of release 1.2: no standard-cell figure of full load, idle or
four QPSK may rise over release 1.1's at either corner. These runs find
where the power went and take it back in the clock tree stage. The RTL is
the freeze at 520cdcf throughout.

Where the power went
--------------------

Run ``clock_power_breakdown`` ran ``scripts/power_breakdown.py`` on the
power check's traces and routed layouts of release 1.1 (run
``signoff_1_1b``) and of release 1.2's first build (run
``hclk_root_route``, the layout of ``signoff_1_2``). Slow corner, mW:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 full load
     - 1.2 full load
     - 1.1 idle
     - 1.2 idle
     - 1.1 four QPSK
     - 1.2 four QPSK
   * - Clock, root to the gates (ungated)
     - 3.895
     - 5.284
     - 3.895
     - 5.284
     - 3.895
     - 5.284
   * - Clock, gates to the leaves
     - 19.959
     - 22.335
     - 0.710
     - 0.968
     - 5.930
     - 6.784
   * - Register internal
     - 30.319
     - 30.336
     - 1.573
     - 1.578
     - 8.984
     - 8.992
   * - Logic
     - 40.365
     - 40.389
     - 0.029
     - 0.031
     - 10.558
     - 10.580
   * - Total (leakage included)
     - 94.686
     - 98.495
     - 6.347
     - 8.005
     - 29.514
     - 31.790

The whole rise is the clock's. Counting the clock cells of both final
layouts by kind (full load, slow corner): the leaves of the gated trees
grew from 2,200 to 2,430 ``buf_8`` and their branches from 640 to 781
``buf_16`` (+1.58 mW), one partial leaf and one branch for each of the 212
gate copies; the trees below the H-tree's taps, which now reach the copies
too, grew from 42 to 77 ``buf_16`` and from 104 to 164 ``buf_8``
(+1.68 mW). Logic and registers did not move, so the global-route repair's
buffers, suspected in the first closing note, are not the cause.

The leaves draw most of it
--------------------------

Of the gated leaves' 12.2 mW at full load, 7.8 mW is the buffers'
internal power: every leaf is a ``buf_8`` (``flow/clock_leaves.tcl`` sizes
the tree builder's ``buf_16`` down) though it drives eight flops or fewer.
Probe ``leaf_swap_probe`` swapped every flop-only ``buf_8`` leaf of the
first build's final layout (2,467 of them) and read the power again with
the same traces and SPEF: full load at the slow corner fell from 98.50 to
93.55 mW with ``buf_4`` and to 91.35 mW with ``buf_2``; idle fell only
from 8.18 to 7.95 mW, because idle runs the ungated tree. Release 1.0's
run record "Clock tree trim" had found that swapping every leaf spreads the
arrivals from 0.45 to 0.88 ns, because leaves slow by different amounts.

``flow/clock_leaf_trim.tcl`` therefore tries each leaf alone, after the
tree is built and the branches are trimmed. A ``buf_4`` and then a
``buf_2`` is kept only while the leaf's own sinks arrive at most
``clock_leaf_trim_bound`` (0.05 ns) later than before, no later than the
latest ``clk`` flop before the trim, and with no slower slew than the
slowest flop clock pin before. On the first build's placement it trimmed
1,934 of 2,463 leaves (766 to ``buf_2``, 1,168 to ``buf_4``); the sinks of
the trimmed leaves moved by 0.040 ns (median) and 0.048 ns (90th
percentile), and the tree's skew stayed at 0.442 ns against 0.437.

The ungated tree: split only long trees
---------------------------------------

Idle is the ungated tree, and there the split of every gate wider than
800 um costs most: each copy is a sink of the taps' trees. Without any
split, though, the tone arrival gate's tree sets the whole tree's
insertion (run record "Clock tree of release 1.2"). Trials at the clock
tree stage on the same placement (run ``cts_variants_1_2``; the leaf trim
in every row but the first two) compared the power of the ungated tree
with every clock toggling and the gated trees with every gate open, slow
corner, wires estimated from placement with ``flow/rc.tcl``, and the
medians of every register's clock arrival read the same way:

.. list-table::
   :header-rows: 1

   * - Trial
     - Copies
     - Ungated tree
     - Gated trees
     - clk median
     - hclk median
     - clk skew (tree report)
   * - Release 1.1's tree (its own placement)
     - none
     - 4.09 mW
     - 11.94 mW
     - not read
     - not read
     - 0.280 ns
   * - Release 1.2's first build: gates wider than 800 um split
     - 212
     - 5.50 mW
     - 13.65 mW
     - 2.398 ns
     - 0.953 ns
     - 0.437 ns
   * - The same with the leaf trim
     - 212
     - 5.45 mW
     - 11.06 mW
     - 2.427 ns
     - 0.953 ns
     - 0.442 ns
   * - No split
     - none
     - 4.91 mW
     - 10.82 mW
     - not read
     - not read
     - 0.275 ns
   * - Gates whose built tree exceeds 0.9 ns (28), parts of 1100 um
     - 82
     - 4.69 mW
     - 10.74 mW
     - 2.484 ns
     - not read
     - 0.272 ns
   * - The same 28 gates, parts of 1400 um
     - 34
     - 4.46 mW
     - 10.75 mW
     - 2.548 ns
     - 1.133 ns
     - 0.291 ns
   * - Gates over 0.8 ns (37), parts of 1100 um
     - 86
     - 4.75 mW
     - 10.64 mW
     - not read
     - not read
     - 0.387 ns
   * - The flow: probe over 0.65 ns, parts of 1100 um
     - 76
     - 4.62 mW
     - 10.74 mW
     - 2.478 ns
     - 1.132 ns
     - 0.239 ns
   * - The flow with the snapshot gate on the hclk root
     - 76
     - 4.62 mW
     - 10.76 mW
     - 2.478 ns
     - 1.008 ns
     - 0.239 ns
   * - The same with a branch bound of 0.05 ns
     - 76
     - 4.49 mW
     - 10.65 mW
     - 2.488 ns
     - 1.008 ns
     - 0.279 ns
   * - The same with a branch bound of 0.06 ns (not kept)
     - 76
     - 4.32 mW
     - 10.53 mW
     - 2.508 ns
     - 1.008 ns
     - 0.284 ns
   * - Probe over 0.65 ns, parts of 950 um (not kept)
     - 110
     - 4.76 mW
     - 10.76 mW
     - 2.431 ns
     - 1.004 ns
     - 0.294 ns
   * - Probe over 0.65 ns, parts of 800 um (not kept)
     - 153
     - 5.43 mW
     - 10.73 mW
     - 2.514 ns
     - 1.003 ns
     - 0.543 ns

Two trials were left out of the table: a looser skew aim for the taps'
trees (0.4 ns in place of 0.25) built the same tree, and the 28 gates with
parts of 800 um gave 168 copies and a skew of 0.999 ns.

The first trials chose the gates from the whole tree built without a split.
The flow cannot build the whole tree twice, so ``flow/clock_gate_probe.tcl``,
a stage of its own ahead of the clock tree, builds only the gates' trees on
the placed layout, as ``flow/cts.tcl`` does, and writes each gate's tree
delay (its output to its latest register) to ``gate_trees.tsv``. On this
placement the trees run from 0.363 ns (median) to 1.077 ns (the tone
arrival gate). The 26 gates over 0.65 ns are, but for two, the 28 whose
trees ran over 0.9 ns in the whole tree; one of them, the tone input gate,
spreads over 710 um only and is not split. ``flow/clock_gate_split.tcl``
splits the others until each part spreads over at most 1100 um: 25 gates,
76 copies.

hclk
----

With the narrower split the tree builder fed the ``hclk`` snapshot gate,
which holds 193 of the 245 ``hclk`` registers, through one more buffer,
and the ``hclk`` median came out 0.18 ns later (1.132 ns against 0.953 in
the table). The same happened in every trial above except the first
build's. ``flow/hclk_tree.tcl`` first moved the gate onto the ``hclk``
root (run ``hclk_fix_route``); on the routed layout the root's net, shared
with three branches, gave the gate a slow edge (0.156 ns against 0.104 in
the first build), and the median was 0.113 ns later than release 1.0's at
the slow corner, over the 0.1 ns bound. The gate now gets a root buffer of
its own at the pin (``clkbuf_gate_root_hclk``), beside the tree's root,
and the median came out 0.070 and 0.038 ns later than release 1.0's (slow,
fast; run ``branch_bound_route``, ``scripts/clock_insertion.tcl`` on its
final SPEFs as ``make check-insertion`` reads them).

Routed results
--------------

Power from ``make check-power`` on each run's final layout, slow / typical
corner, mW, against release 1.1's 94.69 / 116.93, 6.35 / 7.95 and 29.51 /
36.57:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Full load
     - Idle
     - Four QPSK
   * - ``hclk_root_route``
     - release 1.2's first build
     - 98.50 / 121.81
     - 8.01 / 10.07
     - 31.79 / 39.49
   * - ``trim_split_route``
     - leaf trim, probe split over 0.65 ns in parts of 1100 um
     - 93.11 / 115.01
     - 6.91 / 8.67
     - 29.53 / 36.62
   * - ``hclk_fix_route``
     - the same with the snapshot gate on the ``hclk`` root
     - 92.75 / 114.56
     - 6.92 / 8.68
     - 29.43 / 36.49
   * - ``signoff_1_2b``
     - release 1.2's second build: ``hclk_fix_route`` with the gate's own
       ``hclk`` root
     - 91.93 / 113.54
     - 6.91 / 8.67
     - 29.20 / 36.21
   * - ``branch_bound_route`` (not kept)
     - the same with the gate's own ``hclk`` root and a branch bound of
       0.05 ns
     - 92.34 / 114.04
     - 6.81 / 8.54
     - 29.23 / 36.24

The breakdown of run ``trim_split_route`` (slow corner) puts the
remaining idle rise in the ungated tree, 4.415 mW against release 1.1's
3.895, and its branches, not its leaves: 60 ``buf_16`` and 74 ``buf_8``
branch buffers against 48 and 50 in release 1.1's tree (1.85 and 0.88 mW
against 1.56 and 0.63 mW at the clock tree stage). They pad the ungated
branches to the depth of the gated trees. The gated trees behind the split
gates still end later than release 1.1's, and the ``clk`` median may move
no more than 0.1 ns from release 1.0's: fewer copies make it later, and
slower branches (a bound of 0.06 ns) made it 0.03 ns later for 0.17 mW.

In run ``signoff_1_2b`` the leaf trim kept 1,720 of 2,396 leaves smaller
(723 ``buf_2``, 997 ``buf_4``), and ``make check-power-1-1`` passed full
load and four QPSK at both corners and failed idle by 0.56 and 0.72 mW.

The branch bound of 0.05 ns was taken back. On the routed layout of run
``branch_bound_route`` the ``clk`` median was 0.111 ns later than release
1.0's at the slow corner (0.089 ns at the fast one), over the 0.1 ns
bound, where run ``hclk_fix_route`` with 0.03 ns had left it at +0.087 and
+0.081 ns. The flow of the release is therefore run ``hclk_fix_route``'s
with the gate's own ``hclk`` root; its sign-off run is ``signoff_1_2b``
(run record "Release 1.2, second build").

Idle stays over release 1.1's. These attempts were made at the clock's
power: splitting every wide gate (the first build, all three figures
over); the narrower split with a 0.1 ns setup margin (run
``targeted_split_route``, not kept because both medians came out late; its
power was not measured); the leaf trim with the probe's split and the
``hclk`` root above (release 1.2: full load and four QPSK under release
1.1's, idle 0.56 mW over); and the same with slower branches above the
gates (run ``branch_bound_route``: idle still 0.46 mW over, and the ``clk``
median out of its bound). What limits idle is the ungated tree's depth,
and with it the ``clk`` median that the chip balanced against release
1.0: at the clock tree stage, fewer copies (parts of 1400 um) cut the
ungated tree by 0.16 mW and put the ``clk`` median 0.07 ns later, and
more copies (parts of 950 um) did the opposite.

