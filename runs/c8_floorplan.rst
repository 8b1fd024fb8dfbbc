Eight-channel floorplan
=======================

These runs take ``jabbah_irc_c8`` (RTL and design file of main at f524cf2)
from its first synthesis to the detailed route with its own floorplan, and
set the three gaps of its SRAM plan. Each run is ``make DESIGN=jabbah_irc_c8
groute`` from the floorplan on, on 8 threads, about four minutes; the last
is ``make DESIGN=jabbah_irc_c8 route``, two and a half minutes more. The
figures of each run are in ``runs.csv`` (``c8_first`` to ``c8_route``).

Synthesis and outline
---------------------

.. code-block:: text

   Note: [FLOW-040] 133941 cells, 14149 of them registers, area 3345749.0; the clock of 8.93 ns is met with 0.16 ns to spare
   floorplan: 133941 cells, 14143 scan flops, 2046253 um2 with scan
   floorplan: die 2693.76 x 1924.02 um (5.183 mm2), core 2673.60 x 1901.34 um, SRAMs with halos 1781899 um2, 62.0% of the rest

The netlist is 4,987 cells and 1,344 registers smaller than
``jabbah_irc``'s (138,928 and 15,493 on the same RTL), and its cell area
with scan is 123,900 um2 smaller. The
outline stayed the same through the first three runs, and grew to
2701.44 x 1931.58 um (5.218 mm2) once the west SRAMs stood off the core's
edge, because the halos there then lie inside the core.

Covariance channels
-------------------

The first run placed the plan as first drawn, with 120 um channels between
both pairs of each stack. Placement and the clock tree met setup (+0.692
and +0.518 ns), but the global route overflowed, and its detours broke
setup:

.. code-block:: text

   [INFO GRT-9038] Overflow: 754 tracks on 488 gcell edges, 44 edges short of tracks.
   [INFO GRT-9011] Tightest area (2001.6, 230.4) (2030.4, 259.2) um: 126% of what detailed routing can fill; 0.5% of the die is above 100%.
   slow: setup worst -1.705 tns -2.425, hold worst -0.137 tns -0.220

Nearly all of the overflow lay on Metal3 and Metal5 at the west mouth of
lane 1's covariance channel (x = 1,900 to 2,200 um, y = 200 to 400 um). The
channel's rows were full, to the placement density, with the covariance
logic, 139 registers of the LLR output's lane 1 slots and a few of the
combiner's, and every wire between them and the rest of the block leaves by
that mouth. The worst path ran from the LLR output's read slot through a
0.34 pF detour with a 4.3 ns slew. Widening both channels to 160 um left
10 tracks, one or two on each gcell edge along the same mouth, and 200 um
left none. The die does not change, because the channel's rows count as
free area in the formula; the stretch for the LLR pins between the stacks'
halos shrinks from 742 to 590 um.

Tone pins and the west strip
----------------------------

At 160 um the rest of the overflow was vertical on the die's margin west of
the core, beside the channel-estimate SRAM of lane 1 and at both ends of
the tag corridor, on the nets of the tone input: its input registers and
the arrival registers that write the symbol buffers. Two changes followed.

- The tone pins had gathered at the two ends of their region, beside the
  SRAM halos. Kept to the middle 160 um of the corridor, the overflow fell
  from 10 to 6 tracks and setup at the global route rose from +0.225 to
  +0.577 ns.
- With the west SRAMs flush with the core's edge, the only way from the
  corridor to a symbol channel past the channel-estimate SRAM and the inner
  symbol buffer was the 10 um margin. Standing the SRAMs 40 um off the edge
  made it worse (86 tracks): the 20 um of rows outside the halo filled with
  tone-input and register logic, and its wires overflowed the strip. At
  20 um the halo covers the strip, which then carries wires alone, and the
  margin overflowed no more.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Setup, global route (ns)
     - Hold, global route (ns)
   * - ``c8_first``
     - the plan as first drawn
     - 754
     - -1.705
     - -0.228
   * - ``c8_channel_160``
     - covariance channels 160 um
     - 10
     - +0.225
     - -0.072
   * - ``c8_tone_pins``
     - tone pins in the middle 160 um of the corridor
     - 6
     - +0.577
     - -0.005
   * - ``c8_strip_40``
     - west SRAMs 40 um off the edge (not kept)
     - 86
     - +0.588
     - +0.100
   * - ``c8_strip_20``
     - west SRAMs 20 um off the edge
     - 10
     - +0.488
     - +0.100
   * - ``c8_channel_200``
     - covariance channels 200 um
     - 0
     - +0.647
     - +0.100

Setup is at the slow corner and hold at the fast corner. The hold misses of
the second and third runs were single ends on the tone input's paths: an
arrival register, clocked through a leaf that the global route had
stretched to 0.45 ns, and a write into lane 1's lower symbol buffer. None
was left once the margin was relieved.

Route
-----

``c8_route`` routed the layout of ``c8_channel_200``. The global route was
run again with the flow's change that removes the old congestion reports,
and came out the same, with no overflow before or after its repair:

.. code-block:: text

   Total          3407722        976278           28.65%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   route: 5 wiring faults
   slow: setup worst 0.751 tns 0.000, hold worst 0.125 tns 0.000
   fast: setup worst 3.090 tns 0.000, hold worst 0.067 tns 0.000

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Other
   * - Placement, as placed / repaired
     - -0.072 / +0.821
     - -0.348 (ideal clocks)
     - rows 66.5% full
   * - Clock tree
     - +0.348
     - +0.100
     - ``clk`` 2.482 ns insertion, 0.426 ns skew; ``hclk`` 0.884, 0.221 ns
   * - Global route
     - +0.647
     - +0.100
     - no overflow
   * - Detailed route, extracted
     - +0.751
     - +0.067
     - 0 router violations, 0 antenna violations, 156,189 cells,
       2,289,564 um2

On the routed layout ``make DESIGN=jabbah_irc_c8 check-flow-route`` passes
every line, ``make DESIGN=jabbah_irc_c8 equiv-route`` ends EQUIVALENT
(exit 0) in 2 minutes, ``make DESIGN=jabbah_irc_c8 early`` passes lock,
constrained, exceptions and sdc, and ``make DESIGN=jabbah_irc_c8
check-floorplan`` passes on the floorplan and the placed DEF, with the
formula at 0.6187 and the eight chains of 1,767 or 1,768 flops.

Open
----

- The router's wiring check lists five rings on Metal1 (``_029991_``,
  ``_039163_``, ``_069418_``, ``net16699``, ``net32570``), which it does not
  count as violations and ``make check-flow-route`` does not judge.
  ``jabbah_irc``'s routed layout has none.
- The flow was not run past the detailed route, so the ECO with the metal
  fill, the final views, the project's own checks and sign-off are not
  judged. Those checks still name ``jabbah_irc``'s files.
- The lanes are not alike at the covariance mouth: lane 0's channel never
  overflowed. Why lane 1 draws more wires there was not found.
