Second layouts with the fault mends
===================================

Both configurations were laid out again from the RTL with the fault mends
(commit 979800c), with the clock tree flow of run record "Clock tree with
the fault mends" (commits c9e1412 and 4346cc9) and the fill of run record
"Metal fill by window" (commit 741ab4c), by ``make finish`` and ``make
DESIGN=jabbah_irc_c8 finish`` at 8 threads in this checkout's build
folder. Synthesis, floorplan and placement came out as in the first
layouts (run ``mends_layout``), so every change starts at the clock tree.
Runs ``mends_relayout`` and ``mends_relayout_c8``.

Flow
----

.. list-table:: Setup and hold at each stage, slow and fast corner (ns)
   :header-rows: 1

   * - Stage
     - jabbah_irc setup
     - jabbah_irc hold
     - jabbah_irc_c8 setup
     - jabbah_irc_c8 hold
   * - clock tree, repaired
     - +0.128
     - +0.100
     - +0.570
     - +0.100
   * - global route, repaired
     - +0.210
     - +0.100
     - +0.418
     - +0.100
   * - detailed route, extracted
     - +0.224
     - +0.075
     - +0.576
     - +0.085
   * - ECO with the metal fill
     - +0.224
     - +0.084
     - +0.576
     - +0.091

The split made 95 gate copies in jabbah_irc (34 gates) and 60 in
jabbah_irc_c8 (22 gates). The gated branch trim sized 643 of jabbah_irc's
735 branch buffers below the gates down from ``buf_16`` and 592 of
jabbah_irc_c8's 666, and the leaf trim left 759 and 507 leaves at
``buf_2``. The global route of jabbah_irc ended, after its repair, with 1,080 tracks
over the adjusted capacity on 674 edges, all with free tracks, as earlier
builds of this floorplan did, and jabbah_irc_c8's with 34 tracks on 34
edges.
Detailed routing left no violation in either. The
ECO added 1 hold buffer and resized 3 cells in jabbah_irc, and added 28
cells and resized 4 in jabbah_irc_c8.

Fill
----

The final fill brought Metal1 to Metal5 of jabbah_irc to 36.00% and its
least 800 um window to 26.00% (Metal4 and Metal5). jabbah_irc_c8's Metal2
and Metal3 ended 0.01 and 0.17 points short of the fill's 36% target,
Metal4 on it. The kit's density deck passed both final GDS files, with
only TM2.c left to the chip.

Project checks
--------------

Run ``relayout_checks`` is ``make THREADS=4 signoff-checks`` on
jabbah_irc's final layout. Every check passed with its bad input, but
``power_1_1``, which stands open as listed::

   PASS: clk slow median 2.256 ns over 15305 sinks, release 1.0 2.238 ns over 15258, +0.018 ns
   PASS: hclk slow median 0.901 ns over 246 sinks, release 1.0 0.860 ns over 245, +0.041 ns
   PASS: clk fast median 0.967 ns over 15305 sinks, release 1.0 0.923 ns over 15258, +0.044 ns
   PASS power_1_1: workload at the slow corner 90.68 mW, at most 94.69 mW (-4.01)
   FAIL power_1_1: idle at the slow corner 6.65 mW, at most 6.35 mW (+0.30)
   PASS power_1_1: qpsk4 at the slow corner 28.84 mW, at most 29.51 mW (-0.67)
   open, listed in signoff/pending: power_1_1
   density: 0 rules failed, 492 s
   PASS: sign-off extraction with the fill grounded, setup +0.222 ns (slow func), hold +0.089 ns (fast capture)

