Release 1.1
===========

Run signoff_1_1b is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of commit 4c4ee3c with an empty build folder, started at 12:08 on
2026-12-25 on 8 threads. It built release 1.0 from commit 1f93000 beside
release 1.1, took release 1.1 from synthesis through the ECO stage with the
metal fill to the filled GDS and the hand-off views, and ran the whole
sign-off run beside the project's checks. The RTL is the freeze at 520cdcf,
the same as the candidate's below. Against the candidate (run
signoff_1_1) the flow has three changes:

- the setup ECO with the metal fill is a stage between the detailed route
  and the final views (run record "Setup ECO with the metal fill");
- the branch buffers of the ``clk`` tree above the clock gates are sized
  down after the tree is built (``flow/clock_branches.tcl``, run record
  "Clock tree trim", Branch buffers above the gates);
- the timing models' setup and hold tables of the budgeted inputs are timed
  again on the block (``flow/timing_model.tcl``).

Run release_1_1 is ``make release`` on the same build, the sign-off
command's release bars, started at 13:47::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1788 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jabbah_irc: 31 passed; not applicable: rebuilt, levels, faults

Its ``record`` check compared the run's figures with those that run
signoff_1_1b recorded (commit aac3504). The kit's extra DRC rules ran in
run signoff_1_1b on the same GDS, with 0 markers.

Sign-off
--------

::

   PASS  electrical   28 of 28 items passed, 557 s
   PASS  slack        63 of 63 items passed, 566 s
   PASS  frozen       3 of 3 items passed, 740 s
   PASS  drc          3 of 3 items passed, 4482 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS jabbah_irc: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``record`` wrote 15 figures to ``runs/signoff.csv`` (``--record``) and
compared none. ``lock`` had nothing to compare in this run, because the
locked copies of the testbench were not beside the clone; the release run
compared them and passed. Setup is +0.110 ns at the slow corner and hold
+0.093 ns at the fast corner, DRC has 0 markers with the kit's extra rules,
LVS matched, the static IR drop is 0.069% (0.83 mV), and ``frozen`` holds
the pins, pin order and outline of release 1.0's final DEF. Sign-off's
clocks check reads a ``clk`` skew of 0.273 ns and a clock pin slew of
87.0 ps. Its power check puts the whole block at 198.25 mW over the 40 us
workload (198.88 mW in the candidate, 214.10 mW in release 1.0).

The project's checks
--------------------

Every project check in ``make signoff`` passed, and each bad input failed
as it must. ``make`` ended with exit 0.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flow checks on the ECO's layout (``make check-flow``)
     - pass: no router marker, every net routed, slack +0.154 ns setup
       (slow) and +0.105 ns hold (fast) on the layout tool's extraction
   * - Equivalence of the final netlist with the RTL (``make equiv``)
     - proved (exit 0)
   * - Power
     - full load 94.69 and 116.93 mW (slow, typical), idle 6.35 and
       7.95 mW (6.7% and 6.8%), four QPSK 29.51 and 36.57 mW (31.2% and
       31.3%)
   * - Gating share, scan shift, four-state after reset, TopMetal2, density
     - pass: 93.82% of flops gated (the 258 spare flops count as ungated),
       8 chains of 1,935 to 1,936 flops
   * - Hand-off read-back
     - pass: every model within 0.01 ps of the block on every port check
       (444 functional, 480 shift)
   * - Timing with the metal fill
     - pass: setup +0.043 ns at the slow corner with the fill grounded in
       sign-off's extraction, hold +0.099 ns at the fast corner
   * - Drop-in checks
     - pass: rows, SRAMs, supply pins and grid as in release 1.0; medians
       below
   * - Clock tree report, routed, slow corner
     - pass: ``clk`` latest 2.375 ns, skew 0.270 ns; ``hclk`` latest
       1.192 ns; clock pin slew 0.089 ns at the typical corner
   * - Reset runs, RTL assertion bad inputs, lane testbench, pointer
       recovery
     - pass

Median clock insertion against release 1.0 (``make check-insertion``):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Release 1.1
     - Release 1.0
     - Difference
   * - ``clk``, slow
     - 2.270 ns
     - 2.238 ns
     - +0.032 ns
   * - ``clk``, fast
     - 0.924 ns
     - 0.923 ns
     - +0.000 ns
   * - ``hclk``, slow
     - 1.087 ns
     - 0.860 ns
     - +0.227 ns, stated as 1.079 ns in the integration notes (Clocks)
   * - ``hclk``, fast
     - 0.472 ns
     - 0.380 ns
     - +0.093 ns

Timing with the metal fill
--------------------------

Slack in ns of the final layout, ``make timing-fill``. The floating
estimate is sign-off's extraction without fill plus the change that
floating fill makes in the layout tool's extraction.

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's, no fill
     - Sign-off's, fill grounded
     - Layout tool's, fill grounded
     - Estimate, fill floating
   * - Setup, slow, func
     - +0.107
     - +0.043
     - -0.027
     - +0.032
   * - Hold, fast, every mode
     - +0.093
     - +0.099
     - +0.100
     - +0.109

