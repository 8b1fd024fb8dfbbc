Decap and spare cells
=====================

Release 1.0 had no decap and no spare cells. Decap was left out because
the kit's rule M1.b failed where decap cells were dropped into a routed
layout, and a later metal-only change had no cells to use. Release 1.1
adds both to the layout flow of the same RTL (b4603df), with the same
outline and pins.

What was added
--------------

``flow/spares.tcl`` runs in the placement stage, after the scan stitch and
before the timing-driven placement. It lays a group of spare cells on every
point of a 128.52 um grid that has rows for it: an inverter, a buffer,
NAND2, NOR2, AOI21, OAI21, XOR2, MUX2, a reset flop without scan
(``sg13g2_dfrbpq_1``) and a clock gate (``sg13g2_slgcp_1``), with every
input tied low by the group's own ``sg13g2_tielo`` cells and every output
open. The groups are fixed, and all spares but the flops are
``dont_touch``. ``flow/decap.tcl`` runs in the detailed-route stage before
the fill and the router, and puts ``sg13g2_decap_8`` and ``sg13g2_decap_4``
into the row gaps within 10 um of the clock tree's last stages and of the
multiplier logic of the weight units and combiners. The floorplan document
gives the rules under Spare cells and Decap.

Run ``decap_spares``
--------------------

``make finish`` on this branch, in a copy of release 1.0's build. Synthesis
was reused, and every layout stage from the floorplan on ran again because
``flow/settings.tcl`` changed. The floorplan came out as release 1.0's
(die 3016.80 x 2154.60 um, rows 3,443,223 um2). The stages reported::

   spares: 258 groups of 3612 cells on a grid of 24 x 17, 30 moved off their grid point, 150 skipped for want of rows
   spares: 48216 um2 of cells, listed in build/flow/place/spare_cells.csv
   decap: 55513 cells of multiplier logic, 2845 cells of the clock tree's last stages
   decap: 28155 cells (sg13g2_decap_4 9710 sg13g2_decap_8 18445), 304738 um2, 1118.4 pF of gate capacitance
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 wiring faults

``make spare-distance`` on the placed DEF gave::

   spare_distance: 258 groups, 150295 cells measured
   spare_distance: mean 48.7 um, largest 89.6 um (_129322_ to spare_15_1), 0 cells over 100 um

and ``scripts/spare_distance.tcl`` on the final DEF gave the same largest
distance (89.6 um) over 156,915 cells. All 3,612 spares are at the same
places in the final DEF as in ``doc/spare_cells.csv``, and their 1,032 tie
nets reach spare pins alone. A grid of 120.96 um gave 300 groups and 88.3 um,
and one of 136.08 um gave 228 groups and 107.5 um, with 20 cells over
100 um, so the 128.52 um grid was kept.

The timing repair after detailed routing took 20 of the 28,155 decap cells
out and its refill placed 6, so the final layout holds 18,432
``decap_8`` and 9,709 ``decap_4`` (28,141 cells, 304,565 um2). Their gate
capacitance is 1,117.7 pF and their leakage, from the Liberty's
``cell_leakage_power``, 4.6 uW at the slow corner, 18.4 uW at the typical
and 68.4 uW at the fast one. The typical figure is about half of release
1.0's whole leakage in sign-off's power run (38.8 uW), and 0.009% of its
power (214.10 mW). The capacitance is the gate area of each cell's two
transistors in the kit's cell netlist times the oxide capacitance from the
models' oxide thickness, 24.0 fF for ``decap_4`` and 48.0 fF for ``decap_8``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``signoff_final``)
     - Release 1.1 (``decap_spares``)
   * - Placed cells, no fill or decap (sign-off)
     - 156,885
     - 160,527, with 3,612 spares
   * - Cell area, no fill or decap (sign-off)
     - 2,399,865 um2
     - 2,451,911 um2
   * - Rows used at placement (``make check-floorplan``)
     - 64.8%
     - 66.3%
   * - Decap cells, gate capacitance
     - 2 ``decap_4`` from the repair's refill, 0.05 pF
     - 28,141, 1,117.7 pF
   * - Setup slack after placement, slow corner, ideal clocks
     - +0.210 ns
     - +0.195 ns
   * - Setup and hold after the clock tree, slow corner
     - +0.017 ns, +0.131 ns
     - -0.020 ns (TNS -0.073 ns), +0.135 ns
   * - clk insertion delay and skew after the tree, slow corner
     - 2.312 ns, 0.227 ns
     - 2.420 ns, 0.262 ns
   * - clk insertion delay and skew on the routed layout, slow corner
       (``make clock-tree-final``)
     - 2.337 ns, 0.266 ns
     - 2.421 ns, 0.287 ns
   * - Clock pin slew on the routed layout, slow / typical / fast
     - 0.117 / 0.078 / 0.053 ns
     - 0.130 / 0.085 / 0.057 ns
   * - Setup after global routing, slow corner
     - +0.197 ns
     - +0.124 ns
   * - Routed timing of the layout tool, setup (slow) and hold (fast)
     - +0.161 ns, +0.066 ns
     - +0.072 ns, +0.085 ns
   * - Sign-off setup slack, func at the slow corner
     - +0.158 ns
     - +0.054 ns
   * - Sign-off hold slack, worst (fast corner)
     - +0.041 ns
     - +0.059 ns
   * - Router markers, sign-off's routing check
     - 0
     - 0
   * - Signal wire, of it on Metal1
     - 7,404,011 um, 188,250 um
     - 7,517,701 um, 147,868 um
   * - Flops behind clock gates
     - 95.43% (14,778 of 15,485)
     - 93.87% (14,778 of 15,743)

