Release 1.2, second build
=========================

Release 1.2's first build (commit 4d084cd, run record "Release 1.2") was
signed off, but its standard-cell power rose over release 1.1's at every
workload. The second build changes only the clock tree stage (run record
"Clock power recovery"):

- the clock gates split are only those whose own tree, built alone on the
  placed layout by a probe stage ahead of the clock tree, is longer than
  0.65 ns, in parts of at most 1100 um (25 gates, 76 copies, where the
  first build split 65 gates into 212 copies);
- each ``clk`` leaf buffer is sized down to ``buf_4`` or ``buf_2``, one leaf
  at a time, while its sinks move by at most 0.05 ns, no later than the
  latest ``clk`` flop, and with no slower slew;
- the ``hclk`` snapshot gate, behind which 193 of the 245 ``hclk``
  registers sit, gets a root buffer of its own at the ``hclk`` pin.

The RTL is the freeze at 520cdcf, as in releases 1.1 and 1.2's first
build. ``make check-power-1-1`` is new: it holds the power check's figures
to release 1.1's.

Run ``signoff_1_2b`` is ``make signoff SIGNOFF_ARGS=--record`` on a clean
clone of commit c39bec3 with an empty build folder and the locked copies of
the testbench beside the clone, started at 00:41 on 2026-12-26 on 8
threads; it took 96 minutes and ended with exit 0. It built release 1.0
from commit 1f93000 beside release 1.2, took release 1.2 from synthesis
through the ECO stage with the metal fill to the filled GDS and the
hand-off views, and ran the whole sign-off run beside the project's
checks.

Run ``release_1_2b`` is ``make release`` on the same build, on the
checkout of commit 064e503, which holds the figures that run
``signoff_1_2b`` recorded. It started at 02:18 and took 27 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1632 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jabbah_irc: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed its 17 items against the figures in
``runs/signoff.csv``. The kit's extra DRC rules ran in run ``signoff_1_2b`` on the same
GDS, with 0 markers.

Sign-off
--------

From the run's log (all 30 checks passed)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 511 s
   PASS  slack        63 of 63 items passed, 521 s
   PASS  frozen       3 of 3 items passed, 669 s
   PASS  clocks       24 of 24 items passed, 936 s
   PASS  power        4 of 4 items passed, 986 s
   PASS  ir           2 of 2 items passed, 1288 s
   PASS  lvs          11 of 11 items passed, 1604 s
   PASS  drc          3 of 3 items passed, 4100 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jabbah_irc: 30 passed; not applicable: rebuilt, levels, faults, record

``lock`` compared the locked testbench, which lay beside the clone, and
``frozen`` held the pins, pin order and outline of release 1.0's final
DEF. Setup is +0.192 ns at the slow corner (first build +0.135 ns) and
hold +0.090 ns at the fast corner, DRC has 0 markers with the kit's extra
rules over 862 rules, LVS matched, the static IR drop is 0.191% (2.29 mV,
at the tone input buffers on the west edge), the port registers lie within
0.081 ns (``clk``) and 0.122 ns (``hclk``) of their mean, and the clock pin
slew is 87.9 ps. The power check puts the whole block at 195.56 mW over the
40 us workload (first build 203.43 mW, release 1.1 198.25 mW). The
netlist-to-RTL comparison rests 1,440 of its 49,701 compare points on
random cycles.

The project's checks
--------------------

Every project check ran with its bad input, and each bad input failed as
it must (39 of them).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Netlist against the RTL (``make equiv``)
     - proved (exit 0) on the final netlist with the 76 gate copies merged
       back; ``make equiv-merge-bad`` failed as it must
   * - Clock tree report, final layout
     - ``clk`` 2.159 to 2.390 ns, skew 0.231 ns at the slow corner;
       ``hclk`` 0.949 to 1.111 ns, skew 0.162 ns; clock pin slew 0.091 ns
       at the typical corner
   * - Power (``make check-power``, ``make check-power-1-1``)
     - full load 91.93 and 113.54 mW (slow, typical), idle 6.91 and
       8.67 mW (7.5% and 7.6%), four QPSK 29.20 and 36.21 mW (31.8% and
       31.9%); against release 1.1, full load and four QPSK pass and idle
       fails by 0.56 and 0.72 mW (open, ``power_1_1`` in
       ``signoff/pending``)
   * - Gating share, scan shift, four-state, TopMetal2
     - pass: 93.82% of flops gated, behind 411 gates; 8 chains of 1,935
       to 1,936 flops; every control output known after reset; no
       TopMetal2 shape
   * - Density, the kit's rules
     - pass: 0 rules failed; the GDS without fill failed as it must
   * - Port cells (``make check-ports``)
     - pass: 271 ports, farthest input cell 42.9 um, farthest output cell
       31.8 um, largest input capacitance 0.0153 pF (func and shift slow)
       and 0.0133 pF (fast)
   * - Drop-in (``make dropin-checks``)
     - pass: rows, SRAMs, supply pins and grid as in release 1.0; medians
       within 0.094 ns of release 1.0's hand-off SPEFs
   * - Timing with the metal fill (``make timing-fill``)
     - pass: setup +0.177 ns at the slow corner with the fill grounded in
       sign-off's extraction (+0.183 ns without), hold +0.093 ns
   * - Fill cost on the routed layout (``make fill-cost``)
     - pass: setup -0.006 ns, ``clk`` median +0.015 ns and latest
       +0.016 ns, skew -0.002 ns; ``hclk`` latest +0.006 ns
   * - Hand-off wrapper (``make handoff-wrapper``)
     - pass: every model within 4.22 ps of the block on every port (the
       ``hclk`` ports the most); the model with ``llr_valid`` 10 ps late
       failed as it must
   * - Reset runs, RTL assertion bad inputs, lane testbench, pointer
       recovery
     - pass: every reset run, each RTL assertion on its bad copy, the
       lane testbench (74 cycles) and both pointer recovery runs

