Integration notes
=================

``jabbah_irc`` is delivered as one flat hard macro. It sits between the
shared FFT engine, which abuts its west edge, and the FEC decoder, which
lies across a routing channel to the east. This page gives what you need to
place it, connect it, time it and power it in the collector chip. The ports
and registers are specified in the Interface page, and the views named here
are built by ``make handoff`` into ``build/handoff``.

Outline
-------

The macro is a rectangle of 3016.80 x 2154.60 um (6.500 mm2), placed in R0
with its origin at the south-west corner. The core is inset by 10.08 um in
x and 11.34 um in y. Every layer from Metal1 to TopMetal1 is obstructed over
the whole outline in the LEF, so no wire of the chip may cross the block
below TopMetal2. TopMetal2 is kept free for the chip: the block draws no
shape on it.

Releases 1.1 and 1.2 keep release 1.0's outline and every signal pin of it,
with the same layer, shape, place and order, and the same supply pins on
TopMetal1, so either replaces release 1.0 without a change to the chip.

Pins
----

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
north and south edges, two tracks apart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Faces
   * - West, middle
     - ``tone_valid``, ``tone_channel``, ``tone_pair``, ``tone_type``,
       ``tone_data``
     - Metal3
     - The FFT engine, which abuts
   * - West, south end
     - ``clk``, ``rst_n``
     - Metal3
     - The clock generator at the south-west corner
   * - North
     - ``mod_*``, ``hclk``, ``hresetn`` and the AHB-Lite subordinate
     - Metal2
     - The PHY controller and the fabric
   * - East, middle
     - ``llr_*``, ``llr_ready``
     - Metal3
     - The FEC decoder, across the channel
   * - South, middle
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal2
     - The chip's scan controller

Clocks
------

``clk`` (112 MHz) and ``hclk`` (50 MHz) are asynchronous to each other. The
root of each tree is its pin, and the ``clk`` trunk runs from the south-west
corner. The insertion delay is the latency from the pin to the register and
SRAM clock pins, read on the routed block with its extracted wires and the
5% derates (the range of the late arrivals, and their median). You balance
the FFT engine and the decoder against it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Release
     - Slow corner
     - Fast corner
   * - ``clk``
     - this layout
     - 2.003 to 2.509 ns (2.256)
     - 0.857 to 1.160 ns (0.967)
   * - ``clk``
     - 1.2
     - 2.202 to 2.444 ns (2.332)
     - 0.936 to 1.063 ns (1.006)
   * - ``clk``
     - 1.2, first build
     - 2.086 to 2.683 ns (2.222)
     - 0.899 to 1.177 ns (0.964)
   * - ``clk``
     - 1.1
     - 2.145 to 2.428 ns (2.270)
     - 0.869 to 1.024 ns (0.924)
   * - ``clk``
     - 1.0
     - 2.110 to 2.385 ns (2.238)
     - 0.865 to 0.972 ns (0.923)
   * - ``hclk``
     - this layout
     - 0.819 to 0.910 ns (0.901)
     - 0.363 to 0.415 ns (0.410)
   * - ``hclk``
     - 1.2
     - 0.920 to 1.080 ns (0.927)
     - 0.406 to 0.502 ns (0.414)
   * - ``hclk``
     - 1.2, first build
     - 0.851 to 0.896 ns (0.890)
     - 0.376 to 0.409 ns (0.404)
   * - ``hclk``
     - 1.1
     - 1.049 to 1.126 ns (1.087)
     - 0.439 to 0.475 ns (0.472)
   * - ``hclk``
     - 1.0
     - 0.839 to 0.882 ns (0.860)
     - 0.358 to 0.383 ns (0.380)

The timing models carry the same latencies. In the scan modes both clock
pins take the 25 MHz tester clock. Each layout's figures are read on its
own hand-off SPEFs (this layout: run relayout_checks; release 1.2: run
signoff_1_2b; its first build, commit 4d084cd: run signoff_1_2; release
1.1: run signoff_1_1b). In this layout ``clk`` is 0.018 and 0.044 ns later
than release 1.0's (slow, fast) and ``hclk`` 0.041 and 0.030 ns later,
within the 0.1 ns that releases 1.1 and 1.2 kept, so a fabric balanced
against release 1.0 needs no new target.

