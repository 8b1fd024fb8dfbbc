Clock tree with the fault mends
===============================

The first layout of jabbah_irc with the fault mends (run ``mends_layout``)
came out with the ``clk`` insertion medians 0.127 and 0.109 ns later than
release 1.0's (slow, fast), against the 0.1 ns bound, and with idle and
four-QPSK power over release 1.1's (7.58 / 9.53 and 30.53 / 37.89 mW, slow
/ typical). Release 1.2 had +0.094 / +0.082 ns and 6.91 / 8.67 and 29.20 /
36.21 mW with the same flow. Run ``clock_tree_mends`` traced the difference
at the clock tree stage and tried the mends there.

Method
------

Release 1.2's layout (commit c39bec3, its own RTL and flow) was rebuilt up
to the clock tree on this machine, and gave the same split as its record
(25 gates, 76 copies). Every trial below starts from the mends' placed
layout and runs ``flow/cts.tcl`` up to the leaf trim. Each was read at the
slow corner with wires estimated from placement:

- every ``clk`` register's arrival, split at its clock gate;
- the power of the ungated tree (buffers and the gates' clock pins, every
  clock toggling) and of the gated trees' buffers (every gate open), by
  ``report_power`` on those cells.

The power check itself (``make check-power`` with ``CHECK_STAGE=cts``,
placement estimate) was run on the two layouts and on two trials. Its
differences at this stage matched those of the final layouts within 0.02
mW: the mends' layout read 0.65 mW more idle and 1.34 mW more four-QPSK
power than release 1.2's here, and 0.67 and 1.33 mW more at the end.

Cause
-----

- The mends' netlist places lane 1's delay line and two of its channel
  estimator's stages wider than release 1.2's: each delay line entry's 148
  registers spread over 1,500 um (800 um in release 1.2), because the top
  five bits of each field in the entry are drawn 1,300 um east, and the
  stage 4 gate's 40 registers over 446 x 427 um (263 um half perimeter).
  Placements with release 1.2's scan stitch or release 1.2's ``hresetn``
  constraint gave the same spread, so the restitched chains are not the
  cause.
- The probe then marks 31 gates over its 0.65 ns bound that are wider than
  the split span (25 in release 1.2), and the split makes 92 copies. Three
  ``clk`` gates over the bound are narrower than the span and stay whole. The stage
  4 gate's tree took 1.135 ns below the gate and held the latest ``clk``
  sinks, and the taps' trees, balanced against it, needed 507 branch
  buffers above the gates (387 in release 1.2).
- The leaf trim takes its slew ceiling from the slowest flop clock pin
  before the trim: 0.091 ns here against 0.109 ns on release 1.2's
  placement. It refused 625 trials on slew (255) and left 321 leaves at
  ``buf_2`` (723).
- The gated trees' branch buffers, which the tree builder leaves at
  ``buf_16``, grew with the copies from 665 to 735. With the leaves, the
  gated trees drew 10.92 mW with every gate open against 9.43 mW.

Trials
------

