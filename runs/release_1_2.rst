Release 1.2
===========

Run ``signoff_1_2`` is ``make signoff SIGNOFF_ARGS=--record`` on a clean
clone of commit 20b162f with an empty build folder and the locked copies
of the testbench beside the clone, started at 19:57 on 2026-12-25 on 8
threads. It built release 1.0 from commit 1f93000 beside release 1.2, took
release 1.2 from synthesis through the ECO stage with the metal fill to the
filled GDS and the hand-off views, and ran the whole sign-off run beside
the project's checks. The RTL is the freeze at 520cdcf, as in release 1.1.
Against release 1.1 the flow has these changes:

- every signal port has a buffer fixed within 50 um of its pin before
  placement (run record "Port buffers");
- the stages estimate and extract with RC fitted to sign-off's extraction
  (``flow/rc.tcl``), and the setup margins are 0.25 ns before routing and
  0.05 ns after (run record "Extraction calibration");
- clock gates whose registers spread over 800 um are split, the ``hclk``
  tree is built in a call of its own and its root sits at the pin (run
  records "hclk insertion delay" and "Clock tree of release 1.2");
- the metal fill draws only what the density rules need and keeps clear of
  the clock and worst-path wires (run record "Metal fill of release 1.2");
- the ECO's margins are 0.05 ns of setup and 0.02 ns of hold.

The project's checks of that run stopped at ``make equiv``: the
netlist-to-RTL comparison listed the 212 clock gate copies as registers
without partner and ended undecided (exit 2). Commit 4d084cd merges the
copies back into their gates before the comparison, after checking that
each takes its gate's clock, enable and test enable. Its flow is the same
as 20b162f's, so ``make signoff-checks`` on a checkout of 4d084cd over the
same build redid no stage of the flow, and ran every project check with
its bad input (exit 0). While it ran, the checkout moved to 2faeed5, which
changed only documents, ``signoff/pending`` and ``runs/signoff.csv``, and
the timing with the fill, the fill cost and the wrapper timing with their
bad inputs were run ahead of it in a second ``make`` on the same build;
``make signoff-checks`` then found their extractions and timing runs
current and ran the reports again.

Run ``release_1_2`` is ``make release`` on the same build, the sign-off
command's release bars, on the checkout of commit 2faeed5, which holds the
figures that run ``signoff_1_2`` recorded. It started at 22:00 and took
30 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1761 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jabbah_irc: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules ran in run ``signoff_1_2`` on the same GDS, with
0 markers.

Sign-off
--------

From the run's log (the checks that bear on this release; all 30 passed)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   28 of 28 items passed, 649 s
   PASS  slack        63 of 63 items passed, 712 s
   PASS  frozen       3 of 3 items passed, 920 s
   PASS  clocks       24 of 24 items passed, 1018 s
   PASS  power        4 of 4 items passed, 1362 s
   PASS  ir           2 of 2 items passed, 1966 s
   PASS  lvs          11 of 11 items passed, 2216 s
   PASS  drc          3 of 3 items passed, 5300 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS jabbah_irc: 30 passed; not applicable: rebuilt, levels, faults, record

``lock`` compared the locked testbench, which lay beside the clone, and
``frozen`` held the pins, pin order and outline of release 1.0's final
DEF. ``record`` wrote 15 figures to ``runs/signoff.csv`` (``--record``,
commit 2faeed5). Setup is +0.135 ns at the slow corner and hold +0.090 ns
at the fast corner, DRC has 0 markers with the kit's extra rules over 862
rules, LVS matched, the static IR drop is 0.103% (1.24 mV, at the tone
input buffers on the west edge), the ``clk`` registers on port paths lie
within 0.203 ns of their mean and the clock pin slew is 80.8 ps. The power
check puts the whole block at 203.43 mW over the 40 us workload (198.25 mW
in release 1.1).

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flow checks on the ECO's layout (``make check-flow``)
     - pass: no router marker, every net routed, slack +0.128 ns setup
       (slow) and +0.091 ns hold (fast) on the layout tool's calibrated
       extraction
   * - Netlist against the RTL (``make equiv``)
     - proved (exit 0) on the final netlist with the 212 gate copies
       merged back; each copy takes its gate's clock, enable and test
       enable; ``make equiv-merge-bad`` (one copy's enable swapped) failed
       as it must
   * - Clock tree report, final layout
     - ``clk`` latest 2.598 ns, skew 0.554 ns at the slow corner; ``hclk``
       latest 0.911 ns, skew 0.050 ns; clock pin slew 0.087 ns at the
       typical corner
   * - Power
     - full load 98.50 and 121.81 mW (slow, typical), idle 8.01 and
       10.07 mW (8.1% and 8.3%), four QPSK 31.79 and 39.49 mW (32.3% and
       32.4%): each within the specification's shares, each above release
       1.1's (``power_1_1`` in ``signoff/pending``)
   * - Gating share, scan shift, four-state, TopMetal2
     - pass: 93.82% of flops gated, behind 547 gates; 8 chains of 1,935
       to 1,936 flops; every control output known after reset; no
       TopMetal2 shape
   * - Density, the kit's rules
     - pass: 0 rules failed, TM2.c left to the chip; the GDS without fill
       failed as it must (M1.j, M2.j and more)
   * - Port cells (``make check-ports``)
     - pass: 271 ports, farthest input cell 42.9 um, farthest output cell
       31.8 um, largest input capacitance 0.0140 pF (func and shift slow)
       and 0.0123 pF (fast)
   * - Drop-in (``make dropin-checks``)
     - pass: rows, SRAMs, supply pins and grid as in release 1.0; medians
       within 0.041 ns of release 1.0's hand-off SPEFs
   * - Timing with the metal fill (``make timing-fill``)
     - pass: setup +0.122 ns at the slow corner with the fill grounded in
       sign-off's extraction (+0.125 ns without), hold +0.075 ns; the
       layout tool's extraction with the fill grounded also reads
       +0.122 ns
   * - Fill cost on the routed layout (``make fill-cost``)
     - open, listed in ``signoff/pending`` (``fill_cost``): setup
       -0.003 ns, ``clk`` median +0.022 ns and latest +0.021 ns at the slow
       corner over the 0.02 ns limit, skew -0.001 ns, ``hclk`` +0.003 ns
   * - Hand-off wrapper (``make handoff-wrapper``)
     - pass: every model within 2.01 ps of the block on every port; the
       model with ``llr_valid`` 10 ps late failed as it must
   * - Reset runs, RTL assertion bad inputs, lane testbench, pointer
       recovery
     - pass: every reset run, each RTL assertion on its bad copy, the
       lane testbench (74 cycles in every case) and both pointer recovery
       runs as they must

Median clock insertion (``make check-insertion``; ``make
insertion-same-rc`` for the last column):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Release 1.2
     - Release 1.0, hand-off SPEF
     - Release 1.0, calibrated extraction
   * - ``clk``, slow
     - 2.222 ns
     - 2.238 ns (-0.016)
     - 2.342 ns (-0.119)
   * - ``clk``, fast
     - 0.964 ns
     - 0.923 ns (+0.040)
     - 1.033 ns (-0.069)
   * - ``hclk``, slow
     - 0.890 ns
     - 0.860 ns (+0.029)
     - 0.891 ns (-0.001)
   * - ``hclk``, fast
     - 0.404 ns
     - 0.380 ns (+0.025)
     - 0.406 ns (-0.002)

Timing models against release 1.1
---------------------------------

``make release-compare RELEASE_BASE=FOLDER`` with release 1.1's hand-off
views (run ``signoff_1_1b``) against release 1.2's (run
``hclk_root_route``, the same layout as ``signoff_1_2``) compared 4,888
figures of the four models, of which 4,860 moved. The largest moves are on
the tone inputs, whose pin capacitance fell from up to 0.2844 pF to
0.0140 pF, and on the outputs, which are now driven from their pins. The
least margin against any port budget of the specification is, per model:

