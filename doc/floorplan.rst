Layout
======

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
   * - ``make cts``
     - ``flow/cts.tcl``
     - ``cts/jabbah_irc.{odb,def,v}``, the tree report ``cts/cts.rpt``, timing
       before and after repair, and ``cts/clock_tree.rpt``
   * - ``make groute``
     - ``flow/global_route.tcl``
     - ``groute/jabbah_irc.{odb,def}``, congestion and antenna reports, timing
   * - ``make route``
     - ``flow/detail_route.tcl``
     - ``route/jabbah_irc.{odb,def,v,spef}``, router markers (``drc.rpt``),
       timing on extracted wires
   * - ``make eco``
     - ``flow/gds.py``, ``flow/fill.py``, ``scripts/fill_def.py``,
       ``flow/fill_extract.tcl``, ``flow/eco.tcl``
     - the routed layout's GDS and fill in ``route/``, its extraction with
       the fill grounded in ``route/fill/``, and ``eco/jabbah_irc.{odb,def,
       v,spef}`` repaired on that extraction, with router markers and timing
       before (``eco/before/``) and after
   * - ``make finish``
     - ``flow/finish.tcl``, ``flow/gds.py``, ``flow/fill.py``,
       ``flow/timing_model.tcl``
     - ``final/``: DEF, ``.odb``, GDS with metal fill and the merge without
       it (``jabbah_irc_unfilled.gds``), netlist, SPEF, SDC, LEF and Liberty
       at the slow and fast corners, and ``doc/layout.png``
   * - ``make handoff``
     - ``flow/spef_corner.py``, ``flow/handoff_sdc.tcl``,
       ``scripts/handoff_*``
     - ``build/handoff/``: the views for the parent, each read back once,
       with the read-back logs in ``build/handoff_check/``
   * - ``make spare-cells``
     - ``flow/spares.tcl``
     - ``doc/spare_cells.csv``, the list of spare cells that the placement
       stage writes in ``place/spare_cells.csv`` (``make finish`` makes it
       too)
   * - ``make spare-distance``
     - ``scripts/spare_distance.tcl``
     - the largest and mean distance from a cell to its nearest spare group
       in the placed DEF, in ``place/spare_distance.rpt``
   * - ``make picture``
     - ``flow/picture.tcl``
     - ``doc/layout_placed.png``
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.tcl``
     - a pass or FAIL line for each rule, exit 1 on any failure, first on
       the floorplan DEF and then on the placed one
   * - ``make check-floorplan-bad``
     - ``checks/bad_input``, ``scripts/check_floorplan.tcl``
     - the same check on two bad copies of the floorplan DEF, which must
       fail: die and east rows 96 um wider, and lane 0's channel-estimate
       SRAM upside down
   * - ``make check-flow``
     - ``scripts/check_flow.tcl``
     - PASS or FAIL for constraints, macros, supplies, wiring, router markers
       and slack of the routed layout
   * - ``make early``
     - ``signoff/jabbah_irc.toml``
     - the early sign-off of constraints on the placed DEF
   * - ``make equiv``
     - ``tools/equiv.sh``
     - the proof that the routed netlist equals the RTL, in ``equiv/``
   * - ``make test-flow``
     - all of the above but the finish
     - the flow at full size with its checks, for continuous integration

Each stage writes a DEF beside its ``.odb``, and each stage starts from the
database of the stage before it, so you only rerun what changed. The
settings of every stage are in ``flow/settings.tcl``, grouped by stage. Set
``FLOW_RESULTS`` and ``FLOW_NETLIST`` to run the layout scripts on another
netlist in another folder.

The same targets build the eight-channel configuration when you add
``DESIGN=jabbah_irc_c8`` (for example ``make DESIGN=jabbah_irc_c8 place``).
Its RTL files and defines come from ``designs/jabbah_irc_c8.json``, and its
results go to ``build/jabbah_irc_c8/flow`` with stamps of their own in
``build/jabbah_irc_c8/stamps``, so the two configurations never rebuild each
other. Plain ``make`` builds ``jabbah_irc`` from ``design.json`` into
``build/flow`` as before. The ``Makefile`` passes the name to the layout
scripts as ``FLOW_DESIGN``.

What differs between the configurations lies in a folder of its own under
``flow/``:

.. list-table::
   :header-rows: 1

   * - File
     - ``flow/jabbah_irc/``
     - ``flow/jabbah_irc_c8/``
   * - ``settings.tcl``
     - SRAM masters, release 1.0's die, the plan's gaps and the tables of
       the floorplan check
     - SRAM masters, the target utilization and aspect, the plan's gaps and
       the tables of the floorplan check
   * - ``outline.tcl``
     - release 1.0's die and core, checked against the site and row grid
     - the die sized for the target utilization (see Eight-channel
       configuration)
   * - ``sram_plan.tcl``
     - the plan below
     - the plan of the eight-channel configuration
   * - ``pins.tcl``
     - release 1.0's pin table, ``pins_1_0.tcl``
     - pins placed by region from the SRAM places

Pictures and lists that the flow commits take the configuration's suffix:
``make DESIGN=jabbah_irc_c8 picture`` writes ``doc/layout_c8_placed.png``,
and the final stage ``doc/layout_c8.png`` and ``doc/spare_cells_c8.csv``.

Outline
-------

The outline is fixed at release 1.0's, so that the block replaces release
1.0 in the chip without a change there. The die is 3016.80 x 2154.60 um
(6.500 mm2) and the core margin is 10.08 um at the sides and 11.34 um at
top and bottom, which leaves a core of 2996.64 x 2131.92 um, 6243 sites
(0.48 um) wide and 564 rows (3.78 um) high.
``flow/jabbah_irc/outline.tcl`` takes the die from
``flow/jabbah_irc/settings.tcl`` and stops if the core is not a whole number
of sites and rows, because the SRAM places and the power grid are derived
from the core.

The utilization follows from the netlist and is reported, not set. It is
the standard-cell area, with every flop counted as its scan twin, over the
rows that are left once the SRAMs and their halos are cut out of the core
(3,443,223 um2). The final RTL of release 1.0 gives 62.4%, and the larger
netlist of the first RTL freeze 64.2% (run ``dropin``). The floorplan stops
above the placement density of 70%, which a cell area of about
2,410,000 um2 with scan reaches, 12% more than the final RTL's.

Release 1.0 sized its die from the cell area instead. It searched for the
die width at which

``cell area with scan / (core area - SRAMs with halos) = 0.62``

with a 1.4:1 die and the SRAMs placed by the rules below for each trial
size, and then rounded the core to whole sites and rows. The first
synthesis of the full RTL, the synthesis of the smaller RTL that was first
routed, and that of the frozen RTL gave these figures (run records in
``runs/``):