Every mode at both corners, sign-off's extraction without and with the
fill grounded (ns, from ``build/flow/fill_timing/report.txt``):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup, no fill
     - Setup, fill
     - Hold, no fill
     - Hold, fill
   * - slow, func
     - +0.107
     - +0.043
     - +0.269
     - +0.282
   * - slow, capture and shift
     - +23.204
     - +22.947
     - +0.269
     - +0.282
   * - fast, func
     - +3.029
     - +2.953
     - +0.093
     - +0.099
   * - fast, capture and shift
     - +27.108
     - +27.021
     - +0.093
     - +0.099

The ECO found the routed layout at -0.405 ns of setup with the fill
grounded and added 841 cells (hold buffers) and resized 152. Its check of
closure is sign-off's extraction, which passes. The layout tool's own
extraction with the fill grounded still reads -0.027 ns on 9 ends in the
pass queue (``u_queue.start_train`` to ``u_queue.pass_beta[13]``); that
extraction reads fill more heavily than sign-off's, as it did in the trial
(run record "Setup ECO with the metal fill"), and no check holds it.

Models against release 1.0
--------------------------

``make release-1-0-views`` and then ``make release-compare`` on the same
build compared release 1.1's timing models with release 1.0's, port by
port: 2,408 figures, 2,335 of them moved or on one side only (the shift
models are new). Every port budget of the specification is met in both
releases. The smallest margins in the functional mode, each release with
its own tightest port:

.. list-table::
   :header-rows: 1

   * - Budget
     - Release 1.1
     - Release 1.0
   * - Input setup, slow corner
     - 1.386 ns (``llr_ready``)
     - 0.865 ns (``llr_ready``)
   * - Input hold, fast corner
     - 0.108 ns (``tone_data[68]``)
     - 0.082 ns (``tone_type[1]``)
   * - Output late, slow corner
     - 2.672 ns (``llr_scheme[1]``)
     - 2.755 ns (``llr_symbol[1]``)
   * - Output early, fast corner
     - 0.271 ns (``llr_data[23]``)
     - 0.260 ns (``llr_data[23]``)

Release 1.0's setup and hold tables are the model writer's, not timed
again on the block, so part of each input figure's change comes from that.

Against the targets
-------------------

Full-load power is 11.6% below release 1.0 at the slow corner (94.69 mW
against 107.08) and 11.8% at the typical corner (116.93 against 132.62),
inside the targets of 96.37 and 119.36 mW. Idle fell from 6.43 to 6.35 mW
(slow) and from 8.04 to 7.95 mW (typical), and four QPSK from 33.03 to
29.51 mW and from 41.02 to 36.57 mW, so neither rises. The ``clk`` medians
stay within 0.04 ns of release 1.0's, and the ``hclk`` median at the slow
corner is 0.227 ns later, 8 ps off the 1.079 ns that the integration notes
state.

What is open
------------

- The input pin capacitance of the tone inputs: their input buffers sit
  up to 460 um from the pins (``tone_data[76]``), as in release 1.0 (up to
  384 um, ``tone_data[46]``), because the global placer puts each port's
  buffer beside the flop that it feeds. Release 1.1 has more of them:
  25 of the 80 ``tone_data`` buffers more than 50 um from their pins,
  against 18, and 16 inputs of the functional slow model over 0.05 pF of
  pin capacitance (up to 0.284 pF on ``tone_data[51]``), against 3 (up to
  0.223 pF). No check holds it, and the port budgets are met.
- The layout tool's extraction with the fill grounded reads -0.027 ns of
  setup, above.
- One mutant is still argued unreachable rather than proved (tb/README.rst).

The first candidate
-------------------

Run signoff_1_1 is ``make signoff`` on a clean clone of commit 12a8d38 with
an empty build folder and an empty ``HOME``, started at 08:40 on
2026-12-25 on 8 threads. It built release 1.0 from commit 1f93000, then
release 1.1 from synthesis to the filled GDS, and ran the whole sign-off
run beside the project's checks. The RTL is that of the freeze at 520cdcf:
release 1.0's with the buffered delay line and the LLR read assertion. The
layout flow adds the leaf trim of the clock tree, spare cells, decap and
the repair margins. The layout came out the same as trial G with margins
(int6), figure for figure.

Its sign-off
~~~~~~~~~~~~

::

   FAIL  electrical   25 of 28 items passed, 433 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_tone_in.in_data[64]$_DFF_P_/Q 300.3 fF (at most 300)
   PASS  slack        63 of 63 items passed, 440 s
   PASS  frozen       3 of 3 items passed, 589 s
   PASS  drc          3 of 3 items passed, 4400 s
   FAIL  record       14 of 17 items passed, 0 s
           fail power_mw: 198.88, recorded as 214.1 (within 4.28)
   SIGNOFF FAIL jabbah_irc (not signed off): 29 passed; failed: electrical, record; not applicable: rebuilt, levels, faults

