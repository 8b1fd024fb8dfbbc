Metal fill
==========

Cause
-----

The kit's density rules failed on the final GDS of run ``full1`` because
the layout had no metal fill. Sign-off's DRC does not run them (it prints
``density was not checked``), so they were run by hand, and the miss stood
in ``signoff/pending`` as ``metal_density``. Global density was under 35% on
Metal1 to Metal5 and under 25% on TopMetal1 and TopMetal2, and 98 windows of
800 um were under 25% on Metal2 to Metal5.

The kit's fill generator
------------------------

The kit's ``filler.py`` (libs.tech/klayout/tech/scripts) was run first,
from the kit's folder, on the unfilled final GDS, with Activ and GatPoly
left out because they already pass:

``PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r filler.py -rd output_file=OUT.gds -rd no_activ build/flow/final/jabbah_irc_unfilled.gds``

It ran for 5 min 36 s in 5.4 GB, exited with 0 and printed::

   Skip ActGatP fill because disabled by argument
   Start filling Metal
   Start filling TopMetal
   Filling M1
   Filling M2
   Filling M3
   Filling M4
   Filling M5

Its output has the same size as its input (199,566,912 bytes) and no shape
on any filler datatype. The generator fills only the holes of the seal ring
(``EdgeSeal.holes``), and a block has no seal ring, so it drew nothing. Its
TopMetal step would also fill TopMetal2, which the chip keeps. The fill is
therefore drawn by the project's own script, ``flow/fill.py``, which the
floorplan document describes under Metal fill.

The own fill
------------

The first versions of the script were run on the same GDS and judged by
the share of the die that each layer's fill covered, as the script prints
it. A grid of 4 um squares with 1.6 um squares in what was left, 1 um from
drawn metal, covered only 2.2%, 3.3% and 2.9% of the die on Metal1 to
Metal3. With bars along the routing direction and 0.5 um of keep-out,
Metal2 reached 8.5%, or 30.9% with its drawn metal. The gaps between the
wires of Metal1 to Metal3 are mostly 2 to 3 um wide once the keep-out is
taken off, and a fixed grid lands in few of them. Tracing the free area
itself into pieces of at most 5 um raised Metal2 to 16.4% of the die.

A quick check of the fill alone (width, space and size of every fill
shape on the die, and spacing to drawn metal in six windows of 200 um) then
found three faults, each mended in the script:

- opened pieces that met at a corner left diagonal necks under 1 um (3,184
  on Metal2) and slivers as close as 0.03 um, now dropped;
- grids aligned to two free polygons that touch at a corner came 0.1 to
  0.4 um apart (75 pairs on Metal4, 29 on Metal5), now dropped too;
- pieces with holes were passed on without their holes, which put four
  fill shapes over drawn Metal2 in the six windows; holes are now kept.

That check was a scratch script and is not part of the project. After the
three fixes it found nothing, and sign-off's DRC below is the judgement.

``make finish`` now merges the GDS as ``final/jabbah_irc_unfilled.gds`` and
fills it into ``final/jabbah_irc.gds``. On the layout of ``full1`` the fill
stage ran in 116 s on four threads and 0.7 GB (``fill.log``)::

   fill: Metal1    8/22     61871 shapes    8.20% of the die
   fill: Metal2    10/22    124508 shapes   15.89% of the die
   fill: Metal3    30/22     71854 shapes   10.98% of the die
   fill: Metal4    50/22    283635 shapes   17.21% of the die
   fill: Metal5    67/22    399980 shapes   35.30% of the die
   fill: TopMetal1 126/22     31312 shapes   23.22% of the die
   fill: wrote build/flow/final/jabbah_irc.gds, 116 s

The filled GDS is 264,980,368 bytes, against 199,566,912 without fill.

Density
-------

The kit's density rules ran on the filled GDS in 13 min 25 s and 2.9 GB:

