Whole sign-off runs of the final RTL
====================================

RTL freeze
----------

The RTL froze again at commit b4603df, after two changes to the frozen RTL
of 941e9ba. The pilot schedule (design review S7) reads each data symbol's
pilots at the head of its own pass, because the ``burst`` run of the bench
and the ``interleaved`` case of the lane testbench measured 96 and 98
cycles of latency against the bound of 84 (``runs/pilot_schedule.rst``).
The second read pointer of the pass tracker and its ``lead`` counter then
served no function and were removed (design review P4). The final RTL has
136,970 cells after synthesis, the ten SRAMs among them, and 15,485
registers, against 141,500 and 15,822 at the first freeze.

The floorplan sizes the die from the cell area at the 62% target, so the
die of the final RTL is 3016.80 x 2154.60 um (6.500 mm2), 0.107 mm2 inside
the outline goal of 6,607,100 um2, with rows of 3,443,223 um2 at 62.4%
starting utilization (62.2% at the first freeze).

Continuous integration on a clean clone
---------------------------------------

``.ci/run`` with an empty ``HOME`` on a clean clone of 06555e5 (the final
RTL) built the flow through detailed routing into the build folder that the
runs below kept, and passed in about 20 minutes: the function checks of the
sign-off command (bench, coverage 99.47% and 98.28%, mutants 96.7% and
100%), the reset runs, the flow's checks, the early sign-off, the floorplan
check and the equivalence of the routed netlist with the RTL (exit 0).

Run ``signoff_final_offgrid``: DRC markers on the fill
-------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
dcd9a17 over that build folder, started at 00:12. The content stamps left
every stage up to detailed routing alone and reran the final views, the
GDS merge and the fill. Every check that ended passed, the own checks and
the reset runs included, until the main DRC deck's back-end part reported
1,534,490 markers, all in the off-grid rules of the fill layers
(``runs/metal_fill.rst``). The run was stopped at 01:40, with two parts of
the extra rules still running, and the fill was snapped to the kit's 5 nm
grid (75db6d9). At the same time ``make signoff`` was changed to run the
layout checks, the own checks and the reset runs beside the whole sign-off
run, and the own density check joined the own checks (313e4cb, 1f93000).