The capacitance miss is 0.3 fF on one net of the tone input. The layout
tool's own extraction reads that net below the limit, so its repair left
it. ``record`` compares with ``runs/signoff.csv``, which holds release 1.0's
figures; power, wire length and the count of excepted endpoints moved with
the changes of release 1.1, as they should. Every other check passed:
setup +0.121 ns at the slow corner, hold +0.027 ns at the fast corner,
DRC 0 markers with the kit's extra rules, LVS matched, IR drop 0.072%,
coverage 99.47% and 98.29%, mutants 96.7% and 100%, and ``frozen`` (pins,
pin order and outline against release 1.0's final DEF).

Its own checks
~~~~~~~~~~~~~~

In ``make signoff`` the flow's checks, the floorplan check, the
equivalence of the routed netlist (exit 0) and the clock tree report
passed, and ``make handoff`` stopped its read-back twice on the spare
cells: their tied clock pins were unclocked registers, and their open
outputs were drivers without parasitics. Both read-back scripts were
fixed (commits 553b5ec and 175bfdc) and the remaining checks were run on
the same build folder from a checkout of the fix, one after another.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state after reset, scan shift, gating share, TopMetal2
     - pass (93.82% gated, 8 chains of 1,935 to 1,936 flops)
   * - Power
     - pass: 95.12 and 117.49 mW at full load (slow, typical), idle 7.4%
       and 7.6%, four QPSK 31.7% and 31.8%
   * - Hand-off read-back
     - the functional slow model is 5.8 to 8.8 ps late on the setup of
       ``haddr[4]``, ``haddr[5]``, ``hsel`` and ``htrans[1]``, over the
       5 ps bound
   * - Timing with the metal fill
     - setup -0.500 ns with the fill grounded, hold +0.018 ns
   * - Drop-in checks (``make dropin-checks``)
     - pass: rows, SRAMs, supply pins and grid as in release 1.0; clk
       medians within 0.04 ns of release 1.0's, hclk at the stated
       1.079 ns; each bad input fails
   * - Density (kit's rules, TopMetal2's left to the chip)
     - pass, TM2.c alone
   * - Reset runs, reset bad inputs, RTL assertion bad inputs, lane
       testbench, pointer recovery
     - pass
   * - Bad inputs of the timing with fill and of the own checks
     - each fails as it must

Its models against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release-compare RELEASE_BASE=build/release_1_0/source/build/handoff``
compared the candidate's timing models with release 1.0's, rebuilt by
``make release-1-0-views``: 2,408 figures, 2,337 of them moved or on one
side only (the shift models are new). Every port budget of the
specification is still met. The smallest margins, against release 1.0's:

.. list-table::
   :header-rows: 1

   * - Budget, functional mode
     - Release 1.1
     - Release 1.0
   * - Input setup, slow corner (``llr_ready``)
     - 1.397 ns
     - 0.865 ns
   * - Input hold, fast corner (``tone_data[55]``)
     - 0.086 ns
     - 0.210 ns
   * - Output late, slow corner (``llr_scheme[1]``)
     - 2.687 ns
     - 2.763 ns
   * - Output early, fast corner (``llr_data[19]``)
     - 0.190 ns
     - 0.310 ns

The comparison also shows a weakness that no check holds. The input pin
capacitance of 47 ports is over 0.05 pF, up to 0.338 pF on
``tone_data[50]`` against 0.011 pF in release 1.0, because their input
buffers now sit far from the pins: ``input93``, the delay cell that takes
``tone_data[50]``, is placed 400 um down the west edge from its pin, where
release 1.0 had it 20 um away. The FFT engine must drive that wire. The input
budgets are met with the limits file's driver, but the buffers belong next
to their pins, and the placement that moved them was not traced.

Its targets
~~~~~~~~~~~

Full-load power is 11.2% below release 1.0 at the slow corner and 11.4% at
the typical corner, inside the targets of 96.37 and 119.36 mW. Four QPSK
fell in mW at both corners. Idle rose from 6.43 to 7.08 mW at the slow
corner, against the target that it must not rise. The ``clk`` insertion
medians stay within 0.04 ns of release 1.0's, and the ``hclk`` median at
the slow corner is 0.219 ns later, which the integration notes state.

What it left open
~~~~~~~~~~~~~~~~~

The capacitance and the timing with fill are closed on the layout of the
trial ECO (run record "Setup ECO with the metal fill"), which is not yet a
stage of the flow. The next run wires it in after the final stage, runs
``make signoff`` whole on it, records the figures with ``--record`` and
then runs ``make release``. The model's setup tables need the same timing
again on the block as the clock-to-output tables. ``make release`` was not
run for this candidate.
