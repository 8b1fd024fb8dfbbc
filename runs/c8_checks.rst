Eight-channel checks
====================

Change
------

The project's checks and hand-off targets now take the configuration from
``DESIGN``, as the flow does. ``checks/common.py`` reads the top, its
defines, the SRAM models and the testbench from the configuration's design
file, and every results path follows the Makefile's ``BUILD``, so
``make DESIGN=jabbah_irc_c8 TARGET`` reads ``build/jabbah_irc_c8/flow`` and
writes to ``build/jabbah_irc_c8``. Each configuration has its own list of
own checks and of sign-off checks. jabbah_irc keeps its lists as they were.
jabbah_irc_c8 drops ``power_1_1`` and the drop-in checks, which hold
jabbah_irc to its earlier releases, and the unit and assertion runs of the
shared RTL, and it takes the eight-channel reset runs.

Three checks needed more than a path. The check for unknown outputs after
reset and the scan shift instantiate the top in their own testbenches, which now take
``jabbah_irc_c8`` under the design file's define ``IRC_C8``. The power check
measured three fixed runs against fixed limits. It now takes the runs and
limits of the configuration, so jabbah_irc_c8 holds idle to 15% and
``qpsk2`` to 40% of its full load and reports ``qpsk4`` beside them. The
power breakdown and the swapped-trace bad input take every run of the
configuration.

jabbah_irc_c8's power window is two of its rounds, 16,000 to 23,428 ns.
jabbah_irc's 784-cycle window lies inside one 832-cycle round, but at
eight channels it would cover 1.88 rounds, and in ``qpsk2`` a partial round
can hold one symbol of an active channel more or less than the average.
The traces of the final layout confirm the window (``tone_channel`` and
``tone_valid`` at the ports of ``dut``):

.. list-table::
   :header-rows: 1

   * - Run
     - In the window
   * - ``workload``
     - ``tone_valid`` high throughout, type 3 (data), 16 channel changes,
       that is two rounds of eight channels
   * - ``idle``
     - no tone, no ``mod_valid``, no beat. jabbah_irc's first
       ``mod_valid`` of that run is at 26.27 us
   * - ``qpsk2``
     - data symbols of channels 0, 2, 5 and 7 in each round, and the LLRs
       of channels 2 and 5

Layouts
-------

The checks ran on jabbah_irc's release 1.2 layout, rebuilt by the same flow
(final netlist md5 82b99917ec2e, DEF md5 a1081094c841), first with the
checks as they were and then with this change. jabbah_irc_c8 was checked on
its placed layout and clock tree stage first, and then on its final layout
(final netlist md5 fc05272e7b7e, DEF md5 9d0e30346308), which the flow of
``make DESIGN=jabbah_irc_c8 finish`` built from its routed stage.

jabbah_irc
----------

Every figure and verdict is the same before and after the change.
``make -n`` also gives the same commands for ``handoff``, ``rc-compare``,
``fill-cost``, ``fill-cost-bad``, ``timing-fill``, ``handoff-wrapper``,
``handoff-wrapper-bad``, ``clock-tree-final``, ``equiv`` and
``check-flow``. The power check gains only ``--load idle:15 qpsk4:40``,
its former fixed runs, and the bad input of ``power_1_1`` now runs right
after that of ``power``.