The spare flops are counted as ungated flops, which is what they are: their
clock pin is tied low and no gate drives it. The share stays above the 92%
of the specification.

Setup
-----

The worst setup path at sign-off is the same as in release 1.0, the read
of ``u_lane0.u_cov_lo`` into ``u_lane0.u_cov_lo.rd_data[13]``, and it lost
0.104 ns. The data path is the same (7.90 ns of SRAM access and two
inverters), but the SRAM's clock pin is now reached 0.258 ns after the
capture flop's, against 0.180 ns in release 1.0::

   2.5755 ^ u_lane0.u_cov_lo.u_macro/B_CLK (RM_IHPSG13_2P_1024x32_c2_bm_bist)
   7.9018   10.4774 ^ u_lane0.u_cov_lo.u_macro/B_DOUT[13] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
   11.2456 ^ u_lane0.u_cov_lo.rd_data[13]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.0543   slack (MET)

The spare groups are fixed before the timing-driven placement, so the cells
and the leaves around them moved, and the tree built on that placement
reaches the SRAM's leaf through nine buffers after the tap instead of eight.
The path meets with 0.054 ns. It was not tuned further.

Checks
------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make check-flow``
     - 0 failed: no constraint that matches nothing, no untimed endpoint
       (35 in func alone, as in release 1.0), no unrouted net, 0 router
       markers, setup and hold met in every mode at both corners
   * - ``make check-floorplan``
     - 0 failed, 15,479 scan flops on 8 chains of 1,934 to 1,935, no spare
       on a chain
   * - ``make equiv``
     - EQUIVALENT, exit 0, with 28,141 decap cells dropped from the netlist
   * - ``make -f Makefile -f checks/checks.mk check-gating-share``
     - PASS, 93.87%; its bad input fails at 0%
   * - ``... check-scan-shift``
     - PASS, 8 chains, 256 of 256 bits each; its bad input fails
   * - ``... check-x-after-reset``
     - PASS; its bad input fails
   * - ``signoff run signoff/jabbah_irc.toml --only placement,routing,antenna,electrical,slack,equiv -j 4 --out build/signoff/spares``
     - SIGNOFF PARTIAL, 6 passed, exit 0
   * - ``signoff run signoff/jabbah_irc.toml --early build/flow/place/jabbah_irc.def -j 4 --out build/signoff/early_spares``
     - SIGNOFF PARTIAL, exceptions, constrained (26 of 26) and sdc passed,
       exit 0

The sign-off run printed::

   PASS  placement    3 of 3 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 129 s
   PASS  electrical   28 of 28 items passed, 714 s
   PASS  slack        63 of 63 items passed, 715 s
   PASS  routing      6 of 6 items passed, 1327 s
   SIGNOFF PARTIAL jabbah_irc (not signed off): 6 passed; not run: lock, design, bench, ...

Two faults were found on the way and fixed. The first run of sign-off's
equivalence stopped at reading the netlist, because each tie net had the
name of its tie cell (``spare_0_11_tie0``), which the reader refuses. The
nets are now ``spare_C_R_lowN``, and the layout did not change. The bad
input of the gating share replaced every clock gate by a buffer and
stopped on the spare gates, whose output is open. It now leaves such gates
as they are.

DRC probe
---------

The kit's KLayout deck was run on the final GDS with the Metal1 table
alone, outside the repository's make targets:

``python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=build/flow/final/jabbah_irc.gds --topcell=jabbah_irc --table=metal1 --mp=4 --no_density --run_dir=DIR``

It ran the rules M1.a, M1.b, M1.e, M1.f, M1.g and M1.i in one KLayout
process (the one table gives the deck one part) in 7 min 10 s and 3.7 GB,
and found no marker::

   Executing rule M1.b
   KLayout DRC run for tables 'metal1' completed in 424.62 seconds
   KLayout DRC Check Passed: No DRC violations detected in the layout.

The GDS was the one that sign-off's checks above read. The first layout of
the run, before the tie nets were renamed, gave the same result.

``scripts/density_report.py`` on the same GDS gave Metal1 40.97% global
and 39.40% to 42.36% in the 800 um windows (rule 35% to 60%, and 25% to
75% in a window), against 40.8% and 38.8% least in release 1.0.

What was not run
----------------

- The whole sign-off run, and with it the full DRC deck, LVS, power, IR
  drop, the RTL comparison and structure.
  The probe above covers only Metal1.
- The power check (``check-power``), the TopMetal2 and density checks and
  the hand-off views.
- A run of the tree builder with a ``dont_touch`` spare flop: the flops
  were left free as the sign-off command's notes advise, and that case was
  not tried.
