Setup ECO with the metal fill
=============================

Release 1.1's final layout meets setup on sign-off's extraction without
fill, but not once the metal fill of its GDS is counted. ``make
timing-fill`` on the release 1.1 candidate build reported, at the slow
corner in the functional mode::

   signoff_grounded slow func setup: -0.500 ns, 2 ends, worst from u_queue.start_data$_DFF_PP0_/Q to u_lane1.u_cov_hi.u_macro/B_ADDR[4]
   FAIL: sign-off extraction with the fill grounded, setup -0.500 ns (slow func), hold +0.018 ns (fast shift)

Run ``fill_eco`` was the trial of an ECO stage that repairs the routed
layout on that extraction. The stage now stands in the flow between the
detailed route and the final views (``make eco``), so ``make finish`` and
``make signoff`` include it. The trial's figures follow. Run
``signoff_1_1b`` is the first whole sign-off run with the stage in the flow
(run record "Release 1.1").

Cause
-----

The failing path ends on the read address of lane 1's covariance SRAMs
(``B_ADDR[4]`` of ``u_cov_hi`` and ``u_cov_lo``) and crosses the block on a
chain of ``sg13g2_inv_1`` cells left by the earlier repairs. The last of
them drives a long wire. With the fill grounded, at the slow corner::

   1    0.145    0.846    1.101    9.899 v rebuffer27442/Y (sg13g2_inv_1)
   1    0.262    1.682    1.659   11.559 ^ rebuffer28347/Y (sg13g2_inv_1)
   2    0.035    0.166    0.734   12.293 ^ max_length33375/X (sg13g2_buf_2)
                                  -0.500   slack (VIOLATED)

An ``inv_1`` with 0.262 pF of load has a slew of 1.68 ns, so the fill's
extra capacitance on that one net costs over half a nanosecond.

The stage
---------

The routed layout (``build/flow/route``) goes to GDS and gets its metal
fill exactly as the final layout does. ``scripts/fill_def.py`` draws that
fill into a copy of the routed DEF as the wires of a ground net, and
sign-off's extraction reads it (``build/flow/route/fill``).
``flow/eco.tcl`` then reads the routed layout and that extraction, scaled
to the slow and fast corners by ``flow/spef_corner.py`` and read into every
scene of the three modes. It takes out the fill cells (the decap stays),
repairs setup with a margin of 0.1 ns and hold with a margin of 0.05 ns,
and legalizes the new and resized cells with every other cell locked. The
wires of each net whose pins or cells changed are removed, and those nets
are routed again by an incremental global route and the detailed router.
After the antenna check, fill cells are placed again. The stage writes its
layout, DEF, netlist, SPEF (the layout tool's extraction without fill),
router markers and timing reports to ``build/flow/eco``, with the timing
before the repair in ``build/flow/eco/before``. ``flow/finish.tcl`` makes
the final views from it, and ``make timing-fill`` times the final layout
with its own fill, drawn again after the ECO.

``make check-flow`` and ``make equiv`` read the ECO's layout and the final
netlist. ``make test-flow``, which stops at the detailed route, uses
``make check-flow-route`` and ``make equiv-route`` on the routed layout.

In the trial, the stage read the final layout of the release candidate and
wrote to ``build/flow/eco/route``, and a second make with ``BUILD`` and
``FLOW_RESULTS`` set to ``build/flow/eco`` made its final views, GDS, fill
and timing with fill. Commands and times of the trial, on the release 1.1
candidate build::

   make eco         # 1 min 30 s, at most 7.6 GB
   make eco-fill    # about 13 min with the GDS, fill and extractions
   make eco-equiv   # 3 min 30 s

Those two later targets are gone. In the flow, the GDS, fill, fill DEF and
grounded extraction of the routed layout add about 10 minutes ahead of the
ECO.

A first run read the parasitics with ``read_spef -corner slow`` and
``-corner fast`` alone. The capture and shift scenes then had none and read
hold misses of 0.86 ns, and hold repair put in 1,720 buffers for them. The
stage now reads the file into each scene by name.

Results
-------

The repair changed the cells below. Setup repair sized one cell, which was
enough for the path above. Hold repair found 14 ends under its margin, all
at the fast corner, and padded ends beyond it.

.. list-table:: Cells changed by the ECO (run ``fill_eco``)
   :header-rows: 1

   * - Change
     - Cells
   * - Resized by setup repair (``rebuffer28347``, ``inv_1`` to ``inv_2``)
     - 1
   * - Hold buffers added
     - 1,000
   * - Other cells resized by hold repair
     - 76
   * - Moved, not resized
     - 1
   * - Removed
     - 0
   * - Cell area, without fill, decap and SRAMs
     - 2,430,181 to 2,440,334 um2 (+0.42%)

Of 2,010 nets whose pins or cells changed, the stage removed the wires of
114. The rest had none left. The repair reports removing the wires of 552
nets in setup repair, which kept one change, and of 894 in hold repair,
and the nets of the new buffers had never been routed. The router started from
496 violations on the rerouted nets and ended with none::

   [INFO DRT-0199]   Number of violations = 496.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   eco: 0 wiring faults

The net driven by ``rebuffer28347`` was routed again, and on the ECO's
layout with its own fill grounded its load fell from 0.262 to 0.146 pF. The
path now has +0.655 ns of slack. The worst setup path in the functional
mode is the read of lane 1's covariance SRAM (``u_lane1.u_cov_lo``,
``B_DOUT[5]`` to ``rd_data[5]``). There the SRAM's clock-to-output takes
7.90 ns of the period and two ``inv_8`` cells 0.15 ns, and the capture
register is clocked 0.35 ns before the SRAM. No data-path change reaches
that, so setup repair stopped 0.05 ns short of its margin.