The SPEFs of release 1.2 and of this layout are extracted on RC fitted to
the sign-off extraction, with its 20 ohm cuts, where release 1.0's and
1.1's took cuts of 2 ohm. Read on that extraction, release 1.0's medians
are 2.342 and 1.033 ns for ``clk`` and 0.891 and 0.406 ns for ``hclk``
(slow and fast, ``make insertion-same-rc``), so the physical ``clk`` tree
of this layout is 0.086 and 0.066 ns earlier than release 1.0's. If you timed the chip flat with a
sign-off extraction of release 1.0, use this layout's own SPEFs and models.

The ``hclk`` tree is built in a call of its own with large buffers, and its
root buffer sits at the ``hclk`` pin, so your driver sees a short net there.
As in release 1.2, the pin drives two ``sg13g2_buf_16`` side by side
there: the tree's root, and a root of its own for the clock gate behind
which most ``hclk`` registers sit, so that they are reached first.
Release 1.1's later ``hclk`` came from its placement: most ``hclk``
registers are clocked through one clock gate, which release 1.1 placed
about 300 um from the middle of the other ``hclk`` sinks, and the tree
builder reached it through two extra buffers (run record "hclk insertion
delay"). ``make check-insertion`` measures every median on the final layout
and holds it to release 1.0's within 0.1 ns.

Port budgets
------------

The block was closed against these budgets, measured from the mean clock
arrival at its registers, with 0.27 ns of setup and 0.05 ns of hold
uncertainty and 5% on-chip variation. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``tone_*``
     - ``clk``
     - 3.6 ns input delay
   * - ``mod_*``
     - ``clk``
     - 4.5 ns input delay
   * - ``llr_*`` outputs
     - ``clk``
     - 4.5 ns output delay, 0.040 pF load
   * - ``llr_ready``
     - ``clk``
     - 4.5 ns input delay
   * - AHB-Lite inputs and outputs
     - ``hclk``
     - 10 ns each way
   * - ``rst_n``
     - none
     - Asynchronous assertion, at most one ``clk`` period to the reset
       synchronizer
   * - ``hresetn``
     - ``hclk``
     - Asynchronous assertion, release at most 10 ns after a rising
       ``hclk`` edge
   * - ``scan_in``, ``scan_out``
     - none in use
     - One ``clk`` period; budgets in the test modes only

The inputs were driven from ``sg13g2_buf_2`` and the clocks from
``sg13g2_buf_8`` during closure, and the other outputs were loaded with
0.020 pF. The timing models are written without drivers, so that the chip's
own cells drive the ports.

Resets
------

Both resets are active low and asserted asynchronously. Each domain leaves
reset through its own two-stage synchronizer, except the AHB-Lite address
phase and the register file, which leave reset with ``hresetn`` itself.
Release ``hresetn`` just after a rising ``hclk`` edge, as AHB-Lite requires.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Notes
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Tones are discarded until the configuration copy lands, 29 to 31
       ``clk`` cycles after the reset ends in the reset runs
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - The first AHB-Lite address phase after the reset is taken

Test
----

Tie ``test_mode`` and ``scan_en`` low in use. For scan, ``test_mode``
bypasses both reset synchronizers, and ``scan_en`` shifts eight chains of
1,940 to 1,941 flops from ``scan_in[7:0]`` to ``scan_out[7:0]`` at 25 MHz. A
chain crosses between the clock domains only through a lockup latch. Every
chain starts and ends on a ``clk`` flop, and one of them holds all the
``hclk`` flops between two such latches. Each latch is open while its
launching clock is low, so in shift the tester clock may reach ``clk`` and
``hclk`` up to 15 ns apart either way.

Every flop of the block is in a chain except the first stage of each
synchronizer and the spare flops. The chains do not cover the contents of
the ten SRAMs: their built-in self-test inputs are tied off in the block, so
the chip has no memory test of this block. The SRAMs' address, data and
control pins are reached by scan only through the logic around them.

Time the chains at the chip with the shift models,
``jabbah_irc_shift_slow.lib`` and ``jabbah_irc_shift_fast.lib``. They are
written from the block's shift constraints, with ``scan_en`` and
``test_mode`` held at 1 and both clock pins on the 25 MHz tester clock.
``scan_in`` has setup and hold checks to ``clk`` and ``scan_out`` has
clock-to-output arcs from ``clk``. Because ``test_mode`` takes both resets
past their synchronizers, ``rst_n`` and ``hresetn`` have setup and hold
checks to ``clk`` and ``hclk``. The functional ports keep their arcs too.
The block's shift constraints budget every port 10 ns each way from the
mean clock arrival. The models give these figures at the pins, from the
clock edge at the clock pin, with the block's 5% derates (run
``handoff_outputs``):

