Floorplan and placement
=======================

jabbah_irc is laid out as one flat block. Its ten SRAMs line the two long
edges and the west end, and the standard cells fill the cross-shaped space
between them. Lane 0 owns the north half and lane 1 the south half, drawn as
mirror images. The flow is driven by ``make`` from the project root, and the
programs behind each step are listed in ``tools/README.rst``.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result in ``build/flow``
   * - ``make synth``
     - ``tools/synth.tcl``
     - ``synth/jabbah_irc.v`` and its area, cell and path reports
   * - ``make floorplan``
     - ``flow/floorplan.tcl``
     - ``floorplan/jabbah_irc.{odb,def,v}``: outline, SRAMs, pins, scan flops,
       power grid
   * - ``make place``
     - ``flow/place.tcl``
     - ``place/jabbah_irc.{odb,def,v}`` with the chains stitched, and timing
       reports in ``place/`` and ``place/unrepaired/``
   * - ``make picture``
     - ``flow/picture.tcl``
     - ``doc/layout_placed.png``
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.tcl``
     - a pass or FAIL line for each rule, exit 1 on any failure
   * - ``make early``
     - ``signoff/jabbah_irc.toml``
     - the early sign-off of constraints on the placed DEF

Each stage writes a DEF beside its ``.odb``, and each stage starts from the
database of the stage before it, so you only rerun what changed. The
settings of every stage are in ``flow/settings.tcl``, grouped by stage. Set
``FLOW_RESULTS`` and ``FLOW_NETLIST`` to run the layout scripts on another
netlist in another folder.

Outline
-------

The outline is sized from the standard-cell area of the netlist, with every
flop counted as its scan twin, because scan flops are swapped in before the
grid is built. Utilization is the cell area over the rows that are left once
the SRAMs and their halos are cut out of the core, 62% at the floorplan.
The die is 1.4 times as wide as it is high. ``flow/floorplan.tcl`` searches
for the die width at which

``cell area with scan / (core area - SRAMs with halos) = 0.62``

with the SRAMs placed by the rules below for each trial size, and then rounds
the core to whole sites (0.48 um) and rows (3.78 um). The core margin is
10.08 um at the sides and 11.34 um at top and bottom.

