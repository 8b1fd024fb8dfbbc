hclk insertion delay
====================

Release 1.1's ``hclk`` insertion median is 1.087 ns at the slow corner
against release 1.0's 0.860 ns (+0.227 ns), and 0.472 against 0.380 ns at
the fast corner (``make check-insertion``). The ``clk`` medians are within
0.04 ns of release 1.0's. These runs find the cause and build the ``hclk``
tree so that its median comes back within 0.1 ns of release 1.0's at both
corners.

Cause
-----

Of the 245 ``hclk`` registers, 193 are clocked through the snapshot gate
(``u_regs.u_gate_snapshot``). Its own tree of ``sg13g2_buf_16`` takes
0.69 ns from the gate's clock pin to the registers at the slow corner in
both releases, so the median is the gate's clock arrival plus 0.69 ns. The
tree builder then pads every other ``hclk`` branch to that time.

``make clock-tree-levels`` on the two trees lists the difference. At the
clock tree stage (slow corner, wires estimated from placement):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Root buffer
     - ``buf_8`` at (809, 1693)
     - ``buf_16`` at (1152, 1709)
   * - Snapshot gate
     - (683, 1652), level 2
     - (837, 1652), level 4
   * - Clock arrival at the gate
     - 0.293 ns
     - 0.474 ns
   * - Buffers, deepest level, wire
     - 14, 5, 8,439 um
     - 27, 7, 8,166 um
   * - Median
     - 0.974 ns
     - 1.162 ns

The root goes to the middle of the top-level ``hclk`` sinks: the six clock
gates and the ungated registers. In release 1.1 four of the five small
gates lie 170 to 250 um further east, with their registers, so the root
moved 340 um east and the snapshot gate was left 315 um from it. The tree
builder reached the gate through a ``buf_16`` and then a ``buf_8`` leaf 10 um from
the gate, each driving one load::

   level cell            instance                                     location (um)      in     out   slew  fan
   1     sg13g2_buf_16   clkbuf_0_hclk                               1152.0  1708.6   0.083   0.251  0.112    4
   2     sg13g2_buf_16   clkbuf_2_0__f_hclk                           842.9  1659.4   0.262   0.378  0.062    1
   3     sg13g2_buf_8    clkbuf_leaf_0_hclk                           846.2  1655.6   0.378   0.474  0.028    1
   4     sg13g2_slgcp_1  u_regs.u_gate_snapshot.u_cell                836.6  1651.9   0.474   0.685  0.028    1
   hclk: 245 sinks, late arrival 1.143 to 1.164 ns, median 1.162 ns, sinks by depth {7 8 8 237}, 0 other loads

On the final layouts the gate's clock pin is reached at 0.293 and 0.479 ns
at the slow corner, and at 0.120 and 0.199 ns at the fast corner. The
scripts and margins of release 1.1 do not make the tree later: its tree
stage on release 1.0's placed database builds release 1.0's ``hclk`` tree
again (14 buffers, median 0.974 ns slow and 0.451 ns fast). The placement of the first RTL
freeze (941e9ba) shows the same fault with a ``buf_2`` leaf of its own
ahead of the gate, 350 um from the root (median 1.147 ns).

Fix
---

``flow/hclk_tree.tcl`` builds ``hclk`` after the taps, in a call of its own
that may use only ``sg13g2_buf_8`` and ``sg13g2_buf_16``, with the same
cluster size (7) and skew bound (0.25 ns) as before. The ``clk`` trees are
built by the same call as before, without ``hclk``.

The trials ran the clock tree stage up to the tree builder's calls on three
placed databases, with only the ``hclk`` call changed, and measured every
``hclk`` sink with the slow and fast libraries on wires estimated from
placement. Each row gives the median at the slow and the fast corner, in ns.

.. list-table::
   :header-rows: 1

   * - ``hclk`` call
     - Release 1.1 placement
     - Release 1.0 placement
     - 941e9ba placement
   * - One call with the taps (as released)
     - 1.162 / 0.524
     - 0.974 / 0.451
     - 1.147 / 0.510
   * - Own call, same options
     - 1.160 / 0.524
     -
     -
   * - Own call, ``-distance_between_buffers 600``
     - 1.349 / 0.589
     -
     -
   * - Own call, ``-root_buf sg13g2_buf_16``
     - 1.089 / 0.505
     - 0.966 / 0.452
     -
   * - Own call, ``buf_16`` for root and tree buffers
     - 0.954 / 0.432
     - 0.970 / 0.453
     - 0.961 / 0.444
   * - Own call, ``buf_8`` and ``buf_16`` only (the fix)
     - 0.949 / 0.429
     - 0.964 / 0.450
     - 0.959 / 0.445