.. list-table::
   :header-rows: 1

   * - Figure
     - First synthesis
     - First routed
     - RTL freeze
     - Final RTL
   * - Cells, registers
     - 156,619, 22,748
     - 141,273, 15,822
     - 141,500, 15,822
     - 136,970, 15,485
   * - Scan flops, standard-cell area with scan
     - 22,742, 2,736,162 um2
     - 15,816, 2,204,911 um2
     - 15,816, 2,209,819 um2
     - 15,479, 2,148,694 um2
   * - SRAM area
     - 2,641,231 um2
     - 2,641,231 um2
     - 2,641,231 um2
     - 2,641,231 um2
   * - Rows at 62%
     - 4,403,304 um2
     - 3,551,367 um2
     - 3,555,496 um2 (62.2%)
     - 3,443,223 um2 (62.4%)
   * - Core
     - 3210.72 x 2286.90 um
     - 3017.76 x 2150.82 um
     - 3019.68 x 2150.82 um
     - 2996.64 x 2131.92 um
   * - Die
     - 3230.88 x 2309.58 um, 7.46 mm2
     - 3037.92 x 2173.50 um, 6.60 mm2
     - 3039.84 x 2173.50 um, 6.607 mm2
     - 3016.80 x 2154.60 um, 6.500 mm2

The first synthesis was over the 7 mm2 outline limit. The RTL was then made
smaller, and the die of the frozen RTL passes ``make check-floorplan`` with
0.39 mm2 to spare. The final RTL (b4603df), with the pilot schedule, has
3.2% fewer cells, so its die came out 23.04 um narrower and 18.90 um lower
than the frozen RTL's, 0.107 mm2 less, still 1.4:1, with the same core
margins. The figures of this column are from run ``signoff_final``, and its
die is the one that is now fixed. Sized from the cell area, the outline would
move again with any change of the RTL, and the pins and SRAMs with it.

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

Every signal pin is placed where release 1.0 has it, with the same layer,
shape and centre, and fixed there. ``flow/jabbah_irc/pins.tcl`` reads them
from ``flow/jabbah_irc/pins_1_0.tcl``, a table of ``place_pin`` commands for
the 273 signal pins, edge by edge in order along each edge. The floorplan stops on a port
that the table lacks. ``make pin-table`` writes the table from release
1.0's final DEF, and you only rerun it to take the pins of another release.

Release 1.0 placed the pins for short wires within these stretches of the
edges, which the table keeps:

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
on the south edge. Each chain starts behind the port buffer of ``scan_in[i]``
and ends on the port buffer of ``scan_out[i]`` (see Port buffers), and the
tie cell that the RTL puts on ``scan_out[i]`` is removed.

Every ``hclk`` flop goes to one chain, the one whose strip lies nearest
their median x, and that chain has as many fewer ``clk`` flops. It takes
them in one run at the top of its climb, in 40 um bands from the north, so
every other chain holds ``clk`` flops alone. Each of its two crossings
passes through a lockup latch (``scan_lockup_<chain>_<n>``, an
``sg13g2_dllrq_1`` with its reset tied high by ``scan_lockup_tie_<chain>_<n>``).
The latch is clocked by the launching flop's clock net and is open while
that clock is low, so it holds the bit through the high phase. Placement
then runs again, timing-driven, with the chains in. Because the placer
draws each latch toward the far end of its link, the latch and its tie are
moved back onto the launching flop before legalization, so that the latch
shares that flop's clock leaf.

Placement
---------

``flow/place.tcl`` fixes the port buffers at the pins before the first
global placement, adds the spare groups after the chains are stitched,
places for timing at 70% density, repairs slew, load and fanout (with a
buffer tree on ``scan_en`` behind its port buffer), legalizes, reports the timing as placed in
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

Port buffers
------------

Every signal port except ``clk`` and ``hclk`` has one buffer at its pin: an
input drives exactly one buffer, and an output is driven by one.
``flow/port_buffers.tcl`` inserts them before the first global placement,
places each on the free row sites nearest its pin, and fixes it there. The
ports farthest from a free row are placed first, so the pins beside an SRAM
halo or a row end get the nearest sites and a dense group spreads into
columns. The buffer and the net between it and the pin are ``dont_touch``,
so repair can neither move nor resize the buffer nor put a cell in front of
it. Everything behind the buffer is left to repair, which builds the
``scan_en`` tree there. The flow stops if a buffer finds no site within
50 um (``port_buffer_reach``) or if a port net holds any other cell.

Both kinds use ``sg13g2_buf_4``. Its input is 0.0035 pF at the slow corner,
which leaves 0.0165 pF of the 0.02 pF input limit for at most 50 um of
wire. ``buf_8`` (0.0080 pF) would leave about half of that. The same cell
drives an output's 0.02 pF or 0.04 pF load with a short wire, well inside
its 1.2 pF limit.

The 93 ``tone_*`` pins are the densest group. They span 118 um of the west
edge (y = 1018.08 to 1136.52 um), but the corridor between the two
channel-estimate SRAMs leaves only 20 rows (y = 1039.50 to 1115.10 um) once
the halos are cut out. A ``buf_4`` is 3.84 um (8 sites) wide. The pins
beyond either end of the corridor take the end rows, up to 8 buffers deep
from the core edge, and the rows in the middle hold one or two, so the group
has the shape of a V. The farthest buffer is ``tone_data[33]``'s, 42.9 um
from its pin.
On the north edge the 67 ports between x = 1421.76 and 1492.80 um fill up to
six rows below the pins, because the rows end at the SRAM halo just west of
them. The 27 ports at the east end of that edge (x = 2261.76 to 2301.12 um)
meet the other end of the same rows.

Distance is measured from the centre of the pin to the centre of the cell,
along x plus along y. ``make check-ports`` measures it on the final DEF and
reads each input's capacitance from the four timing models, and the
run record "Port buffers" gives the figures.

Spare cells
-----------

Spare cells let you make a metal-only change to the logic after the base
layers are done. ``flow/spares.tcl`` lays one group of them on every point
of a square grid over the core, 128.52 um (34 rows) apart and centred on
the core. A square grid leaves no point further than the pitch over the
square root of two (90.9 um) from a grid point, so every cell has a group
within about 100 um. Each group takes two rows and holds these cells:

.. list-table::
   :header-rows: 1

   * - Row
     - Cells
     - Inputs
   * - lower
     - ``sg13g2_dfrbpq_1`` (flop with reset, no scan), ``sg13g2_slgcp_1``
       (clock gate), one ``sg13g2_tielo``
     - 6
   * - upper
     - ``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_nand2_1``,
       ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, three ``sg13g2_tielo``
     - 17

Every input is tied low, eight to a tie cell at most because of the
Liberty fanout limit, and every output is left open. The flop's clock pin
is tied low too, so the tree builder does not take it for a sink. The groups
are added after the scan chains are stitched, so no spare flop joins a
chain, and they are fixed in place before the timing-driven placement
spreads the logic around them. A grid point whose rows are cut by an SRAM
or its halo gets its group at the nearest place within 60 um that has rows
for it, or none where there is no such place. Repair must neither size nor
remove a spare, so every spare cell and tie net is ``dont_touch`` except the
flops, because the tree builder stops on a ``dont_touch`` flop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run ``decap_spares``)
   * - Grid points, groups placed, moved, left out
     - 24 x 17 = 408, 258, 30, 150
   * - Spare cells, of them flops and clock gates
     - 3,612, 258 and 258 (14 to a group with the four tie cells)
   * - Area of the spare cells
     - 48,216 um2 (1.4% of the rows)
   * - Distance from a cell to its nearest group, largest and mean
     - 89.6 um, 48.7 um