The first synthesis of the full RTL gave these figures (run records in
``runs/``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, registers
     - 156,619, 22,748
   * - Standard-cell area without scan
     - 2,405,231 um2
   * - Scan flops, area with scan
     - 22,742, 2,736,162 um2 (14.6 um2 more a flop)
   * - SRAM area
     - 2,641,231 um2
   * - Halo area cut from the rows
     - 298,000 um2
   * - Rows at 62%
     - 4,403,304 um2
   * - Core
     - 3210.72 x 2286.90 um
   * - Die
     - 3230.88 x 2309.58 um, 7.46 mm2

Note that the die is over the 7 mm2 outline limit. The plan assumed about
110,000 cells, which gave 2.93 x 2.10 mm. At the present cell count the
outline stays under 7 mm2 only at about 69.5% utilization, or with about 11%
less cell area at 62%. ``make check-floorplan`` fails on the outline until
one of the two changes.

SRAM placement
--------------

The SRAMs are found in the netlist by master and path
(``u_laneL.u_KIND.u_macro``), and the floorplan stops if any of the ten is
missing or of the wrong master. Their pins are all on one edge, which is the
bottom edge in the LEF (R0).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lane 0
     - Lane 1
     - Place
   * - ``u_sym_lo``, ``u_sym_hi`` (2P 1024x32)
     - R0
     - MX
     - West end of the long edge, side by side with a 20 um gap, pins toward
       the middle of the die
   * - ``u_cov_lo`` (2P 1024x32)
     - R0
     - MX
     - East end of the long edge, pins toward the middle
   * - ``u_cov_hi`` (2P 1024x32)
     - MX
     - R0
     - Under ``u_cov_lo``, mirrored, pins facing it across a 120 um channel
   * - ``u_chan`` (1P 1024x64)
     - MX
     - R0
     - West edge, either side of a 120 um corridor at mid-height, pins toward
       the lane's own logic

Every SRAM has a 20 um halo in which no row is left, except where it meets
the core edge. The covariance channel therefore keeps 80 um of rows for the
read-modify-write logic between the two halos, and the corridor keeps 80 um
for the input tags. Macros are placed at exact coordinates, so the core edge
and the halos stay where the sizing put them.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
   * - ``tone_*``
     - west
     - the corridor between the two channel-estimate SRAMs
   * - ``clk``, ``rst_n``
     - west
     - 40 um just above lane 1's symbol buffers (the south-west corner)
   * - ``mod_*`` and AHB-Lite, ``hclk`` and ``hresetn`` with them
     - north
     - between lane 0's symbol buffers and its covariance SRAM
   * - ``llr_*``
     - east
     - between the two covariance stacks
   * - ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - south
     - 200 um at the middle of the free stretch

Pins are on Metal3 on the west and east edges and on Metal2 on the north and
south edges, two tracks apart.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width
     - Pitch
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 3.78 um
   * - TopMetal1
     - upright straps over the whole core, SRAMs too; the block pins of VDD
       and VSS
     - 3.0 um
     - 37.5 um
   * - Metal5
     - stripes across each SRAM, joined to its Metal4 pins below and to the
       TopMetal1 straps above
     - 2.0 um
     - 25.2 um

``VDDARRAY!`` joins ``VDD``. Nothing is drawn on TopMetal2, and signals are
routed on Metal1 to Metal5 only.

The Metal1 rails are fed only where a strap crosses them, so most of the
drop lies on the rails halfway between two straps, and it grows with the
square of the strap pitch. At a 75 um pitch the placement stage's estimate
read 6.6% on VDD, in the dense covariance logic, and at 37.5 um it reads
about 2.5% (limit 3%). The via stacks from Metal1 to TopMetal1 block the
same share of Metal2 to Metal5 at either pitch, because the straps were made
half as wide. The estimate runs at the slow supply (1.08 V) with the timer's
default activity, which overstates deep arithmetic. Sign-off judges the drop
at the typical corner with the testbench's activity, so rerun it there
before you narrow the grid.

Scan
----

Before the grid is built, every flop is swapped for its scan twin under its own name
(``dfrbpq`` to ``sdfrbpq``, ``dfrbp`` to ``sdfrbp``), with ``SCE`` on
``scan_en``. The first stage of each synchroniser (``*.meta``) stays a plain
flop, because a scan path into it would be a second reader of the crossing.
After a first global placement, the flops are cut into eight upright strips
of equal count. Each chain climbs the left half of its strip and comes down
the right half in 40 um bands, so that it starts and ends near the scan pins
on the south edge. ``scan_out[i]`` is driven through a buffer of its own,
and the tie cell that the RTL puts on it is removed. Placement then runs
again, timing-driven, with the chains in.

Placement
---------

``flow/place.tcl`` buffers the ports, ``test_mode`` and ``scan_en`` too,
places for timing at 70% density, repairs slew, load and fanout (with a
buffer tree on ``scan_en``), legalizes, reports the timing as placed in
``place/unrepaired/`` and then repairs setup once before the final reports.
Timing is at the slow corner (1.08 V, 125 C) with ideal clocks, the 5%
derates on cells and nets, 0.27 ns of setup uncertainty, the scan flops and
the clock gates of the RTL. Last, the static drop on VDD and VSS is estimated
and the voltage of every supply pin is written to ``place/VDD.voltage.csv``
and ``place/VSS.voltage.csv``.

``units.rpt`` groups the setup endpoints with less than 0.3 ns of slack by
the units (first two levels of the instance path) of their start and end.
Use it to see which RTL unit holds the late paths, and ``unit_paths.rpt``
for the worst path of each pair.