.. list-table:: Least margin against the port budgets, release 1.2 (ns)
   :header-rows: 1

   * - Model
     - Input setup
     - Input hold
     - Output late
     - Output early
   * - func, slow
     - 1.348 (``llr_ready``)
     - 0.367 (``hwdata[4]``)
     - 2.730 (``llr_scheme[0]``)
     - 0.348 (``llr_data[5]``)
   * - func, fast
     - 3.062 (``llr_ready``)
     - 0.110 (``hwdata[4]``)
     - 3.663 (``llr_scheme[0]``)
     - 0.102 (``llr_data[5]``)
   * - shift, slow
     - 24.020 (``rst_n``)
     - 0.367 (``hwdata[4]``)
     - 26.243 (``hrdata[11]``)
     - 0.326 (``llr_data[5]``)
   * - shift, fast
     - 27.478 (``rst_n``)
     - 0.110 (``hwdata[4]``)
     - 28.422 (``hrdata[11]``)
     - 0.092 (``llr_data[5]``)

Every port budget is met. The per-port table is
``build/handoff_check/release/models.tsv``.

Input paths
-----------

With the buffers at the pins, the wire from each input buffer to the logic
that it feeds is the block's own. ``make -f Makefile -f checks/checks.mk
input-paths`` times each budgeted input at the slow corner on the final
layout (run ``hclk_root_route``). The worst of each group:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup slack
     - Port to buffer output
     - Buffer to register
   * - ``llr_ready``
     - 1.498 ns
     - 0.177 ns
     - 2.100 ns
   * - ``mod_scheme``
     - 2.453 ns
     - 0.239 ns
     - 0.946 ns
   * - ``tone_data``
     - 3.134 ns (``tone_data[76]``)
     - 0.295 ns
     - 1.244 ns
   * - ``tone_valid``
     - 4.282 ns
     - 0.139 ns
     - 0.259 ns
   * - ``hsel``
     - 6.042 ns
     - 0.133 ns
     - 3.000 ns
   * - ``hwdata``
     - 8.671 ns
     - 0.245 ns
     - 0.428 ns

The 27 unused inputs (24 bits of ``hwdata``, ``haddr[1:0]`` and
``htrans[0]``) have a buffer and no timed path.

Hold repair and the ECO
-----------------------

The ECO stage repaired on sign-off's extraction with the fill grounded, at
0.05 ns of setup and 0.02 ns of hold margin (``flow/eco.tcl``). Before
repair it read +0.122 ns of setup at the slow corner and +0.086 ns of hold
at the fast corner.

.. list-table:: Hold buffers and resized cells, every repair of the flow (flow logs)
   :header-rows: 1

   * - Stage
     - Release 1.1 hold buffers
     - Release 1.2 hold buffers
     - Release 1.1 resized
     - Release 1.2 resized
   * - Placement
     - 3
     - 6
     - 2,965
     - 2,238
   * - Clock tree
     - 616
     - 999
     - 2,093
     - 2,878
   * - Global route
     - 486
     - 194
     - 645
     - 6,719
   * - Detailed route
     - 17
     - 71
     - 19
     - 4
   * - ECO
     - 841
     - 5
     - 291
     - 11
   * - All
     - 1,963
     - 1,275
     - 6,013
     - 11,850

The global route's repair of release 1.2 also added 2,839 setup buffers,
where release 1.1's added none: it met its 0.25 ns margin on the
calibrated estimate, which reads setup 0.174 ns worse than sign-off on
average.