Run ``signoff_final``: SIGNOFF PASS
-----------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
1f93000, with an empty ``HOME``, over the same build folder, started at
01:43 on 2026-12-25 and ended at 03:08 with exit 0 (85 minutes). The
content stamps reran only the fill and what reads the GDS. The layout
checks, the own checks and the reset runs ran beside the whole sign-off run
and all passed, each own check also failing on its bad input. The
sign-off command's output, with the notes that say what was left out::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  bench        15 of 15 items passed, 38 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  structure    7 of 7 items passed, 120 s
   PASS  grid         7 of 7 items passed, 186 s
   PASS  antenna      1 of 1 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  crossings    8 of 8 items passed, 340 s
           note: mode shift only shifts scan chains, and was not searched
   PASS  equiv        6 of 6 items passed, 384 s
           note: compared only with scan_en = 0
   PASS  macros       11 of 11 items passed, 449 s
   PASS  parasitics   3 of 3 items passed, 635 s
   PASS  electrical   28 of 28 items passed, 637 s
   PASS  slack        63 of 63 items passed, 642 s
   PASS  corners      15 of 15 items passed, 642 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  gatesim      22 of 22 items passed, 949 s
   PASS  constrained  26 of 26 items passed, 1015 s
   PASS  exceptions   3 of 3 items passed, 1016 s
   PASS  clocks       24 of 24 items passed, 1018 s
   PASS  sdc          30 of 30 items passed, 1030 s
   PASS  power        4 of 4 items passed, 1115 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 1526 s
   PASS  mutants      2 of 2 items passed, 1528 s
           note: survivor 7 (all): rtl/irc_pass_queue.sv:387: u_queue.train_retire_kind[0] stuck at 0 in 'train_retire_kind == KIND_LTF2', in the logic of u_queue.raw
   PASS  ir           2 of 2 items passed, 1558 s
           note: static, with ideal supplies: VDD over its 80 pin shapes on TopMetal1; VSS over its 80 pin shapes on TopMetal1
   PASS  lvs          11 of 11 items passed, 1678 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
   PASS  rtl          7 of 7 items passed, 1861 s
           note: not a full proof: 1440 of 49677 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 4551 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS jabbah_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` was not applicable because the run wrote ``runs/signoff.csv``
(``--record``), which the commit after it holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full1`` (frozen RTL, no fill)
     - ``signoff_final``
   * - Cells after synthesis, standard and SRAM
     - 141,490 and 10
     - 136,960 and 10
   * - Die
     - 3039.84 x 2173.50 um
     - 3016.80 x 2154.60 um
   * - Setup slack, func, slow corner
     - +0.090 ns
     - +0.158 ns
   * - Hold slack, worst (fast corner)
     - +0.027 ns (shift)
     - +0.041 ns (capture and shift); func +0.059 ns
   * - Clock skew, sign-off
     - 0.375 ns
     - 0.281 ns
   * - Clock slew, sign-off
     - 63 ps
     - 58 ps
   * - Static IR drop
     - 0.077%
     - 0.084% (1.01 mV)
   * - Block power, sign-off's workload
     - 195.68 mW
     - 214.10 mW
   * - DRC markers
     - 0 (no fill)
     - 0 (with fill)
   * - Coverage, lines and branches
     - 99.49%, 98.41%
     - 99.47%, 98.28%
   * - Mutants, all and control
     - 93.3%, 80.0%
     - 96.7%, 100%
   * - Sign-off time
     - 82 min
     - 76 min (DRC)

The own checks of the same run, on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Layout checks (``make check-flow``)
     - no unmatched constraint, no untimed endpoint, no unrouted net, 0
       router violations; the layout tool's own routed timing +0.161 ns setup
       (slow), +0.066 ns hold (fast)
   * - Equivalence (``make equiv``)
     - proved, exit 0
   * - Clock tree on the routed layout
     - clk insertion 2.337 ns, skew 0.266 ns (slow); clock pin slew 0.117,
       0.078 and 0.053 ns at the slow, typical and fast corners
   * - Gated flops
     - 95.43% (14,778 of 15,485)
   * - Scan shift
     - 8 chains of 1,934 to 1,935 flops, 256 of 256 bits each
   * - Power, typical corner
     - full load 132.62 mW, idle 6.1%, four QPSK 30.9%
   * - Power, slow corner
     - full load 107.08 mW, idle 6.0%, four QPSK 30.8%
   * - Unknown outputs after reset
     - none in 3,231 ``clk`` and 1,442 ``hclk`` cycles
   * - TopMetal2
     - no shape
   * - Density (kit's rules)
     - TM2.c alone, left to the chip; the merge without fill fails 10 rules
   * - Hand-off views
     - models within 4.83 ps (slow) and 2.45 ps (fast) of the block
   * - Reset runs and their bad inputs
     - 11 runs pass, 4 bad inputs caught
   * - RTL assertions on bad inputs
     - both assertions fire

Full-load power rose from 116.38 mW (frozen RTL, typical corner) to
132.62 mW, and the ratios of idle and four QPSK fell. The pilot schedule
added a five-stage delay line on every data tone and a longer LLR FIFO, but
the rise was not traced to them by a per-unit report.

What was not run or not proved
------------------------------

- The routing log of the layout tool lists 7 wiring faults, all closed
  loops of wire that it does not count as violations; LVS and sign-off's
  routing check passed.
- No extraction sees the metal fill, so the timing above is without it.
- The mutant 7 survives, with an undecided equivalence proof.
- The die moved from the frozen outline to a smaller one, which a chip
  floorplan made for the frozen outline must take up.