Slack in ns before (``make timing-fill`` on the release layout) and after
(``make eco-fill``). The floating estimate is sign-off's extraction without
fill plus the change that floating fill makes in the layout tool's
extraction.

.. list-table:: Setup and hold, run ``fill_eco``
   :header-rows: 1

   * - Check, corner, mode
     - Extraction
     - Before
     - After
   * - Setup, slow, func
     - Sign-off's, no fill
     - +0.111
     - +0.109
   * - Setup, slow, func
     - Sign-off's, fill grounded
     - **-0.500**
     - **+0.051**
   * - Setup, slow, func
     - Estimate, fill floating
     - -0.250
     - +0.089
   * - Setup, slow, func
     - Layout tool's, fill grounded
     - -0.675
     - +0.009
   * - Setup, fast, func
     - Sign-off's, fill grounded
     - +2.962
     - +2.962
   * - Setup, capture and shift, slow
     - Sign-off's, fill grounded
     - +24.229
     - +24.232
   * - Hold, fast, func
     - Sign-off's, no fill
     - +0.028
     - +0.082
   * - Hold, fast, capture and shift
     - Sign-off's, fill grounded
     - **+0.018**
     - **+0.107**
   * - Hold, fast, func
     - Estimate, fill floating
     - +0.056
     - +0.112
   * - Hold, slow, every mode
     - Sign-off's, fill grounded
     - +0.252
     - +0.289

The report of ``make eco-fill`` ends with::

   PASS: sign-off extraction with the fill grounded, setup +0.051 ns (slow func), hold +0.107 ns (fast capture)

The redrawn fill differs little from the release's (Metal1 430,287 um2
against 437,281, Metal5 2,297,230 against 2,292,441). The layout tool's
own extraction of the ECO layout without fill gives +0.160 ns of setup at
the slow corner and +0.103 ns of hold at the fast one.

``make eco-equiv`` proved the ECO's netlist equal to the RTL (exit 0) in
3 min 30 s.

Hold margin
-----------

Hold repair pads ends that meet the margin narrowly as well, so the margin
sets the size of the ECO more than the 14 ends do. In one session after
the same setup repair, each margin tried and taken back:

.. list-table:: Hold repair on sign-off's extraction with the fill grounded
   :header-rows: 1

   * - Margin
     - Buffers added
     - Cells resized
     - Worst hold, fast
   * - 0
     - 260
     - 83
     - +0.075 ns
   * - 0.02 ns
     - 396
     - 124
     - +0.086 ns
   * - 0.03 ns
     - 505
     - 157
     - +0.093 ns
   * - 0.05 ns
     - 1,000
     - 225
     - +0.107 ns

The stage keeps 0.05 ns, which covers the up to 0.039 ns by which the
fast-corner hold moved between the grounded and floating forms of the fill
on the release layout. A margin of 0.02 ns would halve the ECO.

In the flow
-----------

In run ``signoff_1_1b`` the stage ran on release 1.1's routed layout with
the branch trim of the clock tree. It found setup at -0.405 ns at the slow
corner with the fill grounded, added 841 cells, resized 152 and routed
again the wires of 228 nets, with no router marker left. The final layout
then passed ``make timing-fill`` at +0.043 ns of setup (slow) and
+0.099 ns of hold (fast) with its own fill grounded in sign-off's
extraction, and the whole sign-off run passed (run record "Release 1.1").

Sign-off checks on the ECO's layout
-----------------------------------

Run ``fill_eco_partial`` ran five of sign-off's checks on the ECO's final
layout, from a scratch copy of ``signoff/jabbah_irc.toml`` whose
``files.def`` and ``files.gds`` name ``build/flow/eco/final`` (the copy is
not kept)::

   signoff run signoff/eco_check.toml --only electrical,slack,routing,antenna,placement -j 4

All five passed (SIGNOFF PARTIAL, 5 passed). ``electrical`` passed 28 of
28 items, among them the capacitance limit that the release candidate's
whole run failed by 0.3 fF on ``u_tone_in.in_data[64]``. Sign-off's slack,
without fill, is +0.119 ns for setup and +0.082 ns for hold.

What the trial did not run
--------------------------

The run ``signoff_1_1b`` above ran all of these with the stage in the flow.

- The other sign-off checks (DRC, LVS, equivalence by sign-off, power, IR
  drop, clocks and the rest) were not run on the ECO's layout, and no whole
  ``make signoff`` was made with the stage in the flow.
- The clock tree report, power, the hand-off views and timing models, and
  the project's own checks were not made for the ECO's layout.
- The floating fill is still only the estimate above. Sign-off's extraction
  cannot take fill as floating metal.