.. list-table:: jabbah_irc against the first layout with the fault mends and release 1.2
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.2
     - First layout
     - This layout
   * - ``clk`` median against release 1.0, slow / fast
     - at most +0.1 ns
     - +0.094 / +0.082 ns
     - +0.127 / +0.109 ns
     - +0.018 / +0.044 ns
   * - Least Metal4 window
     - at least 25%
     - every rule met
     - 24.90%
     - 26.00%
   * - Full load, slow / typical
     - 94.69 / 116.93 mW
     - 91.93 / 113.54 mW
     - 94.47 / 116.72 mW
     - 90.68 / 111.87 mW
   * - Four QPSK, slow / typical
     - 29.51 / 36.57 mW
     - 29.20 / 36.21 mW
     - 30.53 / 37.89 mW
     - 28.84 / 35.73 mW
   * - Idle, slow / typical
     - 6.35 / 7.95 mW
     - 6.91 / 8.67 mW
     - 7.58 / 9.53 mW
     - 6.65 / 8.35 mW

The fill's cost on the routed layout: setup +0.001 ns (slow), ``clk``
median +0.018 ns and latest +0.017 ns, skew +0.002 ns, within 0.1 and
0.02 ns. Every model agreed with the block within 4.20 ps in the wrapper
(``hrdata[1]``). The largest input capacitance is 0.0141 pF and the
farthest port cell 42.9 um from its pin.

Sign-off
--------

The two whole sign-off runs were made one at a time on these layouts,
since two at once do not fit the machine's 47 GB, with the project checks
of the other configuration beside each run's DRC.

Run ``signoff_relayout_c8`` is ``make DESIGN=jabbah_irc_c8 signoff-run
SIGNOFF_ARGS=--record``, 49 minutes at 8 threads::

   PASS  slack        63 of 63 items passed, 386 s
   PASS  ir           2 of 2 items passed, 805 s
   PASS  lvs          11 of 11 items passed, 1158 s
   PASS  mutants      2 of 2 items passed, 1548 s
   PASS  drc          3 of 3 items passed, 2944 s
   SIGNOFF PASS jabbah_irc_c8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run ``signoff_relayout`` is ``make signoff-run SIGNOFF_ARGS=--record`` on
jabbah_irc, 52 minutes at 8 threads::

   PASS  slack        63 of 63 items passed, 416 s
   PASS  frozen       3 of 3 items passed, 465 s
   PASS  power        4 of 4 items passed, 998 s
   PASS  ir           2 of 2 items passed, 1234 s
   PASS  rtl          7 of 7 items passed, 1429 s
   PASS  drc          3 of 3 items passed, 3103 s
   SIGNOFF PASS jabbah_irc: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - jabbah_irc
     - jabbah_irc_c8
   * - Setup slack, func, slow corner
     - +0.233 ns
     - +0.579 ns
   * - Hold slack, fast corner
     - +0.080 ns
     - +0.092 ns
   * - DRC markers, 862 rules with the extra rules
     - 0
     - 0
   * - Static IR drop, VDD / VSS
     - 0.09% / 0.05%
     - 0.06% / 0.05%
   * - Whole block with SRAMs, full load
     - 193.7 mW (first layout 198.8 mW)
     - 169.7 mW (first layout 174.3 mW)
   * - Compare points resting on random cycles
     - 1,452 of 49,821
     - 1,452 of 45,729
   * - Mutants, all / control
     - 96.7% / 100.0%, survivor 6
     - 96.7% / 100.0%, survivor 17

Sign-off's DRC does not run the kit's density rules; the project's density
check above does.

Run ``relayout_checks_c8`` is ``make DESIGN=jabbah_irc_c8 THREADS=4
signoff-checks`` and then ``make test-bench-c8-bad`` on jabbah_irc_c8's
final layout, beside the DRC of ``signoff_relayout``. Both ended with exit
0: every check passed with its bad input, with nothing listed. The fill
gave setup +0.580 ns and hold +0.093 ns on sign-off's extraction with the
fill grounded, and cost setup +0.001 ns and ``clk`` +0.018 ns (median) and
+0.015 ns (latest). Every model agreed with the block within 4.89 ps in
the wrapper (``hrdata[1]``), against 5 ps.

Not run: ``make release`` and ``make rc-compare`` (extraction agreement),
on either layout; neither is part of ``make signoff``. The steps of ``make
signoff`` ran as separate commands on one build, not as one ``make
signoff``.