.. list-table::
   :header-rows: 1

   * - Check
     - Before and after
   * - x_after_reset
     - every control output known in 3,231 ``clk`` and 1,442 ``hclk``
       cycles, 96 beats, PASS
   * - gating_share
     - 93.82% (14,778 of 15,751 flops behind 411 gates), PASS
   * - scan_shift
     - 8 chains of 1,935 to 1,936 flops, PASS
   * - power, slow / typical
     - full load 91.93 / 113.54 mW, idle 6.91 / 8.67 mW (7.5% / 7.6%),
       four QPSK 29.20 / 36.21 mW (31.8% / 31.9%), PASS
   * - power_1_1
     - idle over release 1.1's by 0.56 / 0.72 mW, open as listed
   * - topmetal2
     - no shape, PASS
   * - density
     - before: 0 rules failed, TM2.c left to the chip (1,010 s). Not run
       again, nor its bad input, because its command line is the same and
       the check reads nothing that this change moved
   * - ports
     - 0.0153 pF (``tone_data[33]``), port cells within 42.9 um (inputs)
       and 31.8 um (outputs), PASS
   * - power breakdown, slow
     - ungated clock 4.420 mW in every run; full load 91.930, idle 6.913,
       four QPSK 29.199 mW in all
   * - reset runs (``tb/reset_runs``, changed here)
     - 11 of 11 PASS, and the four bad inputs caught at the first errors
       that the testbench guide gives
   * - handoff
     - abstract, GDS and netlist read back, every model within 0.01 ps of
       the block, PASS; each shifted model fails
   * - handoff-wrapper
     - every model within 4.22 ps (``hrdata[1]``), as in run
       ``signoff_1_2b``, PASS; ``llr_valid`` 10 ps late fails at +11.31 ps
   * - rc-compare
     - every line of the comparison equal to run ``rc_compare_1_2b``'s
       (worst ends -0.5 ps, +1.6 ps and -29.7 ps), PASS
   * - bad inputs
     - each fails with exit 1 and the figures of before (``llr_valid``
       unknown in 10 cycles, 0.00% gated, chain 3 with 121 of 256 bits,
       idle at 1329.8% of full load with the traces swapped, every figure
       over release 1.1's cut by a tenth, one TopMetal2 pair,
       ``tone_data_40_port`` 235.0 um off, 0.0500 pF)

jabbah_irc_c8
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Layout
     - Figure
     - Result
   * - x_after_reset
     - RTL
     - every control output known in 3,231 ``clk`` and 1,442 ``hclk``
       cycles, 96 beats
     - PASS
   * - gating_share
     - placed
     - 94.23% (13,547 of 14,377 flops behind 271 gates)
     - PASS
   * - gating_share
     - final
     - 94.19% (13,547 of 14,382 flops behind 304 gates)
     - PASS
   * - scan_shift
     - placed, final
     - 8 chains of 1,767 to 1,768 flops, 256 of 256 bits at every
       ``scan_out``
     - PASS
   * - topmetal2
     - final GDS
     - no shape
     - PASS
   * - ports
     - final
     - largest input 0.0110 pF (``tone_data[63]``, slow models), 0.0099 pF
       (fast); port cells within 27.2 um (inputs, ``tone_data[38]``) and
       31.8 um (outputs, ``hrdata[9]``)
     - PASS
   * - check-flow
     - ECO stage
     - setup +0.751 ns (func, slow), hold +0.067 ns (fast), no router
       violation, every endpoint timed in some mode
     - PASS
   * - check-floorplan
     - floorplan, placed
     - 0 failed; the bad inputs fail with 7 and 1 findings
     - PASS
   * - equiv
     - final
     - EQUIVALENT (exit 0) with the 33 gate copies merged back; the merge
       refuses the copy with another gate's enable
     - PASS
   * - clock-tree-final
     - final, slow corner
     - ``clk`` insertion 2.521 ns, skew 0.421 ns; ``hclk`` 0.908 ns and
       0.224 ns; clock pin slew 0.085 ns at the typical corner
     - PASS
   * - handoff
     - final
     - abstract, GDS and netlist read back; every model within 0.01 ps of
       the block; each model with one output 10 ps late fails
     - PASS
   * - handoff-wrapper
     - final
     - every model within 3.54 ps of the block (``hrdata[1]``); the slow
       model with ``llr_valid`` 10 ps late fails at +11.33 ps
     - PASS
   * - test-reset-c8
     - RTL
     - 11 of 11 runs; the four bad inputs caught
     - PASS
   * - timing-fill
     - final
     - sign-off's extraction with the fill grounded: setup +0.745 ns (func,
       slow), hold +0.094 ns (fast); the clock cut by 1 ns fails at
       -0.255 ns, and the GDS without fill is refused
     - PASS
   * - fill-cost
     - routed
     - setup -0.005 ns; ``clk`` median +0.017 ns, latest +0.021 ns, skew
       +0.008 ns at the slow corner
     - FAIL, open
   * - rc-compare
     - final
     - see below
     - PASS
   * - bad inputs of the own checks
     - RTL, final
     - ``llr_valid`` unknown in 10 of 3,231 cycles without its reset, 0.00%
       gated with the gates bypassed, chain 3 with 121 of 256 bits when cut,
       idle at 1521.0% of full load with the traces swapped, one TopMetal2
       pair, ``tone_data_40_port`` 219.0 um from its pin, ``tone_valid`` at
       0.0500 pF, 10 density rules failed on the GDS without fill
     - each FAIL, exit 1
   * - density
     - final GDS
     - Metal2 to Metal4 at 34.70 to 34.77% against the global minimum of
       35% (M2.j, M3.j, M4.j); TM2.c left to the chip
     - FAIL, open

