First whole sign-off runs
=========================

RTL freeze
----------

The RTL froze at commit 941e9ba, after the reset of the LLR output stage
that the four-state check asked for. Its outline is 3039.84 x 2173.50 um
(6.607 mm2), a core of 3019.68 x 2150.82 um, and a starting utilization of
62.2% (2,209,819 um2 of cells with scan in 3,555,496 um2 of rows).

Run ``full1``: SIGNOFF PASS
---------------------------

``signoff run signoff/jabbah_irc.toml -j 8 --record --out build/signoff/full1``,
started at 18:11 on 2026-12-24 on commit 6f51a1f (the RTL of the freeze,
941e9ba) and ended at 19:34 after 4,931 s, most of them in DRC. It read the
layout that ``make finish`` built at 17:43 from commit ebc6897, whose flow,
constraints and RTL equal those of 6f51a1f (final GDS sha256 ca64cc09a0ff,
DEF eccaef53d586, synthesized netlist be98d8f2cb27). ``--record`` wrote
``runs/signoff.csv``, which the sign-off command generates and the check
``record`` compares later runs with.

Excerpt of its output (notes shortened to the ones that say what was left
out)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 30 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  placement    3 of 3 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  antenna      1 of 1 items passed, 169 s
   PASS  crossings    8 of 8 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 512 s
   PASS  electrical   28 of 28 items passed, 730 s
   PASS  parasitics   3 of 3 items passed, 732 s
   PASS  slack        63 of 63 items passed, 738 s
   PASS  corners      15 of 15 items passed, 740 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  macros       11 of 11 items passed, 1099 s
   PASS  constrained  26 of 26 items passed, 1196 s
   PASS  exceptions   3 of 3 items passed, 1196 s
   PASS  clocks       24 of 24 items passed, 1197 s
   PASS  sdc          30 of 30 items passed, 1197 s
   PASS  power        4 of 4 items passed, 1225 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  gatesim      20 of 20 items passed, 1325 s
   PASS  ir           2 of 2 items passed, 1642 s
           note: static, with ideal supplies: VDD over its 80 pin shapes on TopMetal1; VSS over its 81 pin shapes on TopMetal1
   PASS  routing      6 of 6 items passed, 1722 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  mutants      2 of 2 items passed, 1843 s
   PASS  lvs          11 of 11 items passed, 1895 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
   PASS  rtl          7 of 7 items passed, 1970 s
           note: not a full proof: 1925 of 50688 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 4931 s
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jabbah_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.090 / +2.338 / +2.963 ns
   * - Hold slack, func, slow / typical / fast
     - +0.187 / +0.075 / +0.027 ns
   * - Setup and hold slack, capture and shift, worst
     - +22.565 ns, +0.027 ns (shift, fast)
   * - Clock latency and skew of clk (sign-off's measure), slow
     - 2.176 ns mean arrival, 0.375 ns skew; port skew 0.192 ns
   * - Clock pin slew (sign-off's figure)
     - 63 ps
   * - Die, core
     - 3039.84 x 2173.50 um (6.607 mm2), 3019.68 x 2150.82 um
   * - Cells placed, cell area, SRAM area
     - 161,547; 2,461,500 um2; 2,641,231 um2
   * - Wire, vias
     - 7,662 mm (Metal2 1,719, Metal3 2,907, Metal4 1,421, Metal5 1,399;
       nothing on TopMetal1 and TopMetal2), 1,226,836 vias
   * - Power over the 40 us workload
     - 195.68 mW, of which SRAMs 86.19 mW and the clock 35.38 mW
   * - Static IR drop
     - 0.077% (0.92 mV)
   * - Coverage
     - 99.49% of lines, 98.41% of branches
   * - Mutants caught
     - 93.3% of all, 80.0% in control logic; survivors 2, 6, 93, 102, 104
       and 109, each argued in ``tb/README.rst``
   * - Bench
     - 2.0 tones a cycle, latency 73 to 80 cycles

Run ``make_signoff``: SIGNOFF PASS again
----------------------------------------

``make signoff`` ran whole on a clean clone of commit 32b3304 from 20:07 to
22:02, after the continuous integration run of that clone had built the
flow through detailed routing (commit c81978c; the commits between change
only documents). It built the final layout and views, passed the flow
check, the floorplan check, equivalence, the clock tree report on the
routed layout at the three corners (clk insertion 2.365 ns, skew 0.329 ns),
and the five own checks with the same figures as above, each bad input
caught. Its sign-off run ended::

   PASS  drc          3 of 3 items passed, 4517 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jabbah_irc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equalled that of ``full1`` (setup +0.089721 ns, hold
+0.026573 ns), as the flow runs on a fixed 8 threads.

Run ``full0``: killed
---------------------

The first whole run, started at 17:01 on the layout of commit 5739f53 (before
the freeze), failed ``structure`` on the two constant AHB outputs and 27 AHB
input bits that no register decodes, which were then listed under
``[[allow]]`` with their reasons, and passed every other check it finished.
At 18:18, while its DRC ran beside ``full1`` and the power check's
simulation build, the kernel's out-of-memory killer ended it (12 GB resident),
so it has no verdict. Two runs of the sign-off command and a netlist
simulation build do not fit in 47 GB together; whole runs are made one at a
time since.

What changed between the two
----------------------------

- The LLR output stage got its reset (commit 941e9ba, the freeze).
- The flow's clock tree: the old rule that made room for the SRAM clock pins
  hung two flops 626 and 635 um from their leaf on the frozen RTL's
  placement, and the clock tree report read 0.499 ns of clock pin slew at
  the typical corner after the tree. The new rule moves the sinks that lie
  nearest another leaf with room, and the taps' trees are clustered by
  seven (commit ebc6897). The one sink moved now lands 27 um from its
  driver.

Probes beyond sign-off
----------------------

Two decks of the kit were run once by hand on the final GDS of ``full1``
(sha256 ca64cc09a0ff), since sign-off's DRC printed ``density was not
checked`` and sign-off's antenna check reads the router's database, not the
GDS. Neither is a check of the project yet, and neither has been run on a
bad input.

The kit's antenna deck, made stricter at run time (a diode counts only on
its own net, and nets joined only through a higher metal are measured
before that metal), ran in KLayout for 45 minutes and wrote 0 markers in its
31 rule categories.

The kit's density rules (its DRC runner with ``--density_only``) ran for 22
minutes and failed with 105 markers, since the layout carries no metal fill:

.. list-table::
   :header-rows: 1

   * - Rule
     - Bound
     - Measured
   * - M1.j, M2.j, M3.j, M4.j, M5.j: global density
     - at least 35%
     - 32.7%, 22.4%, 27.5%, 23.7%, 11.2%
   * - TM1.c, TM2.c: global density
     - at least 25%
     - 15.7%, 0%
   * - M2Fil.h to M5Fil.h: metal and fill in any 800 x 800 um window
     - at least 25%
     - 26, 17, 20 and 35 windows under it on Metal2 to Metal5

This stands in ``signoff/pending`` as ``metal_density``. It needs metal fill
on Metal1 to TopMetal2 (TopMetal2 fill kept to TM2.bR), merged into the GDS,
and then the whole DRC again.