Median clock insertion (``make check-insertion``, against release 1.0's
hand-off SPEFs; the bound is 0.1 ns):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Release 1.2
     - Release 1.0
     - First build
   * - ``clk``, slow
     - 2.332 ns (+0.094)
     - 2.238 ns
     - 2.222 ns (-0.016)
   * - ``clk``, fast
     - 1.006 ns (+0.082)
     - 0.923 ns
     - 0.964 ns (+0.040)
   * - ``hclk``, slow
     - 0.927 ns (+0.067)
     - 0.860 ns
     - 0.890 ns (+0.029)
   * - ``hclk``, fast
     - 0.414 ns (+0.034)
     - 0.380 ns
     - 0.404 ns (+0.025)

The ``clk`` medians are later than the first build's: the trimmed leaves
arrive about 0.04 ns later, and with fewer copies the split gates' trees,
which set the taps' balance, are deeper. The drop-in check's bad input
(every ``clk`` sink 0.15 ns later) failed as it must.

Power breakdown
---------------

``make power-breakdown`` on the same traces, slow corner, mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Full load
     - Idle
     - Four QPSK
   * - Clock, root to the gates (release 1.1)
     - 4.420 (3.895)
     - 4.420 (3.895)
     - 4.420 (3.895)
   * - Clock, gates to the leaves (release 1.1)
     - 16.979 (19.959)
     - 0.751 (0.710)
     - 5.159 (5.930)
   * - Register internal (release 1.1)
     - 30.162 (30.319)
     - 1.573 (1.573)
     - 8.940 (8.984)
   * - Logic (release 1.1)
     - 40.224 (40.365)
     - 0.031 (0.029)
     - 10.535 (10.558)
   * - Total (release 1.1)
     - 91.930 (94.686)
     - 6.913 (6.347)
     - 29.199 (29.514)

The idle miss is the ungated tree, 0.52 mW over release 1.1's.

Timing models against release 1.1
---------------------------------

``make release-compare RELEASE_BASE=FOLDER`` with release 1.1's hand-off
views (run ``signoff_1_1b``) against release 1.2's compared 4,888 figures
of the four models, of which 4,858 moved. The least margin against any
port budget of the specification, per model (ns):

.. list-table::
   :header-rows: 1

   * - Model
     - Input setup
     - Input hold
     - Output late
     - Output early
   * - func, slow
     - 1.620 (``llr_ready``)
     - 0.457 (``tone_data[8]``)
     - 2.707 (``llr_symbol[4]``)
     - 0.501 (``llr_data[6]``)
   * - func, fast
     - 3.178 (``llr_ready``)
     - 0.148 (``hwdata[6]``)
     - 3.628 (``llr_symbol[1]``)
     - 0.194 (``llr_data[6]``)
   * - shift, slow
     - 24.105 (``rst_n``)
     - 0.457 (``tone_data[8]``)
     - 26.682 (``hrdata[7]``)
     - 0.479 (``llr_data[6]``)
   * - shift, fast
     - 27.480 (``rst_n``)
     - 0.148 (``hwdata[6]``)
     - 28.580 (``hrdata[7]``)
     - 0.185 (``llr_data[6]``)

Every port budget is met.

Input paths
-----------

``make -f Makefile -f checks/checks.mk input-paths`` on the final layout
of the same build, slow corner; the worst of each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup slack
     - Port to buffer output
     - Buffer to register
   * - ``llr_ready``
     - 1.722 ns
     - 0.147 ns
     - 1.902 ns
   * - ``mod_channel``
     - 2.532 ns
     - 0.186 ns
     - 0.918 ns
   * - ``tone_data``
     - 3.506 ns (``tone_data[61]``)
     - 0.340 ns
     - 0.832 ns
   * - ``hsel``
     - 6.444 ns
     - 0.134 ns
     - 2.621 ns
   * - ``hwdata``
     - 8.642 ns
     - 0.146 ns
     - 0.437 ns

Hold repair
-----------

Hold buffers over the whole flow (flow logs): 6 at placement, 855 at the
clock tree, 154 at global route, 112 at detailed route and 5 in the ECO,
1,132 in all (first build 1,275, release 1.1 1,963). The ECO added 5
cells and resized 3. The global route's repair added no setup buffer,
where the first build's added 2,839.