Power
-----

Standard-cell power of jabbah_irc_c8's final netlist with its SPEF, over
16,000 to 23,428 ns of each bench run on that netlist. Every run ended with
``BENCH PASS`` (``workload``: 48 data symbols, 2.0 tones a cycle, latency
79 cycles). Power of the clock tree stage, with wires estimated from
placement, is given beside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Final, slow
     - Final, typical
     - Limit
     - Clock tree stage, slow
   * - full load (``workload``)
     - 88.16 mW
     - 109.06 mW
     - reference
     - 84.55 mW
   * - idle
     - 5.80 mW, 6.6%
     - 7.25 mW, 6.7%
     - 15%
     - 5.10 mW, 6.0%
   * - two QPSK (``qpsk2``)
     - 26.61 mW, 30.2%
     - 32.98 mW, 30.2%
     - 40%
     - 25.16 mW, 29.8%
   * - four QPSK (``qpsk4``)
     - 46.50 mW, 52.7%
     - 57.58 mW, 52.8%
     - none
     - 44.30 mW, 52.4%

::

   PASS power: full load 88.16 mW of standard cells at the slow corner
   PASS power: idle 5.80 mW is 6.6% of full load at the slow corner, at most 15%
   PASS power: qpsk2 26.61 mW is 30.2% of full load at the slow corner, at most 40%
   power: qpsk4 46.50 mW is 52.7% of full load at the slow corner, reported without a limit

The SRAMs, outside these figures, take 66.92, 0.13, 6.29 and 17.27 mW at
the slow corner. Four QPSK channels are half of the eight, so ``qpsk4``
comes to more than half of full load, against 31.8% for four of sixteen in
jabbah_irc.

``make DESIGN=jabbah_irc_c8 -f Makefile -f checks/checks.mk
power-breakdown`` splits the same figures by class (slow corner, mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Full load
     - Idle
     - Two QPSK
     - Four QPSK
   * - Clock, root to the gates (ungated)
     - 3.659
     - 3.659
     - 3.659
     - 3.659
   * - Clock, gates to the leaves
     - 16.353
     - 0.625
     - 4.713
     - 8.640
   * - Register internal
     - 28.582
     - 1.353
     - 8.315
     - 14.896
   * - Logic
     - 39.424
     - 0.026
     - 9.787
     - 19.168
   * - Leakage
     - 0.140
     - 0.134
     - 0.140
     - 0.139
   * - Total
     - 88.157
     - 5.796
     - 26.612
     - 46.502

The ungated tree draws 3.66 mW, 63% of idle, against 4.42 mW of
jabbah_irc's 6.91 mW idle. At the clock tree stage it read 2.96 mW, so
routing adds 0.70 mW to it.

Extraction agreement
--------------------

``make DESIGN=jabbah_irc_c8 rc-source`` linked the final layout into
``build/jabbah_irc_c8/rc_source`` and ran ``signoff run
signoff/jabbah_irc_c8.toml --only parasitics`` on it (PASS, 3 of 3 items,
389 s). ``make DESIGN=jabbah_irc_c8 rc-compare`` then passed in every mode.
The routed stage's extraction (here the final stage's own SPEF) and the
routed repair's extraction miss by more, as their bad inputs must.