``python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=build/flow/final/jabbah_irc.gds --topcell=jabbah_irc --density_only --density_thr=4 --run_dir=build/density/fill``

::

   ERROR   | Violated rules are : {'TM2.c'}

The one marker is TopMetal2's global density, 0% against 25%, which is
left to the chip (see below). Every other rule of the deck passed: AFil.g
to AFil.g3, GFil.g, M1.j to M5.k, M1Fil.h to M5Fil.k, TM1.c, TM1.d, TM2.d,
LBE.i and the slit rules Slt.i.

The deck reports only what fails, so the figures below were measured by
``scripts/density_report.py GDS --threads 3``, which places the 35 windows
of 800 um as the deck does. On the unfilled GDS it gives the figures of the
earlier probe on ``full1`` within 0.1 point, and the same 26, 17, 20 and 35
windows under 25% on Metal2 to Metal5.

.. list-table:: Global density and 800 um windows, before (``full1``) and after fill
   :header-rows: 1

   * - Layer
     - Global, before
     - Global, after
     - Windows, before (least, under 25%)
     - Windows, after (least, most)
     - Rule
   * - Activ
     - 36.07%
     - 36.07%
     - 31.48%, 0
     - 31.48%, 38.50%
     - 35% to 55% global, 25% to 65% in a window
   * - GatPoly
     - 19.29%
     - 19.29%
     - 17.94%
     - 17.94%, 21.55%
     - at least 15% global
   * - Metal1
     - 32.63%
     - 40.83%
     - 31.23%, 0
     - 38.84%, 43.19%
     - 35% to 60% global, 25% to 75% in a window
   * - Metal2
     - 22.40%
     - 38.28%
     - 10.30%, 26
     - 32.04%, 41.74%
     - as Metal1
   * - Metal3
     - 27.47%
     - 38.45%
     - 15.13%, 17
     - 30.33%, 45.30%
     - as Metal1
   * - Metal4
     - 23.73%
     - 40.94%
     - 6.98%, 20
     - 32.80%, 46.61%
     - as Metal1
   * - Metal5
     - 11.24%
     - 46.54%
     - 5.12%, 35
     - 37.06%, 54.00%
     - as Metal1
   * - TopMetal1
     - 15.73%
     - 38.95%
     - 15.53%
     - 38.50%, 39.40%
     - 25% to 70% global
   * - TopMetal2
     - 0%
     - 0%
     - 0%
     - 0%, 0%
     - 25% to 70% global, fails

Activ and GatPoly pass without fill, so none is drawn on them. TopMetal2 is
kept for the chip, which routes over the block on it: the block draws no
shape there, and the chip's own TopMetal2 fill must bring the layer to 25%
while keeping TM2.bR. The project's TopMetal2 check passes on the filled
GDS (``no shape on TopMetal2 (layer 134)``) and still fails its bad input.

DRC and LVS
-----------

``signoff run signoff/jabbah_irc.toml --only drc,lvs -j 4 --out build/signoff/fill``
on the filled GDS, with the database, DEF and netlist of ``full1``, started
at 23:14. LVS passed as on the unfilled GDS::

   PASS  lvs          11 of 11 items passed, 1984 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)

The run then ended without a verdict. At about 00:12, with LVS passed and
seven of the nine DRC parts done, it was stopped, with its two remaining
KLayout workers, to leave the machine's memory to the whole sign-off run of
the final layout (``signoff_final``), whose DRC judges the filled GDS in
full. The parts that finished found no marker:

.. list-table::
   :header-rows: 1

   * - DRC part
     - Rules
     - Markers
   * - ``extra1`` to ``extra4``
     - the kit's maximal rule set, parts 1 to 4
     - 0
   * - ``extra5``
     - maximal rules on metal, among them M1Fil.a1 to M5Fil.d, TM1Fil.a,
       TM1Fil.b and TM1Fil.d
     - 0
   * - ``front``, ``wells``
     - the main deck's front-end and NWell rules
     - 0
   * - ``extra0``
     - maximal front-end rules (NWell to Pad)
     - did not finish
   * - ``back``
     - the main deck's back-end rules, among them MFil.c and MFil.a2
     - did not finish

