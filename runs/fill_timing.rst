Timing with the metal fill
==========================

Release 1.0 draws its metal fill (Metal1 to TopMetal1) into the GDS alone,
after the last stage of the layout. The flow's SPEF is extracted before
that, and sign-off extracts from ``files.def``, so no timing of the release
saw the fill. Run ``signoff_final`` left +0.158 ns of setup slack at the slow
corner and +0.041 ns of hold slack at the fast one. Run ``fill_timing`` times
the final layout of that run again with the fill of its final GDS, which is
the hand-off GDS of release 1.0 (MD5 ``609bc3d191c55ae86e2be1188117c7e6``).

What sign-off's extraction sees
-------------------------------

``signoff help timing`` says that parasitics are extracted afresh, and
``signoff help layout`` that the checks read the DEF into a database. The
run folder of ``signoff_final`` shows the step: the DEF is read into an
OpenROAD database and extracted by ``extract_parasitics`` with the kit's
``IHP_rcx_patterns.rules`` and the technology LEF's cut resistances, and the
slow and fast corners scale the capacitance by 1.12 and 0.88.

``make timing-fill-probe`` writes a small DEF, two Metal2 wires 80 um long
and 2.4 um apart with a Metal2 fill bar between them and 35 Metal3 bars
across both, in three forms, and extracts each with sign-off's extraction
and with the layout tool's. The capacitance of one wire:

.. list-table:: Probe, capacitance of net ``a`` (run ``fill_timing``)
   :header-rows: 1

   * - Fill
     - Sign-off's extraction
     - Layout tool's extraction
   * - none
     - 6.63 fF
     - 6.65 fF
   * - DEF ``FILLS`` section (fill shapes in the database)
     - 6.63 fF
     - 7.97 fF
   * - special wiring of a ground net
     - 10.17 fF
     - 10.13 fF

Sign-off's extraction ignores fill shapes, whether they come from a DEF
``FILLS`` section or are written into the database before extraction, and
it takes the wires of a supply net as grounded metal. Fill drawn into
``files.def`` would therefore be seen only as grounded metal, and only as a
ground net of 1.1 million shapes that reaches no supply pin, which the grid
and routing checks would then judge. That was not tried. The layout tool's
extraction takes fill shapes as floating metal: the fill adds less than a
grounded one, and it couples the two wires (0.37 fF at each end) where they
had no coupling before. The project therefore extracts the fill itself.

Method
------

