Design checks
=============

jabbah_irc has six checks of its own beside sign-off. They cover what
sign-off does not measure: unknown outputs after reset, the share of clock
gated flops, a scan shift through every chain, the power of idle and four
QPSK against full load, spacing on TopMetal2, and the kit's density rules,
which sign-off's DRC does not run. Each one prints a ``PASS``
or ``FAIL`` line with its figure and exits with 1 on a miss. A check that
can't run (a missing file, an unread report, a crash or a time-out) prints
``FAIL ... cannot run`` and exits with 2, which never counts as a pass.

Running the checks
------------------

The targets live in ``checks/checks.mk``, and the programs behind them are
listed in ``tools/README.rst``. ``make own-checks`` runs all five on the
final layout and then each on its bad input, and ``make signoff`` runs it;
a single check runs as ``make -f Makefile -f checks/checks.mk TARGET``. Every check
reads the final layout once ``build/flow/final`` holds one, and the placed
layout until then. Set ``CHECK_STAGE`` to check another stage (``place``,
``route``). Scratch files and logs go to ``build/checks``. Add
``DESIGN=jabbah_irc_c8`` to check the eight-channel configuration instead
(see Eight-channel configuration below).

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Bound
     - Time
   * - ``check-x-after-reset``
     - Four-state simulation of the RTL with its own testbench
       (``checks/x_after_reset_tb.sv``): power-on reset, 400 idle cycles,
       then configuration, LTF1, LTF2 and one QPSK symbol on two channels
     - ``llr_valid``, ``llr_last``, ``llr_channel``, ``llr_scheme``,
       ``llr_symbol``, ``scan_out``, ``hreadyout``, ``hresp`` and
       ``hrdata`` never unknown once both resets have acted, and 96 LLR
       beats out
     - 2 s
   * - ``check-gating-share``
     - Each flop's clock pin is followed back through buffers and inverters
       in the netlist. Flops, clock gates, buffers and inverters are taken
       from the typical Liberty
     - at least 92% of flops behind a clock gate
     - 3 s
   * - ``check-scan-shift``
     - Four-state gate-level shift in the simulator, from X, with the kit's
       cell models and no timing, ``test_mode`` and ``scan_en`` at 1, one
       40 ns tester clock on ``clk`` and ``hclk``, the chain lengths from
       the stitch report in ``build/flow/logs/place.log``
     - 256 random bits come out of each ``scan_out[i]`` exactly as many
       shifts after they went into ``scan_in[i]`` as the chain has flops
     - 3 s
   * - ``check-power``
     - The top-level testbench (``+test=workload``, ``idle``, ``qpsk4``)
       on the netlist in a Verilator-compatible build of the simulator,
       with a VCD of the window, then ``report_power`` at the typical and
       slow corners on the stage's DEF with its SPEF, or with placement
       estimates where the stage has none
     - standard-cell power of idle at most 15% and of four QPSK at most 40%
       of full load, at both corners
     - 10 min, 4 min once the traces are made
   * - ``check-topmetal2``
     - KLayout reads the final GDS, takes every shape on TopMetal2 (layer
       134 of the platform's map, any datatype) and, where there are any,
       keeps the lines wider than 5 um
     - no shape, or no two such lines closer than 5 um where they run side
       by side for more than 50 um (TM2.bR)
     - 6 s

``make -k checks`` runs all five. ``make checks-bad`` runs each check once on
its bad input, and passes only when every check fails there with exit 1.
The scan shift simulates the kit's own cell models. The power testbench is
built from Verilog models that yosys writes from the kit's typical Liberty,
which Verilator also builds. The two clock gate cells have a
state table that yosys cannot read, so ``checks/clock_gate_cells.v`` models
them there. The SRAMs use the kit's behavioural models with ``FUNCTIONAL``
defined in both.

The power windows
~~~~~~~~~~~~~~~~~

No run of the testbench prints a measurement window. Only ``workload`` marks
one, for its throughput figure, and that window starts before training. The
check therefore takes a fixed window, 16,000 to 23,000 ns of simulated time
in every run (784 ``clk`` cycles). The stream of each run starts 0.74 us
after time 0 and plays 832-cycle rounds, so the window lies in the first data
round after the two training rounds:

.. list-table::
   :header-rows: 1

   * - Run
     - Workload in the window
     - Window
     - Corners
     - Trace
   * - ``workload`` (full load)
     - 16 channels of 16-QAM, all colliding, back to back
     - 16,000 to 23,000 ns
     - typical, slow
     - ``build/checks/power/final/workload.vcd``
   * - ``idle``
     - no tones, every channel listening and untrained
     - 16,000 to 23,000 ns
     - typical, slow
     - ``build/checks/power/final/idle.vcd``
   * - ``qpsk4`` (four QPSK)
     - four channels of QPSK without collision, and two trained channels
       whose symbols are ignored
     - 16,000 to 23,000 ns
     - typical, slow
     - ``build/checks/power/final/qpsk4.vcd``

make builds the traces as files (``make -f Makefile -f checks/checks.mk
power-activity``), from the testbench built on the stage's netlist in
``build/checks/power/STAGE/obj``, and keeps a trace only when its run ends
with ``BENCH PASS``. Each trace has a record (``RUN.json``) with the netlist's
MD5 and the window, and the check refuses a trace of another netlist or
window as unable to run. Both corners are reported in one session from the
same activity and the same SPEF, because the extraction has one RC corner.

The window is set in simulated time, so it does not move when the RTL
changes. Change ``POWER_WINDOW`` in ``checks/checks.mk`` if a run's stream is
rearranged, and remove the old traces. The trace ends with every signal
written as unknown where ``$dumpoff`` closes the window, so the check reads
only the window of it. Read whole, the same idle trace of the final layout
gave 13.14 mW instead of 8.82 mW.

Eight-channel configuration
---------------------------

Every target above takes ``DESIGN=jabbah_irc_c8``, for example::

   make DESIGN=jabbah_irc_c8 own-checks
   make DESIGN=jabbah_irc_c8 -f Makefile -f checks/checks.mk check-power

The checks then read the layout in ``build/jabbah_irc_c8/flow`` and write
to ``build/jabbah_irc_c8/checks``. The design file
``designs/jabbah_irc_c8.json`` gives them the top, its define ``IRC_C8``,
the 512-word SRAM models and the testbench (``tb/jabbah_irc_c8_tb.sv`` with
the cases of ``tests/cases/c8``). The reset check and the scan shift keep
their own testbenches, which instantiate ``jabbah_irc_c8`` when ``IRC_C8``
is defined.

The checks of jabbah_irc_c8 are those of jabbah_irc without ``power_1_1``,
which holds jabbah_irc to release 1.1, with the bounds of the
specification's eight-channel section:

.. list-table::
   :header-rows: 1

   * - Check
     - Bound for jabbah_irc_c8
   * - x_after_reset, gating_share, scan_shift, topmetal2, density, ports
     - as for jabbah_irc (at least 92% gated, eight chains, inputs at most
       0.02 pF in every model, each port cell within 50 um of its pin)
   * - power, ``idle``
     - at most 15% of full load (``workload``, eight channels of 16-QAM,
       all colliding)
   * - power, ``qpsk2``
     - at most 40% of full load (two channels of QPSK without collision)
   * - power, ``qpsk4``
     - reported beside ``qpsk2``, without a limit

A round of jabbah_irc_c8 is 416 cycles, so its power window is two whole
rounds, 16,000 to 23,428 ns. That lies in the data rounds of ``workload``,
``qpsk2`` and ``qpsk4``, and in the quiet stretch of ``idle``, whose stream
is timed as jabbah_irc's up to the training of channel 5.
``POWER_LOADS_jabbah_irc_c8`` and ``POWER_WINDOW_jabbah_irc_c8`` in
``checks/checks.mk`` hold the runs and the window.

A failing check of jabbah_irc_c8 passes ``make own-checks`` only while
``signoff/pending`` lists it as ``jabbah_irc_c8/KEY`` (for example
``jabbah_irc_c8/power``), so that no row of jabbah_irc excuses it. The same
holds for the hand-off models and the fill cost. A row
``jabbah_irc_c8:KEY`` would belong to the sign-off command, which refuses
it unless KEY is one of its own checks.

Results at both corners, run ``checks_slow_corner``
---------------------------------------------------

The power targets hold at the slow corner (1.08 V, 125 C), so the power
check now reports it beside the typical corner, from the same traces. The
scan shift and the power testbench moved from Icarus Verilog and Verilator
to the simulator that Tools names for them, which gave the same results.

Run ``checks_slow_corner`` used commit 0ed5375 on the frozen layout (netlist
md5 23376c77f72c, DEF md5 0311768942dd, written at 17:43). It started from
an empty ``build/checks`` and ran::

   make -f Makefile -f checks/checks.mk checks
   make -f Makefile -f checks/checks.mk checks-bad

The first command passed in 9 min 37 s and the second in 4 min 5 s, both
with exit 0, on at most four threads and 2.6 GB.

.. list-table::
   :header-rows: 1

   * - Step
     - Program
     - Time
   * - x_after_reset, RTL
     - the simulator, four states
     - 0.5 s
   * - scan_shift, final netlist
     - the simulator, four states, the kit's cell models
     - 2 s (Icarus Verilog took 8 to 9 min)
   * - power, testbench build on the final netlist
     - Verilator-compatible build of the simulator
     - 20 s (Verilator took about 13 min)
   * - power, traces of ``workload``, ``idle``, ``qpsk4``
     - the build above
     - 130 s, 110 s, 84 s
   * - power, ``report_power`` at both corners
     - the layout tool
     - 151 s, 23 s, 45 s

Standard-cell power of the routed netlist with its SPEF, 16,000 to
23,000 ns of each run:

.. list-table::
   :header-rows: 1

   * - Run
     - Typical
     - Share
     - Slow
     - Share
     - Limit
   * - full load (``workload``)
     - 116.38 mW
     - 100%
     - 93.83 mW
     - 100%
     - reference
   * - idle
     - 9.84 mW
     - 8.5%
     - 7.84 mW
     - 8.4%
     - 15%
   * - four QPSK (``qpsk4``)
     - 37.82 mW
     - 32.5%
     - 30.38 mW
     - 32.4%
     - 40%

At the slow corner full load splits into 30.96 mW sequential, 33.77 mW
combinational and 29.11 mW clock, and idle into 1.88, 0.07 and 5.89 mW.
Leakage is 0.15 mW of the standard cells at 125 C, against 0.03 mW at 25 C,
so it moves the idle share little. The typical figures equal those made
from the Verilator traces in the next section. The SRAMs, outside these
figures, take 107.00, 0.10 and 12.28 mW at the typical corner and 81.53,
0.18 and 9.41 mW at the slow one.

::

   PASS power: full load 93.83 mW of standard cells at the slow corner
   PASS power: idle 7.84 mW is 8.4% of full load at the slow corner, at most 15%
   PASS power: qpsk4 30.38 mW is 32.4% of full load at the slow corner, at most 40%

Every bad input failed with exit 1 and the figures of the older runs below.
The swapped traces now fail at both corners::

   FAIL power: idle 116.38 mW is 1182.9% of full load at the typical corner, at most 15%
   FAIL power: qpsk4 37.82 mW is 384.4% of full load at the typical corner, at most 40%
   FAIL power: idle 93.83 mW is 1196.4% of full load at the slow corner, at most 15%
   FAIL power: qpsk4 30.38 mW is 387.4% of full load at the slow corner, at most 40%

The other checks gave the figures of the next section: every control output
known, 94.54% gated, eight chains of 1,977 shift clean, and no TopMetal2
shape.

What the power figures leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Glitches. The traces come from a simulation without cell delays, and the
  clock gate model has none either.
- The SRAMs' own power. It is reported beside the standard cells from the
  kit's SRAM Liberty, which has slow and typical views, so no figure here
  rests on a typical-only SRAM model.
- The slow RC corner. Both corners take the one nominal SPEF, while
  sign-off scales it by 1.12 for its maximum. Wire switching power at the
  slow corner is therefore somewhat low, in full load and in the other two
  runs alike.
- Voltage drop, the inputs' drivers and the loads outside the macro.
- Activity outside the one 784-cycle window of each run, and any
  ``llr_ready`` back-pressure, since the testbench holds it high.
- Placed-stage figures at the slow corner, which this run did not make.

Results on the frozen RTL
-------------------------

The RTL is that of the freeze, commit 941e9ba; the layout was built from
commit ebc6897 and written at 17:43 (netlist md5 23376c77f72c, DEF md5
0311768942dd). ``make own-checks`` ran all five checks and then the five bad
inputs below, and ended with exit 0 after 43 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Figure
     - Result
   * - x_after_reset
     - RTL
     - every control output known in all 3,231 ``clk`` and 1,442 ``hclk``
       cycles, 96 LLR beats
     - PASS
   * - gating_share
     - final
     - 94.54% (14,958 of 15,822 flops behind 339 gates)
     - PASS
   * - scan_shift
     - final
     - 8 chains of 1,977 flops, 256 of 256 bits at every ``scan_out``
     - PASS
   * - power
     - final, routed SPEF, typical corner
     - full load 116.38 mW (sequential 36.29, combinational 42.82, clock
       37.27), idle 9.84 mW (8.5%), four QPSK 37.82 mW (32.5%); SRAMs
       107.00, 0.10 and 12.28 mW beside them
     - PASS
   * - topmetal2
     - final GDS
     - no shape on TopMetal2
     - PASS

The bad inputs failed as they must: ``llr_valid unknown in 10 of 3231
cycles`` with its reset removed, ``0.00% of flops behind clock gates`` with
the gates bypassed, ``chain 3: 1977 flops, 121 of 256 bits out`` with the
chain cut, ``idle 116.38 mW is 1182.9% of full load`` with the traces
swapped, and one TopMetal2 pair closer than 5 um.

Results on the first routed layout
----------------------------------

The four LLR fields unknown after reset, found here, were fixed in the
freeze commit by a reset on the output stage.

The RTL is that of commit c997917, from which the layout was built. The
final layout was written at 14:49 (netlist md5 4770bd463966, DEF md5
946e6b711c3f) from the routed run of that time. The placed layout is that of
10:42 (netlist md5 5811e5e4cc9c).

.. list-table::
   :header-rows: 1

   * - Check
     - Database
     - Figure
     - Result
   * - x_after_reset
     - RTL
     - ``llr_last``, ``llr_channel``, ``llr_scheme`` and ``llr_symbol``
       unknown in 2,264 of 3,231 ``clk`` cycles, until the first beat
     - FAIL
   * - gating_share
     - final
     - 94.54% (14,958 of 15,822 flops behind 339 gates)
     - PASS
   * - gating_share
     - placed
     - 94.54%, the same flops and gates
     - PASS
   * - scan_shift
     - final
     - 8 chains of 1,977 flops, 256 of 256 bits at every ``scan_out``
     - PASS
   * - scan_shift
     - placed
     - the same
     - PASS
   * - power
     - final, routed SPEF
     - full load 113.99 mW, idle 8.82 mW (7.7%), four QPSK 36.52 mW (32.0%)
     - PASS
   * - power
     - placed, estimated wires
     - full load 82.58 mW, idle 2.99 mW (3.6%), four QPSK 23.62 mW (28.6%)
     - PASS (estimate)
   * - topmetal2
     - final GDS
     - no shape on TopMetal2
     - PASS

Unknown LLR fields after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL fails the reset check. ``llr_valid`` is 0 from the reset on, but the
output stage of ``irc_llr_out`` (``llr_channel``, ``llr_scheme``,
``llr_symbol``, ``llr_last`` and ``llr_data``) is a register without a reset,
clocked by ``u_gate_output`` only while a beat waits. It stays unknown until
the first beat leaves::

   PASS x_after_reset: llr_valid known in all 3231 cycles
   FAIL x_after_reset: llr_last unknown in 2264 of 3231 cycles, first at 0.116 us
   FAIL x_after_reset: llr_channel unknown in 2264 of 3231 cycles, first at 0.116 us
   FAIL x_after_reset: llr_scheme unknown in 2264 of 3231 cycles, first at 0.116 us
   FAIL x_after_reset: llr_symbol unknown in 2264 of 3231 cycles, first at 0.116 us

A decoder that samples only under ``llr_valid`` never sees these values, but
the outputs must be known after reset. Give that ``always_ff`` block an
asynchronous reset on ``rst_n``. The flops are already scan flops with a
reset pin, so the area stays the same. The check was not changed to pass.

Power
~~~~~

The final figures come from the routed SPEF, the placed ones from placement
estimates without a clock tree. The clock tree is most of the difference:

.. list-table::
   :header-rows: 1

   * - Run
     - Sequential
     - Combinational
     - Clock
     - Standard cells
     - SRAMs
   * - workload, final
     - 36.33 mW
     - 42.37 mW
     - 35.29 mW
     - 113.99 mW
     - 107.00 mW
   * - idle, final
     - 2.30 mW
     - 0.02 mW
     - 6.50 mW
     - 8.82 mW
     - 0.10 mW
   * - qpsk4, final
     - 10.95 mW
     - 11.15 mW
     - 14.41 mW
     - 36.52 mW
     - 12.28 mW
   * - workload, placed
     - 36.96 mW
     - 41.98 mW
     - 3.63 mW
     - 82.58 mW
     - 107.03 mW

In idle, the clock network takes three quarters of the standard-cell
power. Every run passed its testbench on the netlist
(``BENCH PASS``), and ``report_power`` took the activity of all 567,654 pins
of the final layout.

Bad inputs
----------

Each check was run once on an input made wrong on purpose by
``checks/bad_input``, in a copy under ``build/checks/bad``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it reported
   * - x_after_reset
     - The RTL with the reset of ``llr_valid`` in ``irc_llr_out.sv``
       removed
     - ``FAIL x_after_reset: llr_valid unknown in 10 of 3231 cycles``, on
       top of the four failures of the RTL
   * - gating_share
     - The final netlist with all 339 clock gates replaced by buffers from
       ``CLK`` to ``GCLK``
     - ``FAIL gating_share: 0.00% of flops behind clock gates (0 of 15822,
       behind 0 gates)``
   * - scan_shift
     - The placed netlist, and then the final one, with ``SCD`` of the
       989th flop from ``scan_out[3]`` tied low
     - ``FAIL chain 3: 1977 flops, 121 of 256 bits out at scan_out[3]`` on
       both, and the other seven chains passed
   * - power
     - The traces of the final layout with full load and idle swapped
     - ``FAIL power: idle 113.99 mW is 1292.5% of full load`` and
       ``FAIL power: qpsk4 36.52 mW is 414.1% of full load``, and the same
       on the placed layout's traces
   * - topmetal2
     - The final GDS with two TopMetal2 boxes, 6 by 100 um, 4 um apart
     - ``FAIL topmetal2: 1 places where lines wider than 5 um run side by
       side over 50 um closer than 5 um``

A few small layouts confirmed the bounds of the TopMetal2 rule: lines 6 um
apart, lines 4 um apart over 40 um and lines 4.9 um wide 4 um apart pass,
and 6 um lines 4.9 um apart over 60 um fail.

Not checked
-----------

- An unknown selector of the ``hrdata`` case statement reads as its default
  (0) in simulation, so the reset check cannot see a register block whose
  read index stays unknown. That bad input passed and was replaced by the
  one above.
- The scan check shifts only. Capture, the lockup latches between the
  clock domains and the timing of the shift are left to sign-off.
- What the power figures leave out is listed under run
  ``checks_slow_corner``.
- The clock gate model of the power testbench holds its enable while
  ``CLK`` is high, as the Liberty's state table does, but it has no delay,
  so a glitch of the gated clock would not show. The scan shift uses the
  kit's own clock gate models.

Density
-------

``checks/density`` runs the kit's density rules (``run_drc.py
--density_only --density_thr=4``, from the kit's folder) on the final GDS and
reads their report. It fails on every rule with a marker but TopMetal2's,
because TopMetal2 is kept for the chip, carries no shape here, and is left
to the chip's fill. The deck exits with 1 when a rule fails, so the check
takes the deck's own completion line, and not its exit code, as the sign
that it ran.

Run ``density_final`` on the filled GDS of run ``signoff_final_offgrid``
(``make -f Makefile -f checks/checks.mk check-density``, 847 s, about 2 GB)::

   density: 8 rules judged in 847 s, 1 markers
   left to the chip: TM2.c, 1 markers
   density: 0 rules failed, 847 s

Its bad input is the same layout's merge without fill
(``check-density-bad``, 1,296 s), which fails as it must::

   density: 18 rules judged in 1296 s, 103 markers
   FAIL: M1.j, 1 markers
   FAIL: M2Fil.h, 24 markers
   FAIL: M5Fil.h, 35 markers
   FAIL: TM1.c, 1 markers
   left to the chip: TM2.c, 1 markers
   density: 10 rules failed, 1296 s

Both were run by hand on the GDS of the stopped run
``signoff_final_offgrid``, before ``make signoff`` listed the density check
among its own checks. In run ``signoff_final``, on the snapped fill, the
check passed again (TM2.c alone, 849 s) and its bad input failed with the
same 10 rules (1,278 s).

