Release 1.1 candidate
=====================

Run signoff_1_1 is ``make signoff`` on a clean clone of commit 12a8d38 with
an empty build folder and an empty ``HOME``, started at 08:40 on
2026-12-25 on 8 threads. It built release 1.0 from commit 1f93000, then
release 1.1 from synthesis to the filled GDS, and ran the whole sign-off
run beside the project's checks. The RTL is that of the freeze at 520cdcf:
release 1.0's with the buffered delay line and the LLR read assertion. The
layout flow adds the leaf trim of the clock tree, spare cells, decap and
the repair margins. The layout came out the same as trial G with margins
(int6), figure for figure.

Sign-off
--------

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

The project's checks
--------------------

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

Models against release 1.0
--------------------------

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

Against the targets
-------------------

Full-load power is 11.2% below release 1.0 at the slow corner and 11.4% at
the typical corner, inside the targets of 96.37 and 119.36 mW. Four QPSK
fell in mW at both corners. Idle rose from 6.43 to 7.08 mW at the slow
corner, against the target that it must not rise. The ``clk`` insertion
medians stay within 0.04 ns of release 1.0's, and the ``hclk`` median at
the slow corner is 0.219 ns later, which the integration notes state.

What is open
------------

The capacitance and the timing with fill are closed on the layout of the
trial ECO (run record "Setup ECO with the metal fill"), which is not yet a
stage of the flow. The next run wires it in after the final stage, runs
``make signoff`` whole on it, records the figures with ``--record`` and
then runs ``make release``. The model's setup tables need the same timing
again on the block as the clock-to-output tables. ``make release`` was not
run for this candidate.