.. list-table::
   :header-rows: 1

   * - Pins
     - Check
     - Slow corner
     - Fast corner
   * - ``scan_in[7:0]``
     - setup to ``clk``
     - -1.355 to 0.990 ns
     - -0.584 to 0.177 ns
   * - ``scan_in[7:0]``
     - hold to ``clk``
     - -0.141 to 1.704 ns
     - 0.129 to 0.722 ns
   * - ``scan_out[7:0]``
     - clock-to-output, early
     - 2.930 to 4.513 ns
     - 1.183 to 1.687 ns
   * - ``scan_out[7:0]``
     - clock-to-output, late
     - 3.308 to 5.306 ns
     - 1.332 to 1.969 ns
   * - ``rst_n``
     - setup and hold to ``clk``
     - 5.558 and 1.061 ns
     - 2.039 and 0.449 ns
   * - ``hresetn``
     - setup and hold to ``hclk``
     - 4.826 and 0.322 ns
     - 1.808 and 0.159 ns

The clock-to-output figures are taken at the 0.020 pF load of the scan
pins. Every model has a load point at each output's own capacitance plus
the load it was closed against (0.020 pF, or 0.040 pF on the LLR bus), and
its clock-to-output tables are timed on the block itself. At that load
they agree with the block within 0.01 ps. The setup and hold tables of the
budgeted inputs are timed on the block too, at every slew point of the
table, so that the exceptions of the block's constraints count in them.
At their own slew points every figure of the four models agrees with the
block within 5 ps, and at 0.25 ns on every pin, between two points, within
2.5 ps.