``extra0`` judges only layers that the fill does not touch, and it passed
on the same shapes in ``full1``. The back-end rules of the main deck that
bear on metal and fill were then run by hand with the kit's runner, from
the kit's folder, on the filled GDS:

``python3 run_drc.py --path=build/flow/final/jabbah_irc.gds --topcell=jabbah_irc --table=metal1 --table=metaln --table=metalnfiller --table=topmetal1 --table=topmetal1filler --mp=4 --disable_extra_rules --no_density --run_dir=build/drc_metal/run``

It ran for 7 min 29 s in 3.7 GB and found no marker in the five tables
(Metal1, Metal2 to Metal5, their fill with MFil.c and MFil.a2, TopMetal1,
and its fill with TM1Fil.c and TM1Fil.a1)::

   INFO    | ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅

The back-end deck's rules on vias, passivation and pads were not run again,
and the fill draws no via. A whole ``--only drc`` run on the filled GDS is
still to be made, since it takes over an hour, and so is the whole sign-off
run with fill.

While the run reads the filled GDS, KLayout warns ``Record length larger
than 0x8000 encountered: interpreting as unsigned`` in the top cell of
sign-off's own copy of it (``drc/checked.gds``), which ``full1`` did not.
The fill's own polygons have 28 points at most, so the long records come
from that copy, and KLayout reads them.

Extraction
----------

The fill is not seen by any extraction. The flow's SPEF is written by
``extract_parasitics`` in the detailed routing stage, from the routed
database, and the finish stage copies it. Sign-off extracts afresh, but
from ``files.def``, which it reads into a database. The fill exists only in
the GDS, so both SPEFs, and every timing and power figure of ``full1``, are
without it.

What is left unmodelled is the capacitance that the floating fill adds to
each wire: to fill of its own layer at 0.5 um or more beside it (on Metal1
to Metal3 the fill follows the free area into most gaps), and to the fill of
the layers above and below, where it covers 8% to 35% of the die. That
raises the capacitance of signal nets and so their delay and slew. It was
not measured, so the setup slack of +0.090 ns at the slow corner and the
hold slack of +0.027 ns at the fast corner are figures without fill. Setup
is the side at risk, since added capacitance slows the late paths. To
measure it, the fill would have to enter the database (as DEF fill) and
be extracted with the wires, which neither extraction step does yet.
The run record Timing with the metal fill has since done so on the final
layout.

What was not run
----------------

Timing, power, IR drop and the other sign-off checks were not rerun, since
they read the database, which the fill does not change. The LEF abstract
carries no fill, so the parent's own fill is not kept out of the block by
it.

Fill off the manufacturing grid
-------------------------------

The first whole sign-off run of the final layout (``signoff_final_offgrid``,
``runs/signoff_final.rst``) judged the filled GDS in full, and the main
deck's back-end part found 1,534,490 markers, all in the off-grid rules of
the fill layers, which the hand-run tables above had not included::

   1030960 metal5_filler_Offgrid
    370412 metal4_filler_Offgrid
    111000 topmetal1_filler_Offgrid
      8939 metal2_filler_Offgrid
      7166 metal3_filler_Offgrid
      6013 metal1_filler_Offgrid

``fill_region`` aligns the grid of fill shapes to each free polygon on its
own, at any database unit, while the kit's grid is 5 nm. ``flow/fill.py``
now snaps the fill to 5 nm before it drops the shapes that break the width
or space rules. A count of the fill vertices off the 5 nm grid gave
1,534,490 on the old fill, equal to the markers, and 0 on the snapped fill,
whose densities are those of the old one to 0.01 point. The whole run
``signoff_final`` then judged the snapped fill.