.. list-table:: Worst 1,000 ends of jabbah_irc_c8, layout tool minus sign-off
   :header-rows: 1

   * - Check
     - At the worst end (ps)
     - Mean (ps)
     - SD (ps)
     - Range (ps)
   * - func setup, slow
     - +1.1
     - -37.8
     - 25.4
     - -93.0 to +13.8
   * - func hold, fast
     - -4.1
     - +0.6
     - 2.6
     - -10.7 to +11.8
   * - capture and shift setup, slow
     - -19.3
     - -8.2
     - 5.5
     - -22.0 to +11.4

The other extractions at their worst ends: ``routed`` +42.5 ps (func
setup) and +150.3 ps (scan setup), ``repair`` +49.1 ps (hold at
``u_lane0.u_sym_lo.u_macro/A_DIN[22]``). Sign-off's extraction puts the
worst func setup at +0.750 ns and hold at +0.071 ns.

Fill cost
---------

``make DESIGN=jabbah_irc_c8 fill-cost`` fails on the clock. The fill keeps
0.005 ns of setup, within the 0.1 ns bound, but it moves the latest
``clk`` sink by 1 ps more than the 0.02 ns that the insertion and skew may
move::

   clk      slow     median     2.407     2.424    +0.017
   clk      slow     latest     2.546     2.567    +0.021
   clk      slow     skew       0.453     0.462    +0.008
   FAIL: clk slow latest moved by +0.021 ns, limits 0.100 ns setup and 0.020 ns clock

jabbah_irc's fill moves its ``clk`` median by +0.015 ns and its latest sink
by +0.016 ns. The miss stands open in ``signoff/pending`` as
``jabbah_irc_c8/fill_cost``, so that ``make DESIGN=jabbah_irc_c8
signoff-checks`` goes on past it, and ``fill-cost-bad`` fails with limits
of zero as it must. The fill's keep-out around the clock wires of this
layout is the place to take it back.

Metal density
-------------

The kit's density rules fail on jabbah_irc_c8's filled GDS (901 s). The
global density of Metal2 to Metal4 stays just under the 35% minimum, while
every window rule passes::

   Metal2     Density % = 34.70%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 34.69%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 34.77%  [Min = 35.00%,  Max = 60.00%]
   FAIL: M2.j, 1 markers
   FAIL: M3.j, 1 markers
   FAIL: M4.j, 1 markers
   left to the chip: TM2.c, 1 markers

Metal1 and Metal5 reach 36.0% and TopMetal1 26.0%, and jabbah_irc's GDS
passes every rule. The GDS without fill, the check's bad input, fails 10
rules (1,410 s). The fill of ``flow/fill.py`` must reach the global
minimum on this die too. The miss stands open in ``signoff/pending`` as
``jabbah_irc_c8/density``.

What the run left out
---------------------

- ``make DESIGN=jabbah_irc_c8 signoff-checks`` did not run in one piece.
  Each of its targets ran on its own on the same final layout, in the
  order of the list, and ``own-checks`` ran as its checks and their bad
  inputs one by one.
- jabbah_irc's fill targets were not run again. ``make -n`` gives their
  commands unchanged, and none of their scripts changed.
- The scan shift check holds the chains to a clean shift, not to the 1%
  balance of the specification. Both layouts are far inside it (one flop
  apart).