Each signal port has one buffer within 50 um of its pin
(``sg13g2_buf_4``), and the ``hclk`` pin drives the ``hclk`` tree's two
root buffers beside it, so the largest input pin capacitance in any model is
0.0141 pF (``tone_data[25]``, functional slow model) where release 1.1
had 0.284 pF. A Liberty pin carries one capacitance, so your driver sees
the port net as a lumped load. With ports this short that costs little:
with ``sg13g2_buf_2`` on the inputs and ``sg13g2_buf_8`` on the clocks,
driven at a 0.25 ns slew, every model of this layout agrees with the
routed block within 4.20 ps on every port check (``make
handoff-wrapper``, run relayout_checks). Release 1.1's models differed by 8 to
14 ps on the ``hclk`` ports and by up to 142 ps of setup and 84 ps of hold
on its 15 ``tone_data`` inputs over 0.05 pF (run record "Hand-off wrapper
timing").

Power
-----

The supply pins ``VDD`` and ``VSS`` are TopMetal1 straps, 3.0 um wide at a
pitch of 37.5 um, across the whole core. You connect them from TopMetal2.
Metal1 rails run under the cell rows, and Metal5 stripes cross the SRAMs'
Metal4 supply pins. The static IR drop inside the block, with every strap
fed, is 0.09% of the supply (1.07 mV on VDD) in run ``signoff_relayout``,
within the specification's bound of 3% per rail for the block. The drop of
the chip's own grid adds to the block's, so the chip must count both
against its own budget.

Sign-off puts the whole block, SRAMs included, at 193.7 mW over its own
40 us workload at full load (run ``signoff_relayout``). The standard-cell power of full load, idle and
four QPSK channels, from the routed netlist, the extracted wires and
gate-level activity, is given in the README with the workload of each
figure.

Metal fill
----------

The GDS carries metal fill from Metal1 to TopMetal1 in the block's top cell,
so that the kit's density rules on those layers pass within the outline.
TopMetal2 carries no fill. The chip's fill must cover TopMetal2 over the
block, since the block meets no TopMetal2 density rule on its own.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff``
     - Corner and use
   * - Layout
     - ``jabbah_irc.gds``
     - With fill, for the chip's merge, DRC and LVS
   * - Abstract
     - ``jabbah_irc.lef``
     - Placement and routing of the chip
   * - Netlist
     - ``jabbah_irc.v``
     - Routed, without supply connections, for the chip's timing and
       equivalence
   * - Parasitics
     - ``jabbah_irc_slow.spef``, ``jabbah_irc_fast.spef``
     - Slow (setup) and fast (hold), for flat timing of the chip
   * - Timing models, functional
     - ``jabbah_irc_func_slow.lib``, ``jabbah_irc_func_fast.lib``
     - Slow (setup) and fast (hold), for timing the chip in use
   * - Timing models, scan shift
     - ``jabbah_irc_shift_slow.lib``, ``jabbah_irc_shift_fast.lib``
     - Slow (setup) and fast (hold), for timing the scan chains at 25 MHz
   * - Constraints
     - ``jabbah_irc_func.sdc``, ``jabbah_irc_capture.sdc``,
       ``jabbah_irc_shift.sdc``
     - One per mode, readable without any helper script

Each timing model is named by its mode and corner. Release 1.0 named the
functional models ``jabbah_irc_slow.lib`` and ``jabbah_irc_fast.lib``. There
is no model of the capture mode. In every model ``test_mode``,
``scan_en``, ``hreadyout`` and ``hresp`` have no arcs. In the functional
models ``rst_n`` appears as a setup check without hold, so bound it as the
Port budgets section gives. The ``-reference_pin``
names in the written SDC are pins inside the block, so add the instance
path when you read them at the chip. The parasitics come from the layout
tool's extraction, scaled per corner, and give about 3.7% more capacitance
than sign-off's extraction. The comparison of the models with the block is
in the run record of the hand-off views.

To see what changed between the models of two releases, run
``make release-compare RELEASE_BASE=FOLDER`` with the earlier release's
hand-off folder. It writes ``build/handoff_check/release/models.tsv`` with
every arc's setup, hold or clock-to-output, the clock tree paths, every
pin's capacitance and each port's margin against its budget, for each mode
and corner of both releases, and their difference.

Eight-channel configuration
---------------------------

``jabbah_irc_c8`` is integrated as ``jabbah_irc`` is, with the differences
below. Its ports, pin layers, pin sides and supply pins are those of
``jabbah_irc``, so the same connections serve, but the outline and the pin
places are its own: nothing of ``jabbah_irc``'s floorplan carries over.
Its views are built by ``make DESIGN=jabbah_irc_c8 handoff`` into
``build/jabbah_irc_c8/handoff``, under the same names with
``jabbah_irc_c8`` in place of ``jabbah_irc``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``jabbah_irc_c8`` (run ``relayout_checks_c8``, unless the row names
       another)
   * - Outline
     - 2701.44 x 1931.58 um (5.218 mm2) in R0, the core inset by 10.08 um
       in x and 11.34 um in y
   * - Pins
     - placed by region from the SRAM boxes (layout guide, Eight-channel
       configuration): tones in the middle 160 um of the west edge's tag
       corridor, ``clk`` and ``rst_n`` at the south end of the west edge,
       LLRs on the east edge, modulation, ``hclk`` and AHB-Lite on the north
       edge and scan on the south edge
   * - ``clk`` insertion, slow corner
     - 2.034 to 2.488 ns (median 2.297 ns, own report on the final layout)
   * - ``hclk`` insertion, slow corner
     - 0.759 to 0.888 ns (median 0.876 ns)
   * - Static IR drop
     - 0.060% (0.72 mV) on VDD and 0.053% (0.64 mV) on VSS (run
       ``signoff_relayout_c8``), within the block's 3%
   * - Whole block with SRAMs, sign-off's power check
     - 169.7 mW over its own 32.5 us workload at full load (run
       ``signoff_relayout_c8``)
   * - Scan chains
     - eight chains of 1,771 to 1,772 flops, one of them holding the
       ``hclk`` flops between two lockup latches
   * - Channels
     - 0 to 7; a pair of channel 8 to 15 is a break of the input contract,
       and two symbols of one channel start at least 416 cycles apart
       (Interface, Configurations)

The standard-cell power of full load, idle, two and four QPSK channels,
with the workload of each, is given in the README. The metal fill of
``jabbah_irc_c8`` brings Metal1 to Metal5 to 35.8% to 36.0% and every
800 um window to 26% or more, so the block meets the kit's density rules
on those layers within its outline.