The distance runs from the centre of every standard cell but fill, decap
and the spares to the centre of the nearest group's box, measured with
``make spare-distance`` on the placed DEF. The list of spares in
``doc/spare_cells.csv`` gives each instance with its group, cell, lower
left corner and orientation. It is written by the placement stage and
copied by ``make spare-cells``, so rebuild it after any change to the
floorplan or to ``flow/spares.tcl``.

Note that the spare flops are clocked by no gate, so the share of flops
behind clock gates counts them as ungated. With them it is 93.87% (14,778
of 15,743) in run ``decap_spares``, against 95.43% without.

Clock tree
----------

``clk`` enters at the south-west corner and is carried to the middle of the
die by a trunk of ``sg13g2_buf_16`` that ``flow/clock_trunk.tcl`` places
itself: one at the pin, then one every 1000 um or less along a path that runs
east along the row band above lane 1's symbol buffers and north to the die
centre. An H-tree of the same buffers branches from the centre to one tap in
each lane quarter. The arms are as long, on either side, as the mean distance
of each quarter's sinks from the centre, so the four taps are reached at the
same time. The trunk nets are routed on Metal4 and Metal5 with a rule of
double width and double spacing (``clock_trunk``), and the trunk buffers are
fixed and kept from repair.

A probe stage ahead of the clock tree (``flow/clock_gate_probe.tcl``)
builds the trees behind the clock gates alone on the placed layout and
writes each gate's tree delay. Before the trunk is built, every ``clk``
gate whose tree is longer than 0.65 ns is split
(``flow/clock_gate_split.tcl``). Its registers are halved along the longer
side until each part spreads over at most 1100 um (half perimeter of their
bounding box), and each part gets a copy of the gate with the same clock,
enable and test enable. In jabbah_irc (``clock_gate_halve``) a gate over
the bound that spreads over less is halved once, because such gates had
set the latest ``clk`` sinks (run record "Clock tree with the fault
mends"); jabbah_irc_c8 keeps them whole. The ``hclk`` gates are never
split. The port
buffers at the pins pull the registers that they feed to the edge, and the
tone arrival gate's tree alone otherwise took four levels more than the
rest of ``clk``, which every other branch then matched (run record "Clock
tree of release 1.2"). Each copy is also a sink of the ungated tree, which
runs in idle too, so only the long trees are split: on the layouts with
the fault mends 34 gates become 129 in jabbah_irc and 22 become 82 in
jabbah_irc_c8 (run record "Clock power recovery" gives the choice of the
bound and span). Every clock gate is then moved
to the middle of the registers behind it, so that its gated tree stays
short. The tree builder
then makes a tree behind every clock gate, and after that the leaves below the
four taps. Building the gated trees first lets the taps' trees be balanced
against the time behind the gates. Every leaf drives 8 pins at most, because
the Liberty fanout limit of 8 binds clocks too.

The ``hclk`` tree is built last, in a call of its own
(``flow/hclk_tree.tcl``) that may use only ``sg13g2_buf_8`` and
``sg13g2_buf_16``. Of the 245 ``hclk`` registers, 193 sit behind the
snapshot gate (``u_regs.u_gate_snapshot``), whose own tree takes about
0.69 ns at the slow corner, so the ``hclk`` median is set by how early the
root reaches that gate. Given the smaller buffers too, the tree builder fed
the gate through two buffers with one load each on both placements that
left it some 300 um from the middle of the other ``hclk`` sinks, and every
``hclk`` sink came out about 0.2 ns later (run record "hclk insertion
delay"). Once the tree stands, its root buffer is moved to the ``hclk`` pin,
20 um inside the core, and made a ``sg13g2_buf_16``, so that the pin sees a
short net and the root drives the long wire. The snapshot gate then gets a
``sg13g2_buf_16`` of its own beside the root (``clkbuf_gate_root_hclk``),
because with the narrower split of ``clk`` the tree builder again fed it
through one more buffer, and on the shared root's net it still got a slow
edge.

The SRAM clock pins are set aside before the tree is built, because the tree
builder would give them leaves of their own, earlier than the flops. The
ungated flop of each SRAM's own module (``read_pending``) is moved beside the
SRAM's clock pin, so it gets a leaf there at the depth of the other flops.
Once the tree stands, ``flow/sram_leaves.tcl`` hangs ``A_CLK`` and ``B_CLK``
on that leaf. Each SRAM is therefore clocked from the same leaf net as the flop
at its pins, with no offset of its own.

The tree builder sizes every buffer below the taps to ``sg13g2_buf_16``,
though a leaf drives eight pins at most. ``flow/clock_leaves.tcl`` then sizes
every ``clk`` leaf that drives only flops down to ``sg13g2_buf_8`` (2,181 in
release 1.1). Every leaf slows by about the same delay, so the balance holds.
Leaves with an SRAM clock pin and the ``hclk`` tree keep their cells. Release
1.0's largest leaf buffers drew 30% of its full-load power (run record "Clock
tree trim"). ``flow/clock_branches.tcl`` then sizes down the buffers
between the taps and the gates while every gate and ungated sink stays
within 0.09 ns of its arrival, and ``flow/clock_gated_branches.tcl`` the
buffers between each gate and its leaves, which the tree builder leaves at
``sg13g2_buf_16``, while the gate's sinks stay within 0.05 ns (643 of 735
in jabbah_irc). Last, ``flow/clock_leaf_trim.tcl`` tries ``sg13g2_buf_4``
and then ``sg13g2_buf_2`` on each such leaf, one at a time, and keeps the
smaller cell only while the leaf's sinks arrive at most 0.05 ns later, no
later than the latest ``clk`` flop before, and with a slew of at most
0.110 ns at the slow corner, or the slowest flop's before where that is
slower (1,932 of 2,384 leaves in jabbah_irc).

The constraints are then read again with ``clock_tree_built`` set, so that
the port budgets count from the mean clock arrival. The functional mode and
the two scan modes are each timed at the slow and the fast corner, and setup
and hold are repaired in all six. The scan modes run both clocks together, so
the chain links between ``hclk`` and ``clk`` flops need hold repair there.
The hold margin is 0.1 ns. The SRAM inputs need about 1 ns of hold at the
slow corner, which repair provides with delay cells.

``scripts/clock_tree_report.tcl`` measures every clock at the slow corner,
with the 5% derates, over the clock pins of every flop and SRAM. Insertion
delay is the latest late arrival, and skew is the spread of the late
arrivals. The limits are:

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
   * - Insertion delay at the slow corner
     - 3.0 ns
   * - Skew at the slow corner
     - 0.6 ns
   * - Loads on a clock net
     - 8
   * - Clock pin slew at the typical corner
     - 0.150 ns
   * - SRAM clock pins
     - on a net that also clocks flops

It prints a PASS or FAIL line for each, and exits 1 on any FAIL. ``make cts``
runs it at the slow and typical corners into ``cts/clock_tree.rpt``. You can
run it on any later DEF, with its SPEF once routed:

``make clock-tree-report CHECK_DEF=build/flow/route/jabbah_irc.def``
(``CHECK_SPEF`` and ``CHECK_CORNER`` as needed)

Routing
-------

``flow/global_route.tcl`` routes on Metal2 to Metal5 with the capacity of
Metal2 and Metal3 cut by 30%, for the pins and the grid's via stacks, and of
Metal4 and Metal5 by 15% and 10%. It writes the congestion map to
``groute/congestion.rpt``, times the planned routes, repairs slew and load
with 15% and 10% kept in hand, setup and hold, and routes the changed nets
again. The repair also cuts every wire over 800 um, because the layout's own
timer read 0.22 ns of slew at the end of a 1.7 mm reset branch driven by an
``sg13g2_inv_1``, where sign-off read 2.57 ns. Antenna violations are then
cured with ``sg13g2_antennanp`` diodes, 30% under the rule, because
sign-off's antenna check reads a little higher than the router's (a ratio of
203 against 200 on an SRAM address net that the router passed). Judge a
change at this stage: the overflow should be nil and the setup slack no worse
than a few tens of picoseconds.

``flow/detail_route.tcl`` places the decap cells (see Decap below) and
fills the rest of the rows with ``sg13g2_fill_*`` before routing, so that
the router sees both. Detailed routing runs on Metal1 to Metal5 and stops at
``route_time_limit`` rather than run on without closing. Antennas are
checked again with the same margin, and any new diode is routed in. The
layout program's own step then repairs timing on the extracted wires, where
``tools/hooks`` has one, because the hold into the SRAMs moves by about
0.13 ns from global to detailed routes. The database and DEF are written
before the final extraction, which drops the router's patches.

Every stage takes its wire RC from ``flow/rc.tcl``, which ``make
rc-calibration`` fits on the nets of release 1.1's final layout against
sign-off's extraction (run record "Extraction calibration"). Each scene gets
its corner's layer and via values for the estimates. The routed stage and the
ECO extract on the platform's rules with the capacitance of each metal scaled
to sign-off's and with sign-off's cut resistances, and each scene reads the
SPEF with sign-off's corner factor (1.12 slow, 0.88 fast). The routed repair
extracts on the same rules at the slow corner's capacitance. The setup
margins cover what is left. Before routing, 0.25 ns covers the global-route
estimate, which read up to 0.247 ns better than sign-off's extraction over
its worst 1,000 setup ends. After routing, 0.05 ns covers the routed repair,
which read up to 26 ps better. The metal fill is repaired in the ECO stage.
When the layout moves far from release 1.1's, fit again on the new final
layout with ``make rc-calibration RC_SOURCE=FOLDER`` and check the result
with ``make rc-compare``.

Decap
-----

The largest current steps come at the clock edge, from the last stages of
the clock tree and from the multipliers of the weight units and the
combiners. ``flow/decap.tcl`` therefore puts
``sg13g2_decap_8`` and ``sg13g2_decap_4`` cells into the gaps of the rows
beside these cells, in the detailed-route stage just before the fill:

- the last stages of the clock tree are every cell that drives the clock pin
  of a flop, a clock gate or an SRAM (the leaf buffers, and clock gates that
  drive registers directly) and every clock gate of the design;
- the multiplier logic is every cell that a register of a weight unit or a
  combiner (``u_lane*.u_weight.*``, ``u_lane*.u_combiner.*``) feeds and that
  feeds one of them, found with ``get_fanout`` and ``get_fanin``.

A gap that touches one of these cells is filled up to 10 um from the cell's
edge. For the clock cells the gaps of the rows above and below are filled
too, over the cell's width and 10 um either side. Each stretch takes as
many ``decap_8`` as fit and then a ``decap_4``. The rest of the rows gets
plain fill, which keeps Metal1 free for the router and leaves room for the
cells of a later change. The decap cells are placed before the router runs,
so the router sees their Metal1 and keeps M1.b. Decap added after routing
would break M1.b against the wires. ``route/decap.rpt`` gives the count,
area and gate capacitance that the stage placed.

The capacitance of a decap cell is taken as the gate area of its two
transistors in the kit's cell netlist times the oxide capacitance, from
the oxide thickness (``toxo``) of the kit's low-voltage MOS models at the
typical corner with a relative permittivity of 3.9:

.. list-table::
   :header-rows: 1

   * - Cell
     - NMOS gate
     - PMOS gate
     - Gate capacitance
     - Leakage, slow / typical / fast
   * - ``sg13g2_decap_4``
     - 0.42 x 1.0 um
     - 1.0 x 1.0 um
     - 24.0 fF
     - 98.6 / 395.6 / 1468.6 pW
   * - ``sg13g2_decap_8``
     - 0.84 x 1.0 um
     - 2.0 x 1.0 um
     - 48.0 fF
     - 197.3 / 791.2 / 2937.2 pW

The oxide capacitance is 15.41 fF/um2 for NMOS (2.2404 nm) and
17.53 fF/um2 for PMOS (1.9704 nm). This is the capacitance of the gate
oxide alone, an upper bound for the capacitance that a decap cell adds,
since depletion of the gate and the channel lowers it. The leakage is the
Liberty's ``cell_leakage_power`` at each corner. In the layout of run
``decap_spares`` the rows hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run ``decap_spares``)
   * - Targets: clock last stages, multiplier cells
     - 2,845 and 55,513
   * - Decap cells placed before routing
     - 18,445 ``decap_8`` and 9,710 ``decap_4`` (28,155)
   * - Decap cells in the final layout
     - 18,432 ``decap_8`` and 9,709 ``decap_4`` (28,141), 304,565 um2
   * - Gate capacitance
     - 1,117.7 pF
   * - Leakage of the decap, slow / typical / fast
     - 4.6 / 18.4 / 68.4 uW

The timing repair after detailed routing took 20 of them out to make room
for its own cells, and its refill placed 6 decap cells of its own
(``FILLER_*``), so the final count differs a little.

The kit's KLayout deck, run with its Metal1 table alone (M1.a, M1.b, M1.e,
M1.f, M1.g and M1.i) on the final GDS of run ``decap_spares``, found no
marker. The rest of the deck was not run on this layout.

