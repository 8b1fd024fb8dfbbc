Eight-channel sign-off
======================

The final layout of ``jabbah_irc_c8`` was built in this checkout's build
folder by ``make DESIGN=jabbah_irc_c8 finish`` from the routed layout of
run ``c8_route``, whose stages the content stamps found current. The ECO
stage on the metal fill added 13 cells and resized 6, with 38 nets touched
and no wiring fault. The whole sign-off run then judged that layout twice.

First run
---------

``signoff run signoff/jabbah_irc_c8.toml --record`` (run ``signoff_c8_1``)
ended SIGNOFF FAIL with 28 checks passed and one failed::

   FAIL  structure    6 of 7 items passed, 104 s
           fail listed: 1 [[allow]] names that match no finding: constant_output llr_channel[3]

``llr_channel`` bit 3 leaves through its output register, which holds 0 at
eight channels, so the structure check does not find a constant output
there, and the allowance was removed. Every other check passed, DRC with
the kit's extra rules included (0 markers in 4,697 s). The run wrote its 15
main figures to ``runs/signoff.csv``.

Second run
----------

``signoff run signoff/jabbah_irc_c8.toml`` on the same layout, with the
allowance removed and the figures of the first run in ``runs/signoff.csv``
(run ``signoff_c8``), ended::

   PASS  structure    7 of 7 items passed, 154 s
   PASS  drc          3 of 3 items passed, 4694 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS jabbah_irc_c8: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals include the outline fixed at RTL freeze (at most 5,218,048 um2)
beside the specification's 7 mm2. The run took 81 minutes at 8 threads,
most of it in the DRC with the kit's extra rules.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.764 / +2.537 / +3.092 ns
   * - Setup slack, capture and shift, slow
     - +23.41 ns
   * - Hold slack, fast / typical / slow
     - +0.071 / +0.105 / +0.138 ns
   * - ``clk`` latency and skew (sign-off's clocks)
     - 2.298 ns, 0.430 ns; port registers within 0.272 ns
   * - Clock pin slew
     - 82.7 ps
   * - Electrical items
     - 28 of 28
   * - DRC markers, router violations, antenna
     - 0, 0, 0
   * - LVS
     - matched (SRAMs as black boxes)
   * - Static IR drop
     - 0.081% (0.97 mV)
   * - Whole block with SRAMs, sign-off's power check
     - 172.75 mW (standard cells: sequential 48.28, combinational 35.37,
       clock 23.77 mW; SRAMs 65.32 mW)
   * - Cells placed, registers, cell area
     - 158,225, 14,149, 2,315,403 um2
   * - Wire length
     - 7,048,685 um
   * - Coverage, lines and branches
     - 99.47%, 98.57%
   * - Mutants, all and control
     - 96.7%, 100.0%; survivor 17 (``rtl/sram512/irc_sram_sp.sv``, the read
       flag also set on writes)
   * - Equivalence, RTL against the synthesized netlist
     - proved, with 1,446 of 45,633 compare points of the ``rtl`` check on
       20,000 random cycles

Project checks
--------------

``make DESIGN=jabbah_irc_c8 signoff-checks`` ran on the same layout in one
piece after the second run. Every check passed, and each of its 35 bad
inputs failed as it must, except two checks that stand open in
``signoff/pending``::

   open, listed in signoff/pending: jabbah_irc_c8/density
   open, listed in signoff/pending: jabbah_irc_c8/fill_cost

Clock power by class
--------------------

``make DESIGN=jabbah_irc_c8 -f Makefile -f checks/checks.mk
power-breakdown`` splits the standard-cell power of each workload by class.
The clock tree above the gates (``root``) is the same in every workload, and
in the idle run it is most of the block:

.. list-table::
   :header-rows: 1

   * - Run, slow corner (mW)
     - Tree above the gates
     - Tree below the gates
     - Registers
     - Logic
     - Leakage
     - Total
   * - ``workload``
     - 3.659
     - 16.353
     - 28.582
     - 39.424
     - 0.140
     - 88.16
   * - ``idle``
     - 3.659
     - 0.625
     - 1.353
     - 0.026
     - 0.134
     - 5.80
   * - ``qpsk2``
     - 3.659
     - 4.713
     - 8.315
     - 9.787
     - 0.140
     - 26.61
   * - ``qpsk4``
     - 3.659
     - 8.640
     - 14.896
     - 19.168
     - 0.139
     - 46.50

Idle is 6.6% of full load, well inside the 15% target, but 63% of it is
the ungated tree above the gates. That tree was built by the same clock
stage as ``jabbah_irc``'s, so its branches still pad the ungated sinks to
the depth of the gated trees. Nothing in this configuration's targets binds
it, and it was left as built.

Fill trial
----------

The density check of the final GDS found Metal2 to Metal4 just under the
kit's global minimum (M2.j, M3.j, M4.j: 34.71%, 34.69%, 34.77% against
35%). The fill's own log shows why: every band of its keep-out ladder from
the signal wires was used down to the last, 0.5 um, and each of the three
layers still fell 1.2 to 1.3 points short of the 36% that the fill aims at.
In run ``c8_fill_trial`` the fill was drawn again into the same unfilled
final GDS by a copy of ``flow/fill.py`` whose ladder ends with one more band
at 0.42 um, the kit's filler space (``SIGNAL_LADDER`` extended by 0.42),
and the project's density check was run on the result:

.. list-table::
   :header-rows: 1

   * - Layer
     - Short of 36%, ladder to 0.5 um
     - Short of 36%, ladder to 0.42 um
   * - Metal2
     - 1.30 points
     - 0.09 points
   * - Metal3
     - 1.31 points
     - 0.00 points
   * - Metal4
     - 1.23 points
     - 0.91 points

::

   density: 8 rules judged in 945 s, 1 markers
   left to the chip: TM2.c, 1 markers
   density: 0 rules failed, 945 s

The band is not in the flow yet. It changes the fill that the ECO stage
repairs on, so the ECO, the final views, the fill's cost and the whole
sign-off run must be redone with it, and Metal4 would pass by only 0.09
points. The timing cost of fill 0.42 um from signal wires was not measured.

Not run
-------

The run was not part of one ``make signoff`` on a clean checkout with an
empty build folder, and ``make release`` was not run on this layout. The
fill's cost and the metal density miss their bounds on this layout
(``signoff/pending``, run record "Eight-channel checks").