.. list-table:: Clock tree stage, slow corner, placement estimate
   :header-rows: 1

   * - Trial
     - Copies
     - Ungated branch buffers
     - ``clk`` median / latest (ns)
     - Ungated tree (mW)
     - Gated trees (mW)
   * - Release 1.2, rebuilt
     - 76
     - 387
     - 2.478 / 2.549
     - 5.54
     - 9.43
   * - Mends' layout (run ``mends_layout``)
     - 92
     - 507
     - 2.506 / 2.644
     - 6.30
     - 10.92
   * - Halve the narrow gates over the bound, hclk gates left whole
     - 95
     - 422
     - 2.403 / 2.539
     - 5.90
     - not read
   * - The same with a probe bound of 0.55 ns (not kept)
     - 109
     - 546
     - 2.531 / 2.684
     - 6.31
     - not read
   * - The same with parts of 1,400 um (not kept)
     - 57
     - 518
     - 2.504 / 2.634
     - 5.99
     - not read
   * - Halving, ungated branch bound 0.05 ns
     - 95
     - 422
     - 2.413 / 2.549
     - 5.75
     - not read
   * - Halving, branch bound 0.07 ns
     - 95
     - 422
     - 2.427 / 2.564
     - 5.54
     - not read
   * - Halving, branch bound 0.09 ns
     - 95
     - 422
     - 2.438 / 2.565
     - 5.48
     - 11.10
   * - The same with a leaf bound of 0.07 ns (not kept)
     - 95
     - 422
     - 2.443 / 2.565
     - 5.48
     - 10.97
   * - The same with a leaf slew ceiling of 0.110 ns
     - 95
     - 422
     - 2.439 / 2.565
     - 5.48
     - 10.87
   * - The same with gated trees built without ``buf_16`` (not kept)
     - 95
     - 444
     - 2.504 / 2.668
     - 5.44
     - 11.31
   * - The same with the gated branches trimmed (the flow)
     - 95
     - 422
     - 2.430 / 2.594
     - 5.47
     - 8.60
   * - The flow with a branch bound of 0.13 ns (not kept)
     - 95
     - 422
     - 2.447 / 2.605
     - 5.35
     - 8.53
   * - The flow with a branch bound of 0.20 ns (not kept)
     - 95
     - 422
     - 2.457 / 2.605
     - 5.28
     - 8.54

The gated trees built from ``buf_2`` to ``buf_8`` still came out with 863
``buf_16`` branches, and a later tree. A wider split or a lower probe
bound added copies, and with them ungated branch buffers. The branch bound
of 0.13 ns saved 0.13 mW more of the ungated tree for 0.017 ns of median,
and 0.20 ns saved 0.20 mW for 0.027 ns. The final layout's idle power
missed release 1.1's by 0.30 / 0.40 mW (slow / typical), more than either
would take back, so both were left out and the median keeps its margin
against release 1.0.

.. list-table:: Power check at the clock tree stage, placement estimate, slow / typical (mW)
   :header-rows: 1

   * - Layout
     - Full load
     - Idle
     - Four QPSK
   * - Release 1.2, rebuilt
     - 87.08 / 107.02
     - 5.58 / 6.94
     - 26.90 / 33.16
   * - Mends' layout
     - 89.69 / 110.28
     - 6.23 / 7.76
     - 28.24 / 34.84
   * - Leaf slew ceiling, no gated branch trim
     - 88.53 / 108.82
     - 5.29 / 6.58
     - 27.25 / 33.60
   * - The flow
     - 84.53 / 103.74
     - 5.25 / 6.52
     - 26.13 / 32.18

Flow
----

- ``flow/clock_gate_split.tcl`` halves a ``clk`` gate over the probe's
  bound even where it spreads over less than the span, where the
  configuration sets ``clock_gate_halve``, and never splits an ``hclk``
  gate.
- ``flow/clock_gated_branches.tcl`` sizes down each gate's branch buffers,
  deepest first, while the gate's sinks stay within 0.05 ns of their
  arrival before and no pin of its tree gets a slew over 0.110 ns (or over
  the tree's slowest before).
- ``flow/clock_leaf_trim.tcl`` trims against a slew of 0.110 ns at the slow
  corner, or the slowest flop before where that is slower.
- ``flow/clock_branches.tcl`` keeps each ungated end within 0.09 ns.

On jabbah_irc_c8's placement with the fault mends, the halving of its two
narrow gates over the bound put the ``clk`` median at 2.664 ns and the
latest sink at 2.907 ns, against 2.493 and 2.673 ns without it, and the
tree failed its 0.6 ns skew check (0.607 ns). The earlier flow gave 2.468
and 2.632 ns there. jabbah_irc_c8 therefore sets ``clock_gate_halve`` to 0,
and takes the other three changes, which cut its ungated tree from 4.72 to
4.46 mW and its gated trees from 10.80 to 8.68 mW at this stage.

Not done
--------

- The delay line's spread was traced to the bits it is drawn by, but not
  to the net in the mended RTL that draws them; the placement was not
  constrained.
- Idle stays over release 1.1's, at 6.65 / 8.35 mW against 6.35 / 7.95
  mW (run record "Second layouts with the fault mends"). The ungated
  tree's padding to the deepest gated trees is its cause, as in release
  1.2.