Final views
-----------

``make finish`` writes ``final/`` from the routed database: DEF, ``.odb``,
the netlist without fill, the SPEF and a LEF abstract. The abstract closes
Metal1 to TopMetal1 over the whole die (``-bloat_occupied_layers``), so that
the parent's router can't pass over the block below TopMetal2, and keeps
the supply pins on the TopMetal1 straps.
``flow/gds.py`` merges the DEF with the cell and SRAM layouts in KLayout,
using the platform's ``sg13g2.lyt``. It names the LEF files by absolute path,
because the technology's own LEF paths count from the DEF's folder, and a
DEF streamed from elsewhere would lose its vias. It stops on any master
without a layout but the SRAMs' own empty BITKIT cells.

The kit's extraction rules are nominal only, so ``flow/spef_corner.py``
writes the SPEF of the slow corner with the capacitance times 1.12 and that
of the fast corner times 0.88, resistance unchanged, which are the
parasitic corners that sign-off times. ``flow/timing_model.tcl`` writes the
Liberty view at one corner in a session of its own, from that corner's
SPEF, once for the slow and once for the fast corner, because with several
corners loaded the fast view would take the slow clock-to-output. The ports
are left undriven there (``port_drivers 0`` before the SDC is read),
because the parent's own cells drive them. ``doc/layout.png`` is the routed
layout.