With the fix the snapshot gate hangs on the first level below the root on
all three placements, at 0.249, 0.287 and 0.278 ns, and the spread of the
sinks stays between 0.021 and 0.046 ns. The ``hclk`` tree holds 15 buffers
on release 1.1's placement, against 27. The ``clk`` trees come out the same
but for 42 um less wire below the north-west tap.

Run ``hclk_tree``
-----------------

Run ``hclk_tree`` took the synthesis, floorplan and placement of release
1.1's build and ran ``make`` from the clock tree stage through the final
SPEF with commit d2c1e76. The medians are from ``make check-insertion``
(against release 1.0's final DEF and SPEF), skew from ``make
clock-tree-final`` and the slacks of the paths that ``hclk`` captures from
``make clock-slack`` on the final layout with its own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - ``hclk_tree``
   * - ``hclk`` median, slow
     - 0.860 ns
     - 1.087 ns
     - 0.869 ns
   * - ``hclk`` median, fast
     - 0.380 ns
     - 0.472 ns
     - 0.379 ns
   * - ``hclk`` late arrivals, slow
     - 0.839 to 0.882 ns
     - 1.049 to 1.126 ns
     - 0.847 to 0.948 ns
   * - ``hclk`` skew, slow
     - 0.052 ns
     - 0.065 ns
     - 0.085 ns
   * - ``clk`` median, slow / fast
     - 2.238 / 0.923 ns
     - 2.270 / 0.924 ns
     - 2.270 / 0.925 ns
   * - ``clk`` skew, slow
     - 0.266 ns
     - 0.270 ns
     - 0.284 ns
   * - ``hclk`` setup, functional, slow
     - +5.136 ns
     - +6.600 ns
     - +6.389 ns
   * - ``hclk`` hold, functional, fast
     - +0.132 ns
     - +0.126 ns
     - +0.101 ns
   * - ``hclk`` hold, scan modes, fast
     - +0.066 ns
     - +0.073 ns
     - +0.072 ns

``make check-insertion`` printed::

   PASS: clk slow median 2.270 ns over 15266 sinks, release 1.0 2.238 ns over 15258, +0.032 ns
   PASS: hclk slow median 0.869 ns over 245 sinks, release 1.0 0.860 ns over 245, +0.008 ns
   PASS: clk fast median 0.925 ns over 15266 sinks, release 1.0 0.923 ns over 15258, +0.002 ns
   PASS: hclk fast median 0.379 ns over 245 sinks, release 1.0 0.380 ns over 245, -0.001 ns

Its first run failed on ``hclk``, because ``doc/clock_insertion.tsv`` still
held the stated 1.079 ns of release 1.1. That line is gone, and the bad
input of ``make check-insertion-bad`` and an ``hclk`` median 0.15 ns late
both fail as they must. In ``make clock-tree-final`` the latest ``hclk``
sink is ``u_regs.reg_threshold[4]``, behind the threshold gate, at 1.023 ns,
which makes the skew 0.02 ns larger than release 1.1's.

Sign-off's slack, clocks and electrical groups passed on the final layout
(``signoff run signoff/jabbah_irc.toml --only slack,clocks,electrical``,
SIGNOFF PARTIAL with 115 of 115 items passed). It gave +0.108 ns of setup at
the slow corner and +0.096 ns of hold at the fast corner (release 1.1:
+0.110 and +0.093 ns), and put the 217 ``hclk`` registers on port paths
within 0.071 ns of their mean arrival at the slow corner::

   port_skew/func/slow_1p08V_125C/hclk: 0.070813 ns (at most 0.6), u_regs.reg_threshold[1]$_DFF_PP0_/CLK at 1.026, mean 0.9556; 0 of 217 port registers over

The flow's own reports of the routed layout give +0.156 ns of setup at the
slow corner and +0.100 ns of hold at the fast one (release 1.1: +0.154 and
+0.099 ns), and the router left no violations. The hold repair of the clock
tree stage put in 708 buffers, against 609 in release 1.1 and 723 in
release 1.0. The global route ended 1,556 tracks over the adjusted
capacity of its layers, against 1,293 in release 1.1, with free tracks on
every edge. Neither was looked into further.

What was not run
----------------

The trials and run ``hclk_tree`` used release 1.1's placement, and the
trials also used release 1.0's and 941e9ba's placements. Release 1.2's own
placement, with the input buffers fixed at their pins, was not available.
Of sign-off only the three groups above were run, so the timing with the
metal fill, power, equivalence, the timing models and the layout checks
are unchecked. The ``hclk`` slacks of release 1.0 above were read with the
current constraints.