``scripts/fill_def.py`` reads the fill (datatype 22 of each layer that the
platform's layer map lists as FILL) from the final GDS, cuts every polygon
into rectangles and stops unless the rectangles cover exactly the fill. It
writes two copies of the final DEF:

- ``floating.def``, with the fill as a ``FILLS`` section;
- ``grounded.def``, with the fill as the special wiring of a ground net
  ``fill_ground``. The layout tool's DEF reader needs one even side on such
  a rectangle, so 67,812 rectangles of Metal1 to Metal3 whose sides are
  both odd multiples of 5 nm are made 1 nm wider there (122.5 um2 in all,
  0.002% of the fill).

``flow/fill_extract.tcl`` counts the fill that each program has read, layer
by layer, and stops unless count and area equal the GDS's. Both programs
extract with the same rules (the platform's ``rcx_patterns.rules``, which is
the kit's file) and the LEF's cut resistances. On the DEF without fill,
sign-off's extraction repeats the SPEF of ``signoff_final`` to the byte.
The fill of the final GDS:

.. list-table::
   :header-rows: 1

   * - Layer
     - Polygons
     - Rectangles
     - Area
   * - Metal1
     - 61,835
     - 73,673
     - 546,104 um2
   * - Metal2
     - 120,030
     - 245,540
     - 1,009,663 um2
   * - Metal3
     - 73,736
     - 117,530
     - 763,338 um2
   * - Metal4
     - 261,493
     - 261,493
     - 1,071,969 um2
   * - Metal5
     - 405,905
     - 405,905
     - 2,372,832 um2
   * - TopMetal1
     - 30,600
     - 30,600
     - 1,499,400 um2

Five extractions are timed: sign-off's without fill and with the fill
grounded, and the layout tool's without fill, with the fill floating and
with it grounded. ``flow/spef_corner.py`` scales each to the slow and fast
corners as sign-off does, and ``flow/fill_timing.tcl`` times each corner in
a session of its own with that corner's libraries, reads the parasitics
before the constraints, and reads ``constraints/func.sdc``,
``capture.sdc`` or ``shift.sdc`` with propagated clocks. The timer is the
layout tool's. On sign-off's extraction without fill it gives the hold
slacks of ``signoff_final`` to 0.3 ps, and the functional setup slack at
the slow corner 11 ps lower (+0.147 against +0.158 ns) on the same path,
from lane 0's covariance SRAM (``u_lane0.u_cov_lo.u_macro/B_DOUT[11]``) to
``u_lane0.u_cov_lo.rd_data[11]``.

Commands, on the build folder of release 1.0 and the committed scripts::

   make timing-fill        # about 11 min with every extraction, 43 s when nothing changed
   make timing-fill-bad    # 20 s

Sign-off's extraction takes 1 min 27 s without fill and 4 min 36 s with
it, on one core, the layout tool's 7 to 15 s. No step took more than
1.5 GB.

Results
-------

The report (``build/flow/fill_timing/report.txt``) in slack, ns. The
estimate for floating fill adds the change that floating fill makes in the
layout tool's extraction to sign-off's extraction without fill.

.. list-table:: Setup slack, ns (run ``fill_timing``)
   :header-rows: 1

   * - Corner, mode
     - Sign-off's, no fill
     - Sign-off's, grounded fill
     - Layout tool's, no fill
     - Layout tool's, floating fill
     - Layout tool's, grounded fill
     - Estimate, floating fill
   * - slow, func
     - +0.147
     - **+0.040**
     - +0.034
     - -0.047
     - -0.102
     - +0.067
   * - slow, capture and shift
     - +21.937
     - +21.416
     - +21.821
     - +21.510
     - +21.257
     - +21.626
   * - fast, func
     - +2.873
     - +2.718
     - +2.856
     - +2.787
     - +2.699
     - +2.803
   * - fast, capture and shift
     - +26.724
     - +26.561
     - +26.692
     - +26.595
     - +26.515
     - +26.626

.. list-table:: Hold slack, ns (run ``fill_timing``)
   :header-rows: 1

   * - Corner, mode
     - Sign-off's, no fill
     - Sign-off's, grounded fill
     - Layout tool's, no fill
     - Layout tool's, floating fill
     - Layout tool's, grounded fill
     - Estimate, floating fill
   * - slow, every mode
     - +0.195
     - +0.184
     - +0.200
     - +0.196
     - +0.171
     - +0.191
   * - fast, func
     - +0.058
     - +0.048
     - +0.058
     - +0.060
     - +0.051
     - +0.060
   * - fast, capture and shift
     - +0.041
     - **+0.048**
     - +0.050
     - +0.060
     - +0.051
     - +0.050

The shift mode's hold at the slow corner is 0.1 ps under the others'.

With the fill grounded in sign-off's extraction, every slack is positive:
setup +0.040 ns at the slow corner, hold +0.048 ns at the fast one. The
setup path is then lane 1's demapper, from
``u_lane1.u_combiner.u_demap.stage1_recip[4]`` to ``stage2_product[2][43]``,
which was second in ``signoff_final`` at +0.162 ns. It is about 50 cells
deep behind buffer trees on the reciprocal's bits, so capacitance on many
nets adds up along it. Grounded fill costs it 0.121 ns in sign-off's
extraction (from +0.161 to +0.040 ns in the layout tool's timer), and the
layout tool's extraction gives 0.080 ns for floating fill and 0.135 ns for
grounded fill.

The layout tool's extraction misses setup with fill, on the same path:

- floating fill: -0.047 ns, one end, ``stage2_product[2][43]``;
- grounded fill: -0.102 ns on five ends, ``stage2_product[2][43]``,
  ``[2][42]`` (-0.041) and ``[2][44]`` (-0.035) of the same path, and lane
  0's ``u_cov.out_side[11]`` to ``u_weight.stage1_g[1][26]`` (-0.052) and
  ``u_cov.out_side[2]`` to ``u_weight.stage1_g[0][26]`` (-0.006).

That extraction reads 4.3% more capacitance than sign-off's without fill,
and its setup slack without fill is already +0.034 ns where sign-off's
extraction gives +0.147 ns. The fill's own share is what the release has
to cover, and on sign-off's extraction it is covered.

.. list-table:: Capacitance of all nets (run ``fill_timing``, nominal)
   :header-rows: 1

   * - Extraction
     - Total
     - Over no fill
     - Median net over no fill
   * - Sign-off's, no fill
     - 1,129.5 pF
     -
     -
   * - Sign-off's, grounded fill
     - 1,243.4 pF
     - +10.1%
     - +5.9%
   * - Layout tool's, no fill
     - 1,178.5 pF
     -
     -
   * - Layout tool's, floating fill
     - 1,251.5 pF
     - +6.2%
     - +3.8%
   * - Layout tool's, grounded fill
     - 1,302.3 pF
     - +10.5%
     - +6.1%

In the layout tool's extraction no net has less capacitance with floating
fill than without, or more than with grounded fill.

The check
---------

``make timing-fill`` runs the probe, the extractions and the 30 timing
sessions, writes the report and exits with 1 when a setup or hold slack on
sign-off's extraction with the fill grounded is negative, and with 2 when
a table, figure or net's parasitics is missing. Grounding the fill can only
add capacitance to a net, so for setup it bounds the floating fill from
below in slack, on the extraction that sign-off uses. Hold is bounded by
neither, since the fill slows the clock tree too. Here it rose at the fast
corner in every form of the fill. ``make signoff`` runs the check and its
bad inputs.

``make timing-fill-bad`` cuts the ``clk`` period of the functional mode
from 8.928 to 7.928 ns (``checks/bad_input period-cut``), times that mode
at the slow corner on sign-off's extraction with grounded fill, and
requires the report to fail. It did::

   FAIL: sign-off extraction with the fill grounded, setup -0.960 ns (slow func), hold +0.048 ns (fast capture)
   FAIL: slow func setup -0.960 ns, from u_lane1.u_combiner.u_demap.stage1_recip[4]$_DFF_P_/Q to u_lane1.u_combiner.u_demap.stage2_product[2][43]$_DFF_P_/D

It also requires ``scripts/fill_def.py`` to fail on the GDS without fill
(``fill_def: FAIL, no fill in build/flow/final/jabbah_irc_unfilled.gds``),
which it did.

What the extraction leaves out
------------------------------

- Sign-off's extraction cannot take the fill as floating metal, so the
  check rests on grounded fill, and the floating figures come from the
  layout tool's model alone, which was not compared with a field solver.
- The timer counts every coupling as grounded, with or without fill, so
  coupling through the fill between neighbours is counted as load and no
  crosstalk is timed.
- Cells and SRAMs are extracted from their LEF pins and obstructions, not
  from their drawn metal, which the fill keeps 0.5 um from.
- The chip's wires and fill on TopMetal2 over the block are not there.
- The RC corners are the nominal extraction scaled by 1.12 and 0.88, with
  no variation of their own for the fill.
- Power, IR drop, the clock tree figures and the hand-off SPEF and Liberty
  models were not remade with fill, and sign-off itself still times the
  layout without it.