The model writer's tables are not used as written. Its clock-to-output
tables keep only a few load points, and its setup and hold tables leave out
path exceptions given with ``-through`` or ``-to``. After writing, the
script times the block again at every point of each table and writes the
block's figures in: every clock-to-output table, with a load point added at
the port's own load, and the setup and hold tables of every port that the
mode budgets. Setup is the clock period less the worst setup slack from the
port with a zero input delay, and hold the worst hold slack negated, with
the SDC's derates and without uncertainty. On the release 1.1 candidate's
layout the writer's setup was up to 60 ps earlier than the block's at a
2.5 ns data slew, and up to 8.8 ps later at zero slew. The other
constraint tables (the scan inputs and resets in the functional mode, and
the clock pins' pulse width and period) stay as written.

The ECO stage sits between the detailed route and the final views. Metal
fill is drawn only into the GDS, so the routed layout goes to GDS and gets
its fill first, and ``scripts/fill_def.py`` draws that fill into a copy of
the routed DEF as the wires of a ground net, which sign-off's extraction
reads. ``flow/eco.tcl`` repairs setup (margin 0.1 ns) and hold (margin
0.05 ns) on that extraction at both corners in every mode, with the fill
cells taken out and every unchanged cell locked, and routes again only the
nets that changed. The run record "Setup ECO with the metal fill" gives the
cause and the trial.

Hand-off views
--------------

``make handoff`` gathers the views for the parent in ``build/handoff``
and reads each of them back once. You get these files:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``jabbah_irc.gds``
     - final layout, the copy of ``final/jabbah_irc.gds``
   * - ``jabbah_irc.lef``
     - abstract: signal pins on Metal2 and Metal3, supply pins on
       TopMetal1, Metal1 to TopMetal1 obstructed, TopMetal2 free
   * - ``jabbah_irc.v``
     - routed netlist without fill cells or supply connections
   * - ``jabbah_irc_slow.spef``, ``jabbah_irc_fast.spef``
     - parasitics at the slow (maximum) and fast (minimum) corner
   * - ``jabbah_irc_func_slow.lib``, ``jabbah_irc_func_fast.lib``
     - timing models of the functional mode, copies of
       ``final/jabbah_irc_slow.lib`` and ``final/jabbah_irc_fast.lib``
   * - ``jabbah_irc_shift_slow.lib``, ``jabbah_irc_shift_fast.lib``
     - timing models of the scan shift mode, each written in a session of
       its own from ``constraints/shift.sdc`` like the functional ones
   * - ``jabbah_irc_func.sdc``, ``jabbah_irc_capture.sdc``,
       ``jabbah_irc_shift.sdc``
     - constraints of each mode as plain SDC

``flow/handoff_sdc.tcl`` reads each mode's SDC on the final layout with
both corners' SPEF and writes it back with ``write_sdc``. The port budgets
then stand as input and output delays against the clock pin of one
register (``-reference_pin``), chosen at the mean clock arrival, so the file
reads without sign-off's SDC procedures. The ports are left undriven, as in the
timing models. Note that the reference pins are leaf pins of the block, so
a parent that reads this SDC for the block must prefix the instance path.

The read-back compares the abstract with the routed DEF and the GDS, links
the netlist against the abstract with each mode's SDC, and times each
Liberty model in an empty parent against the routed block in its mode at
its corner (``scripts/handoff_compare.tcl`` holds the bound). A comparison
that fails passes ``make handoff`` only while ``signoff/pending`` lists it
as ``handoff_MODE_CORNER``. The model is timed as
the parent will time it, with propagated clocks and the block's 5%
derates. The checks of setup and hold in the model already hold the
block's own derates, while its clock-to-output delays and clock tree
paths take the parent's.

Metal fill
----------

``flow/fill.py`` draws metal fill into the merged GDS, so that the kit's
density rules pass. It runs twice: on the routed layout
(``route/jabbah_irc_unfilled.gds`` to ``route/jabbah_irc.gds``), whose fill
the ECO stage times, and on the final layout
(``final/jabbah_irc_unfilled.gds`` to ``final/jabbah_irc.gds``), the GDS
that sign-off reads. The fill shapes are plain shapes on the kit's filler
datatype (22) of each layer, placed in the top cell ``jabbah_irc`` itself.
Only the GDS holds fill: the DEF, the database and the SPEF do not.

The fill draws only what the density rules need, and it keeps away from
the wires that it would slow. Every shape it adds loads the wires beside,
above and below it, and the extraction that sign-off uses takes the fill as
grounded metal (run record "Timing with the metal fill").

Density rules
~~~~~~~~~~~~~

The kit's density deck measures drawn metal and fill together. The windows
are 800 um squares placed every 400 um from the lower left corner of the
die, with one more row and column flush with the top and right edges, which
makes 35 windows on this die.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global density
     - Any 800 um window
     - Fill shape width
     - Fill space, to fill and to drawn metal
   * - Metal1 to Metal5
     - 35% to 60% (M1.j, Mn.j, M1.k, Mn.k)
     - 25% to 75% (MnFil.h, MnFil.k)
     - 1 to 5 um
     - 0.42 um
   * - TopMetal1
     - 25% to 70% (TM1.c, TM1.d)
     - no rule
     - 5 to 10 um
     - 3 um
   * - TopMetal2
     - 25% to 70% (TM2.c, TM2.d)
     - no rule
     - no fill in the block
     -

The global minimum of 35% asks for more fill than the window minimum of
25%, so it sets the amount. Activ (36.7%) and GatPoly (19.2%) pass without
fill, so none is drawn on them. TopMetal2 is left to the chip's own fill,
which must keep TM2.bR, because the chip routes over the block on it. The
deck can therefore never pass TM2.c on the block alone.

Amount
~~~~~~

Every tile of 200 um is first brought to the window minimum plus a margin
of 1 point (26%). Every 800 um window that the kit checks is then brought
to 26% from the shapes left inside it, because a tile in dense logic may
have too little free area and its neighbours must make up for it. Last,
each layer as a whole is brought to its global minimum plus the same margin
(36% on Metal1 to Metal5, 26% on TopMetal1). TopMetal1 has no window rule
and takes the global step alone. The margin covers the wires that the ECO
stage routes again between the routed and the final layout. The fill is
drawn again on the final layout, and sign-off judges that one.

Placement
~~~~~~~~~

``flow/fill_nets.tcl`` writes the wires that the fill keeps clear of, as a
table of layer and rectangle (``route/fill/keepout.tsv`` for the routed
layout, ``final/keepout.tsv`` for the final one). It lists every net of the
clk and hclk trees, found by walking back from each register, latch and
SRAM clock pin through buffers, inverters and clock gates, and the nets of
every setup path within 0.3 ns of the worst one, timed at the slow corner
on sign-off's extraction without fill. Clock nets with more than 1000 um of
wire (the trunk, arms, taps and the top of each gated tree) are marked as
trunk nets.

``flow/fill.py`` first finds every legal fill shape of a tile with these
keep-outs:

.. list-table::
   :header-rows: 1

   * - From
     - Keep-out
   * - supply metal (drawn shapes 1 um wide or more)
     - 0.5 um, TopMetal1 3.4 um
   * - signal wires (narrower drawn shapes)
     - 0.43 um, TopMetal1 3.4 um
   * - listed nets, on their own layer
     - 2 um, Metal2 1 um
   * - listed nets, outline on the layer above and below
     - 1 um, Metal2 0.5 um, TopMetal1 3 um
   * - SRAM outlines, Metal1 to Metal4
     - 0.5 um

It then ranks the shapes and takes them in that order until the tile, and
then the layer, has its target. Shapes outside every zone come first, then
shapes within 2 um of a listed net on its own layer or within 1 um of its
outline up to two layers above and below, and last the shapes within 1 um
of the outline of a trunk net on any layer. Within each group a shape that
clears a wider signal keep-out (3, 2, 1.5, 1, 0.7 and 0.43 um) comes first.
The last band is 0.43 um because the kit asks 0.42 um from fill to metal
and the snap to the 5 nm grid can move an edge by 2.5 nm.
The fill therefore lands in the open areas first and reaches the zones only
on a layer whose open area is too small.

The zones reach two layers away because a wire with the layers next to it
kept clear still sees the fill beyond them. With only the adjacent layers
kept clear, the clock nets gained about 2% of capacitance. Metal2 carries
most of the clock leaves and is only 23% drawn, so it keeps the smaller
keep-outs and draws part of its fill from the zone.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill shapes
     - Over the SRAMs
   * - Metal1, Metal2, Metal3
     - the free area itself, cut into cells of 5 um by lines of 0.5 um and
       opened to 1 um
     - no
   * - Metal4
     - squares of 3 x 3 um, 0.8 um apart, then bars of 1 x 4 um 0.6 um
       apart, then the free area left between them traced as on Metal1,
       then squares of 1 x 1 um, 0.6 um apart
     - no
   * - Metal5
     - squares of 3 x 3 um, then bars across (4 x 1 um) and squares of
       1 x 1 um, as on Metal4 but without the traced pass
     - yes
   * - TopMetal1
     - squares of 7 x 7 um, 3.2 um apart
     - yes

Every datatype of a layer but the fill counts as drawn, so pins and the
SRAMs' own shapes are kept out too. Fill stays 2 um inside the die edge
(TopMetal1 5 um). The SRAMs draw Metal1 to Metal4 themselves at 37% to 48%,
so their outlines get no fill on those layers. Where two free pieces or two
grids meet at a corner, the result can break the width or space rule, so
every such shape is dropped before the ranking. The fill is snapped to the
kit's 5 nm grid.

Densities
~~~~~~~~~

On the final layout the fill brings Metal1 to Metal5 to 36.00% and
TopMetal1 to 26.00%. The least window of Metal1 to Metal5 holds 26.00%
(Metal4 and Metal5), against the rule's 25% (run ``mends_relayout``). The windows are given by their lower left
corner, and each cell holds the density without fill and with it:

.. csv-table:: Density of each 800 um window in percent, without fill and with the fill, final layout (run ``mends_relayout``)
   :header: "x, um", "y, um", Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1

   0, 0, "33.62 / 35.27", "28.41 / 38.03", "34.17 / 39.67", "30.70 / 38.96", "13.09 / 42.49", "15.53 / 27.40"
   0, 400, "32.95 / 33.98", "23.79 / 37.13", "29.65 / 35.05", "25.94 / 36.20", "12.58 / 35.38", "15.75 / 25.40"
   0, 800, "33.84 / 34.76", "29.44 / 38.67", "34.01 / 37.76", "34.34 / 40.59", "13.70 / 40.39", "15.75 / 28.54"
   0, 1200, "34.50 / 35.42", "28.55 / 37.48", "33.44 / 38.39", "31.63 / 38.43", "12.64 / 40.56", "15.75 / 28.22"
   0, 1354.6, "33.58 / 35.50", "28.27 / 38.59", "33.47 / 39.70", "30.50 / 38.34", "12.56 / 40.60", "15.53 / 27.91"
   400, 0, "33.76 / 35.33", "27.14 / 36.76", "33.83 / 38.50", "29.16 / 38.43", "14.09 / 40.90", "15.63 / 27.30"
   400, 400, "33.36 / 34.15", "17.92 / 33.04", "25.01 / 30.53", "17.93 / 31.14", "11.52 / 30.88", "15.85 / 22.70"
   400, 800, "34.19 / 34.51", "20.46 / 34.34", "25.55 / 31.77", "22.14 / 32.51", "9.89 / 33.56", "15.85 / 23.70"
   400, 1200, "34.50 / 35.37", "24.13 / 36.01", "29.95 / 35.66", "25.90 / 34.81", "11.52 / 37.29", "15.85 / 26.07"
   400, 1354.6, "33.90 / 35.73", "26.57 / 37.88", "32.85 / 38.45", "28.37 / 36.96", "12.70 / 40.07", "15.63 / 26.94"
   800, 0, "33.80 / 35.61", "22.05 / 35.57", "27.64 / 35.47", "23.04 / 35.55", "11.32 / 35.75", "15.90 / 26.38"
   800, 400, "34.10 / 34.85", "11.98 / 30.19", "17.78 / 26.63", "9.12 / 27.12", "7.55 / 26.01", "16.12 / 20.94"
   800, 800, "34.91 / 35.15", "11.57 / 30.83", "15.63 / 26.19", "8.51 / 26.00", "4.65 / 26.01", "16.12 / 19.69"
   800, 1200, "34.72 / 35.73", "17.69 / 33.72", "22.87 / 31.20", "17.44 / 30.27", "8.26 / 31.51", "16.12 / 22.97"
   800, 1354.6, "34.32 / 36.32", "21.61 / 35.70", "26.70 / 34.88", "22.49 / 33.54", "9.94 / 35.65", "15.90 / 24.64"
   1200, 0, "34.98 / 36.32", "15.59 / 32.56", "21.54 / 30.55", "14.91 / 30.41", "9.85 / 29.03", "15.81 / 23.59"
   1200, 400, "35.54 / 35.68", "12.30 / 29.80", "18.11 / 27.21", "9.64 / 27.33", "7.99 / 26.01", "16.03 / 21.29"
   1200, 800, "35.85 / 35.85", "11.78 / 30.53", "15.74 / 26.90", "8.83 / 27.11", "4.81 / 26.00", "16.03 / 20.44"
   1200, 1200, "35.41 / 35.97", "13.87 / 31.29", "19.09 / 28.14", "14.06 / 27.95", "7.16 / 27.75", "16.03 / 21.12"
   1200, 1354.6, "35.17 / 36.63", "15.26 / 32.41", "20.14 / 29.96", "15.50 / 29.13", "7.59 / 29.03", "15.81 / 21.64"
   1600, 0, "36.13 / 37.40", "14.41 / 31.93", "20.72 / 31.20", "13.77 / 31.05", "9.98 / 26.97", "15.63 / 24.30"
   1600, 400, "36.60 / 37.21", "13.76 / 30.82", "19.92 / 30.12", "11.76 / 30.00", "9.42 / 26.36", "15.85 / 22.90"
   1600, 800, "36.21 / 36.85", "13.76 / 31.56", "17.64 / 29.54", "11.59 / 29.97", "5.50 / 26.16", "15.85 / 22.31"
   1600, 1200, "34.55 / 35.30", "14.74 / 30.66", "19.67 / 29.48", "15.85 / 29.47", "8.52 / 26.54", "15.85 / 22.04"
   1600, 1354.6, "34.36 / 35.88", "14.77 / 31.30", "20.12 / 30.33", "15.62 / 30.17", "8.49 / 27.11", "15.63 / 22.25"
   2000, 0, "35.58 / 37.14", "25.59 / 36.76", "32.02 / 39.63", "27.98 / 39.56", "13.28 / 37.70", "15.90 / 29.45"
   2000, 400, "36.00 / 37.45", "19.79 / 34.23", "26.07 / 34.75", "18.91 / 34.61", "11.14 / 32.42", "16.12 / 25.75"
   2000, 800, "35.62 / 37.35", "21.14 / 35.70", "25.60 / 35.16", "20.39 / 35.04", "8.21 / 33.12", "16.12 / 25.67"
   2000, 1200, "33.78 / 35.20", "25.15 / 35.64", "31.18 / 37.61", "27.74 / 37.78", "13.03 / 36.21", "16.12 / 27.59"
   2000, 1354.6, "33.66 / 35.51", "26.14 / 35.79", "32.40 / 38.71", "29.21 / 38.98", "13.41 / 37.89", "15.90 / 28.05"
   2216.8, 0, "33.80 / 36.08", "32.12 / 40.45", "37.93 / 43.99", "35.99 / 44.17", "14.80 / 43.06", "15.53 / 31.20"
   2216.8, 400, "34.03 / 36.47", "23.39 / 37.00", "28.72 / 37.38", "22.99 / 37.19", "10.99 / 35.30", "15.75 / 26.33"
   2216.8, 800, "34.04 / 36.90", "25.52 / 39.13", "29.33 / 38.38", "25.45 / 37.67", "9.28 / 37.10", "15.75 / 26.45"
   2216.8, 1200, "32.67 / 35.20", "30.63 / 40.31", "36.23 / 42.47", "33.99 / 42.44", "13.88 / 41.40", "15.75 / 29.72"
   2216.8, 1354.6, "32.81 / 35.48", "32.14 / 40.20", "37.73 / 43.65", "36.02 / 43.70", "14.53 / 43.39", "15.53 / 30.07"

The kit's deck reports only what fails, so you print the figures of any
GDS with ``scripts/density_report.py GDS``, which places its windows as the
kit's rules do (``--windows FILE`` writes the table above). The project's
density check (``make -f Makefile -f checks/checks.mk check-density``) runs
the kit's deck on the final GDS and must report TM2.c alone.

Timing with the fill
~~~~~~~~~~~~~~~~~~~~

The flow's SPEF and sign-off's extraction both start from the routed
database, which holds no fill. ``make fill-cost`` puts the routed fill into
a copy of the routed DEF as grounded metal, extracts it as sign-off does and
times every mode at the slow and fast corners with the clock insertion
delays, against the same extraction without fill. It fails when the fill
takes more than 0.1 ns from the worst setup slack at the slow corner or
moves an insertion delay or skew of clk or hclk by more than 0.02 ns.
``make timing-fill`` does the same for the final layout with its own fill
and fails on a negative setup or hold slack.

Equivalence
-----------

``make equiv`` proves the routed netlist equal to the RTL. Synthesis keeps
its inner stages in ``synth/stages``, which guide the proof. The scan outputs
are tied low in the RTL and driven by the chains in the layout, so they are
taken off both sides, and ``scan_en`` is held low. Both clocks are listed.
Only a proof passes, and the run is bounded to 3000 s. The command lines are
in ``tools/``.

Release 1.0
-----------

Release 1.1 must drop into the chip in place of release 1.0 (commit
1f93000). ``make release-1-0`` builds release 1.0 from its committed files
alone. It unpacks the commit with ``git archive`` into
``build/release_1_0/source`` and runs that release's own ``make`` there,
with its own build folder ``build/release_1_0/build``, up to the final DEF,
the SPEF at each corner and the timing models. ``make release-1-0-views``
adds every hand-off view in ``build/release_1_0/build/handoff``. The commit
must be in your checkout, and a shallow clone stops with a message. The
first build runs the whole flow of release 1.0, and later ones rebuild
nothing. ``make signoff`` builds it first.

The final layout is held to release 1.0's by these checks:

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Fails on
   * - ``make frozen``
     - sign-off's frozen check, from the ``[frozen]`` table of
       ``signoff/jabbah_irc.toml``
     - a signal pin's layer, shape or place, the order of the pins along an
       edge, the die or the core
   * - ``make check-dropin-floorplan``
     - ``checks/dropin_floorplan``
     - a row, an SRAM's master, status, place or orientation, a supply pin
       shape, any shape or via of the VDD and VSS grid
   * - ``make check-insertion``
     - ``scripts/clock_insertion.tcl``, ``scripts/insertion_compare.tcl``
     - a median clock insertion of ``clk`` or ``hclk``, at the slow or the
       fast corner, more than 0.1 ns from release 1.0's

The insertion is measured as the integration notes give it: the late
arrival at every register and SRAM clock pin, with the corner's SPEF, the
5% derates and the ports undriven. The same script measures both layouts.
The chip balances the FFT engine and the decoder against release 1.0's
figures, so a larger shift would have to be balanced again there.

``make dropin-checks`` runs the last two checks and each of the three on a
bad input, which must make it fail:

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
   * - ``make frozen-bad``
     - release 1.0's final DEF with ``tone_valid`` 10 um up the west edge, as
       the start
   * - ``make check-dropin-floorplan-bad``
     - the final DEF with ``u_lane0.u_cov_hi`` one site (0.48 um) west
   * - ``make check-insertion-bad``
     - the final layout's figures with the median of ``clk`` at the slow
       corner 0.15 ns later

``make signoff`` runs ``make dropin-checks`` beside the whole sign-off run,
which holds the frozen check itself. Note that the frozen check refuses a
start that equals the final layout, so it cannot judge release 1.0's own
build.

Eight-channel configuration
---------------------------

``jabbah_irc_c8`` is laid out by the same flow from its own netlist
(``make DESIGN=jabbah_irc_c8 STAGE``), with an outline, an SRAM plan and
pins of its own in ``flow/jabbah_irc_c8/``. Its ten SRAMs are half as deep
and about half as tall as ``jabbah_irc``'s, and no drop-in outline binds
it, so the die is sized from the netlist and the SRAMs are arranged for the
smaller die rather than scaled from ``jabbah_irc``'s plan.

.. image:: layout_c8_placed.png

Outline
~~~~~~~

``flow/jabbah_irc_c8/outline.tcl`` sizes the die as release 1.0 sized its
own. It searches for the die width at which

``cell area with scan / (core area - SRAMs with halos) = 0.62``

holds for a 1.4:1 die with the SRAMs placed by the plan below at each trial
size, and then rounds the core up to whole sites (0.48 um) and rows
(3.78 um). The cell area is that of the synthesized netlist with every flop
but the synchroniser first stages counted as its scan twin, and the SRAM
area with halos is the union of the SRAM boxes grown by the 20 um halo and
cut at the core's edge. The core margins are ``jabbah_irc``'s. The figures
of the netlist from ``designs/jabbah_irc_c8.json`` (run ``c8_route``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, registers
     - 133,941 (133,931 standard cells and 10 SRAMs), 14,149
   * - Scan flops, standard-cell area with scan
     - 14,143, 2,046,253 um2
   * - SRAM area (2 x 784.48 x 191.34 + 8 x 685.49 x 219.77 um)
     - 1,505,406 um2
   * - SRAMs with halos, cut at the core's edge
     - 1,811,134 um2
   * - Core
     - 2681.28 x 1908.90 um (5,118,295 um2)
   * - Die
     - 2701.44 x 1931.58 um, 5.218 mm2
   * - Utilization by the formula, of the rows left by the halos
     - 61.9%, 62.2% (3,287,232 um2)

The die stays 1.78 mm2 under the 7 mm2 limit, and 1.28 mm2 smaller than
``jabbah_irc``'s. It moves with every change of the cell area, and the SRAMs
and pins with it, because the plan and the pin regions are computed from
the core.

SRAM placement
~~~~~~~~~~~~~~

Lane 1 owns the south half and lane 0 mirrors it in the north half. A
half-height SRAM pair stacked pins to pins takes only 560 to 640 um of a
half core's 954 um, so every pair is stacked, and the long edges keep
1,290 um between the stacks for the north and south pins and for the lane's
logic.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lane 1
     - Lane 0
     - Place
   * - ``u_sym_lo`` (2P 512x32)
     - MX
     - R0
     - West end of the long edge, pins toward the middle of the die
   * - ``u_sym_hi`` (2P 512x32)
     - R0
     - MX
     - Over ``u_sym_lo``, pins facing it across a 120 um channel
   * - ``u_chan`` (1P 512x64)
     - MX
     - R0
     - Backed onto ``u_sym_hi`` (the two halos touch), pins toward the tag
       corridor at mid-height
   * - ``u_cov_lo`` (2P 512x32)
     - MX
     - R0
     - East end of the long edge, pins toward the middle
   * - ``u_cov_hi`` (2P 512x32)
     - R0
     - MX
     - Over ``u_cov_lo``, pins facing it across a 200 um channel

Tones arrive on the west edge, so the symbol buffers, which the arrival
writes, stand at the west end, and their channel holds the write and read
ports of both halves of the symbol word. The channel-estimate SRAMs face
the corridor where the tone input and its tags lie, and the two estimators
share it. The covariance pairs stand at the east end, where the
read-modify-write logic in their channel is next to the weight unit and the
LLR output, and the LLRs leave on the east edge between them.

The west SRAMs stand 20 um (one halo) off the core's west edge, so the halo
covers the strip and it holds wires alone. The tone input's writes to the
symbol buffers run down that strip from the corridor into each symbol
channel. The covariance channels are 200 um, against 120 um in
``jabbah_irc``, because every wire between the channel and the lane's logic
leaves by its west mouth beside the SRAMs. The extra rows come out of the
stretch between the two stacks, which keeps 590 um for the LLR pins. Run
record "Eight-channel floorplan" gives the global routes behind the three
gaps.

Pins
~~~~

``flow/jabbah_irc_c8/pins.tcl`` places the pins as release 1.0 did, by
region. Each region is computed from the SRAM boxes, and ``place_pins``
places the pins within it by a trial placement of the netlist. Pins are on
Metal3 on the west and east edges and on Metal2 on the north and south
edges, two tracks apart.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Region
     - Placed (run ``c8_route``)
   * - ``tone_*``
     - west
     - the middle 160 um of the tag corridor
     - y = 886.20 to 1044.96 um
   * - ``clk``, ``rst_n``
     - west
     - the 40 um above the halo of lane 1's lower symbol buffer, in its
       symbol channel, where the clock trunk starts
     - y = 289.80 and 290.64 um
   * - ``mod_*`` and AHB-Lite, ``hclk`` and ``hresetn`` with them
     - north
     - between the halos of lane 0's symbol and covariance stacks
     - x = 736.32 to 1985.28 um
   * - ``llr_*``
     - east
     - between the halos of the two covariance stacks
     - y = 761.04 to 1195.32 um
   * - ``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``
     - south
     - 200 um at the middle of the stretch between lane 1's stacks
     - x = 1261.44 to 1460.16 um

Given the whole corridor, the tone pins gathered at its two ends beside the
SRAM halos, so their region is kept to the middle. The floorplan stops if a
port is left unplaced.

Floorplan check
~~~~~~~~~~~~~~~

``make DESIGN=jabbah_irc_c8 check-floorplan`` holds the layout to the
tables of ``flow/jabbah_irc_c8/settings.tcl``. On the floorplan DEF it
recomputes the formula from the netlist there and the SRAM boxes and fails
if the utilization is more than 0.005 from 0.62. On both DEFs it checks the
die under 7 mm2 and within 0.02 of 1.4:1, each SRAM's master, side,
orientation and status, the five channels of at least 80 um (two symbol,
two covariance and the tag corridor), no cell in a halo, the pin sides and
layers, ``clk`` in lane 1's symbol channel, no supply shape on TopMetal2
and supply pins on TopMetal1, and on the placed DEF the eight scan chains.
``make DESIGN=jabbah_irc_c8 check-floorplan-bad`` shows it failing on a die
96 um wider (aspect 1.448, utilization 0.590, the east SRAMs and LLR pins
off the edge) and on lane 0's channel-estimate SRAM turned to FS.

Results
~~~~~~~

``make DESIGN=jabbah_irc_c8 route`` on 8 threads, slow corner for setup
and the fast corner for hold, timing from the estimate of each stage and
from the extraction after the detailed route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement
     - setup +0.821 ns after repair (-0.072 ns as placed), utilization of
       the rows 66.5%
   * - Clock tree
     - ``clk`` insertion 2.482 ns, skew 0.426 ns; ``hclk`` 0.884 ns,
       0.221 ns; setup +0.348 ns, hold +0.100 ns
   * - Global route
     - no overflow before or after repair; setup +0.647 ns, hold +0.100 ns
   * - Detailed route
     - 0 router violations, 0 antenna violations; setup +0.751 ns, hold
       +0.067 ns

Continuous integration
----------------------

``make test-flow`` takes the committed RTL through detailed routing and
then runs the checks below. It needs no build link: on a clean checkout it
builds into ``build/flow`` in the work tree. Any failing step stops it.

.. list-table::
   :header-rows: 1

   * - Step
     - Fails on
   * - ``make cts``
     - insertion delay, skew, clock fanout, clock slew, an SRAM off its flops'
       leaf
   * - ``make check-flow``
     - a name in any mode's constraints that matches nothing, an endpoint
       that no mode times, an illegal macro or cell, a supply pin on no net
       or a grid in pieces, an unrouted net, a router marker, negative slack
       in any mode at either corner that ``signoff/pending`` does not list
       as ``jabbah_irc:slack:setup/MODE/CORNER``
   * - ``make early``
     - the constraints of every mode against the specification
   * - ``make equiv``
     - anything short of a proof
   * - ``make check-floorplan``
     - outline other than the configuration's (release 1.0's, or the one
       sized for 62%), SRAM places and orientations, channels, halos, pins,
       grid and chains

Note that ``scan_en`` holds the scan data pins untimed in the functional mode,
so an endpoint counts as unconstrained only if no mode times it.
