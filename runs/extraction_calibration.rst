Extraction calibration
======================

Run ``extraction_calibration`` fits the layout flow's layer and via RC to
sign-off's extraction on release 1.1's final layout (the layout of run
``signoff_1_1b``) and compares the two extractions by the slack of the
worst ends. Release 1.2 is a layout re-spin of the same RTL, so the flow's
repair margins are set from what is left.

Cause
-----

Until now the routed stage and the ECO extracted in the layout tool with the
platform's ``rcx_patterns.rules`` after ``setRC.tcl``, and read that one
nominal SPEF at both corners. Sign-off extracts the DEF in OpenROAD with the
same rules file, sets the cut resistances itself (20 ohm on Via1 to Via4,
4 and 2.2 ohm on TopVia1 and TopVia2) and writes the slow and fast SPEFs
with ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF`` over a body that is the
same byte for byte as its typical SPEF. Resistance is not scaled. Three
differences follow:

- the saved layout kept the 2 ohm cuts of ``setRC.tcl``, a tenth of
  sign-off's;
- the slow corner was read with 12% less capacitance and the fast corner
  with 12% more;
- on the same rules the layout tool reads 3.4% more capacitance than
  OpenROAD (1,023.2 against 989.9 pF over the fitted nets), 7.6% more on
  Metal2 and 1% less on Metal4.

Fit
---

``scripts/rc_fit.py`` reads the final DEF and, for each signal net of
20 um or more without a non-default rule (69,744 nets), its centre-line
length per layer and its cuts per via layer. It then fits each extraction's
net capacitance to the lengths, and its summed resistance to the lengths and
cuts, by least squares. Nets with 90% of their length on one layer check
the joint fit. Clock nets are averaged apart for ``set_wire_rc -clock``.

.. list-table:: Fitted wire RC, nominal (run ``extraction_calibration``)
   :header-rows: 1

   * - Layer
     - Sign-off C (fF/um)
     - Layout tool C (fF/um)
     - Rules factor
     - Sign-off R (ohm/um)
     - Layout tool R (ohm/um)
   * - Metal1
     - 0.1031
     - 0.1006
     - 1.0247
     - 0.688
     - 0.688
   * - Metal2
     - 0.1389
     - 0.1494
     - 0.9295
     - 0.438
     - 0.438
   * - Metal3
     - 0.1755
     - 0.1788
     - 0.9818
     - 0.442
     - 0.439
   * - Metal4
     - 0.1405
     - 0.1390
     - 1.0110
     - 0.440
     - 0.440
   * - Metal5
     - 0.1482
     - 0.1513
     - 0.9798
     - 0.440
     - 0.440

The cuts fit to 20.06 to 20.15 ohm in sign-off's SPEF and 1.93 to 1.99 ohm
in the routed stage's. The per-net error of the capacitance fit has a
standard deviation of 17% in both extractions, because a net's coupling
depends on its neighbours and a length model does not see them. The
resistance fit is within 1.2%.

``flow/rc.tcl`` is written by the fit (``make rc-calibration``). It holds
``set_layer_rc`` and ``set_wire_rc`` for every scene at its corner, with
sign-off's capacitance times the corner factor, sets sign-off's cut
resistances on the technology, writes the platform's rules with each
metal's capacitance times the rules factor into the build, and defines
``extract_routed``, which extracts on those rules and gives every scene its
corner's copy of the SPEF. The routed repair extracts on the same rules
times 1.12 (``repair_rules``).

After calibration the layout tool reads 999.0 pF over the fitted nets
(+0.9%) and 18.22 against 18.32 Mohm. The net-by-net capacitance ratio to
sign-off's moved from a median of 1.049 (standard deviation 0.043) to 1.017
(0.039).

Agreement
---------

Both SPEFs are timed in the layout tool's timer on the final layout, one
corner per session, and the slack of each of sign-off's worst 1,000 ends is
compared. A positive difference means that the layout tool reads the end
better than sign-off. The calibrated rows are ``make rc-compare``, and the
estimate rows come from ``scripts/extraction_timing.tcl`` with
``RC_ESTIMATE`` set.

.. list-table:: Worst 1,000 ends, layout tool minus sign-off (run ``extraction_calibration``)
   :header-rows: 1

   * - Extraction
     - Check
     - Mean (ps)
     - SD (ps)
     - Range (ps)
     - Worst slack, sign-off / layout tool (ns)
   * - routed stage, before
     - func setup, slow
     - +70.9
     - 99.6
     - -42.5 to +630.9
     - +0.1066 / +0.1537
   * - calibrated
     - func setup, slow
     - -46.9
     - 37.9
     - -125.0 to +26.2
     - +0.1066 / +0.1125
   * - routed stage, before
     - func hold, fast
     - +11.4
     - 10.0
     - -22.2 to +90.0
     - +0.0927 / +0.1046
   * - calibrated
     - func hold, fast
     - +0.5
     - 2.8
     - -17.9 to +17.9
     - +0.0927 / +0.0748
   * - routed stage, before
     - capture and shift setup, slow
     - +137.6
     - 30.6
     - +60.2 to +188.9
     - +23.2042 / +23.3718
   * - calibrated
     - capture and shift setup, slow
     - -16.7
     - 7.5
     - -33.5 to +12.8
     - +23.2042 / +23.1768
   * - routed repair, slow rules
     - func hold, fast
     - +1.8
     - 11.8
     - -25.0 to +129.4
     - +0.0927 / +0.0963
   * - global-route estimate, before
     - func setup, slow
     - +67.2
     - 156.7
     - -600.1 to +1177.5
     - +0.1066 / +0.1769
   * - global-route estimate
     - func setup, slow
     - -174.2
     - 256.6
     - -1973.0 to +246.8
     - +0.1066 / -0.8799
   * - placement estimate, before
     - func setup, slow
     - -0.2
     - 207.2
     - -1129.2 to +750.9
     - +0.1066 / -0.3066
   * - placement estimate
     - func setup, slow
     - -34.8
     - 233.9
     - -1436.7 to +781.3
     - +0.1066 / -0.5300

The hold rows of capture and shift are within 0.2 ps of the func rows. The
estimate rows marked before take ``setRC.tcl`` in place of ``flow/rc.tcl``.
With the calibrated values the global-route estimate reads setup 174 ps
worse than sign-off on average, where it read 67 ps better, but its most
optimistic end fell from +1.18 ns (an address input of
``u_lane0.u_cov_lo.u_macro``) to +0.25 ns. Repairs before routing will
therefore do more work than sign-off needs, which no margin can take back.
The routed repair's setup at the slow corner equals the calibrated row to the
picosecond, because a rules factor and a ``*C_UNIT`` factor scale the same
capacitance. On the rules without the corner factor the repair had read the
functional setup up to 663 ps better than sign-off (mean +94.6 ps).

From the comparison log::

   calibrated_slow_func setup, worst 1000 ends of the reference: difference mean -46.9 ps, sd 37.9 ps, range -125.0 to +26.2 ps, largest at u_lane0.u_combiner.stage_z_re[24]$_DFF_P_/D
   calibrated_fast_func hold, worst 1000 ends of the reference: difference mean +0.5 ps, sd 2.8 ps, range -17.9 to +17.9 ps, largest at u_lane1.u_chan_est.difference_peak[8]$_DFFE_PP_/SCD
   routed_slow_func setup, worst 1000 ends of the reference: difference mean +70.9 ps, sd 99.6 ps, range -42.5 to +630.9 ps, largest at u_lane0.u_cov_hi.u_macro/B_ADDR[9]

The worst slack of every mode now agrees within 30 ps (5.9 ps at setup and
17.9 ps at hold in func). End by end, hold agrees within 17.9 ps in every
mode, but setup does not: the calibrated extraction reads up to 125 ps
worse than sign-off in func and 33.5 ps in the scan modes. The worst of
those ends lie on long data paths in ``u_lane0.u_combiner``, whose nets the
layout tool reads 2 to 11% over sign-off, against 1.7% on the median net.
A factor per layer cannot follow that.

``make rc-compare`` judges what the target names: the sign-off extraction's
worst end, and the two worst slacks, each within 30 ps. It reports the mean,
spread and range of the other ends beside them. On release 1.1's layout
the calibrated extraction passes in every mode (setup +5.9 ps in func and
-27.3 ps in the scan modes, hold -17.9 ps), and the routed stage's former
extraction fails (setup +47.1 ps in func and +167.7 ps in the scan modes,
hold +53.5 ps at the worst end), which serves as its bad input.

On release 1.2
--------------

Run ``rc_compare_1_2`` is ``make rc-compare`` with release 1.2's final
layout (run ``hclk_root_route``, the same layout as run ``signoff_1_2``)
and sign-off's SPEFs of it (``signoff run --only slack,clocks,electrical,
parasitics,corners``). Its layout tool's SPEF is already the calibrated one,
so the ``routed`` rows there are the calibrated nominal SPEF read at both
corners, not a bad input.

.. list-table:: Release 1.2's worst 1,000 ends, layout tool minus sign-off (run ``rc_compare_1_2``)
   :header-rows: 1

   * - Check
     - At the worst end (ps)
     - Mean (ps)
     - SD (ps)
     - Range (ps)
   * - func setup, slow
     - +2.9
     - -38.8
     - 31.4
     - -92.3 to +88.0
   * - func hold, fast
     - +18.9
     - +1.5
     - 3.9
     - -10.5 to +19.7
   * - capture and shift setup, slow
     - -25.1
     - -18.2
     - 5.2
     - -35.8 to +15.7

On release 1.2's second build
-----------------------------

Run ``rc_compare_1_2b`` repeats the comparison on the layout of release
1.2's second build. ``make finish`` on a clean clone of commit 618cbe8,
whose flow inputs are those of commit c39bec3, built the final layout
again. The layout picture came out unchanged, and ``signoff run
signoff/jabbah_irc.toml --only slack,clocks,electrical,parasitics,corners``
on it gave the slacks of run ``signoff_1_2b``::

   PASS  slack        63 of 63 items passed, 446 s
   figures: period_ns=8.928 setup_slack_ns=0.19207 hold_slack_ns=0.090358

``make rc-compare`` then ran with that layout and the SPEFs of that
sign-off run as ``RC_SOURCE``. The worst end agrees within 30 ps in every
mode, and the end-by-end spread is close to the first build's.

.. list-table:: Second build's worst 1,000 ends, layout tool minus sign-off (run ``rc_compare_1_2b``)
   :header-rows: 1

   * - Check
     - At the worst end (ps)
     - Mean (ps)
     - SD (ps)
     - Range (ps)
   * - func setup, slow
     - -0.5
     - -39.0
     - 27.8
     - -88.7 to +20.9
   * - func hold, fast
     - +1.6
     - +1.9
     - 2.9
     - -11.9 to +14.3
   * - capture and shift setup, slow
     - -29.7
     - -18.7
     - 5.8
     - -35.9 to +9.8

Hold at the fast corner reads the same in all three modes. The scan modes'
worst setup end (``u_tone_in.u_symbols.count[25]``, a reset pin) sits
0.3 ps inside the limit, so it has almost no room left. The routed repair's
extraction (``repair`` rows) misses hold at the worst end by 51.9 ps, at
``u_lane1.u_sym_lo.u_macro/B_ADDR[0]``, an SRAM input as on release 1.1.
That is why the ECO stage repairs hold on sign-off's extraction. The
``routed`` rows read the calibrated nominal SPEF at the slow corner, whose
wires are faster than the slow corner's, so they read setup 17.8 ps
better in func and 130.4 ps better in the scan modes.

Margins
-------

.. list-table:: Setup margins (``flow/settings.tcl``)
   :header-rows: 1

   * - Setting
     - Before
     - Proposed
     - Reason
   * - ``setup_margin``
     - 0.3 ns
     - 0.25 ns
     - The global-route estimate reads at most 0.247 ns better than
       sign-off (99th percentile 0.115 ns). The placement estimate's tail
       (0.78 ns, 28 ends over 0.3 ns) is repaired again after global
       routing.
   * - ``routed_setup_margin``
     - 0.6 ns
     - 0.05 ns
     - The routed repair on the slow-corner rules reads at most 26 ps better
       than sign-off (99th percentile 15 ps). The metal fill is left to the
       ECO stage, which repairs on sign-off's extraction with the fill
       grounded.

The hold margins stay at 0.1 ns. The repair's extraction reads hold at the
fast corner better than sign-off at the SRAM inputs, by more than the
0.1 ns margin at two of them (``u_lane0.u_sym_hi.u_macro/A_DIN[4]`` by
129 ps and ``A_DIN[5]`` by 108 ps) and by up to 95 ps at six others. At
flop ends it is within 47 ps. The ECO stage's hold repair reads sign-off's
extraction.

Trial build
-----------

Run ``rc_trial`` builds the layout again from release 1.1's synthesized
netlist (copied with the build's stamps) with ``flow/rc.tcl`` and the
proposed margins, through ``make build/flow/final/jabbah_irc.odb``, and
times the final DEF with ``signoff run signoff/jabbah_irc.toml --only
slack`` and with the fill grounded (the ``signoff_grounded`` rows of ``make
timing-fill``, at both corners in every mode)::

   PASS  slack        63 of 63 items passed, 371 s
   figures: period_ns=8.928 setup_slack_ns=0.11367 hold_slack_ns=0.098795

.. list-table:: Release 1.1 against the trial (runs ``signoff_1_1b`` and ``rc_trial``)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Trial
   * - Global route, slow setup, layout tool (ns)
     - +0.151
     - -0.559
   * - Routed, slow setup and fast hold, layout tool (ns)
     - +0.154 / +0.099
     - +0.105 / +0.077
   * - Before the ECO, slow setup and fast hold on sign-off's extraction
       with the fill grounded (ns)
     - -0.405 / +0.045
     - +0.036 / +0.086
   * - ECO cells added and resized
     - 841 / 152
     - 668 / 88
   * - Final, slow setup and fast hold, layout tool (ns)
     - +0.154 / +0.105
     - +0.105 / +0.098
   * - Final, setup and hold, sign-off (ns)
     - +0.110 / +0.093
     - +0.114 / +0.099
   * - Final, slow setup and fast hold on sign-off's extraction with the
       fill grounded (ns)
     - +0.043 / +0.099
     - +0.036 / +0.100
   * - Standard-cell area without fill and decap (um2)
     - 2,438,151
     - 2,444,496

The final layout tool's reading now lies 9 ps under sign-off's at setup and
1 ps under at hold, where release 1.1's lay 44 ps over at setup and 12 ps
over at hold. The routed layout meets setup on sign-off's extraction with
the fill grounded before the ECO, so the ECO works only toward its own
0.1 ns setup margin, and pads hold. The cell area did not fall: the global-route repair upsized 4,573 cells against
the pessimistic estimate and still left -0.559 ns on three address inputs of
``u_lane1.u_sym_hi.u_macro`` from ``u_queue``, which detailed routing then
met. The routed repair found 370 ends under its 0.05 ns margin and could not
raise all of them, and the ECO could not raise six ends to its own 0.1 ns,
so the setup slack with the fill grounded stays at +0.036 ns, 7 ps under
release 1.1's.

Not done
--------

- End by end, setup differs by more than 30 ps (up to 125 ps on release
  1.1's layout and 92 ps on release 1.2's). The check judges the worst end
  and the worst slacks, as the target names them, and reports the rest.
- The trial was timed by sign-off for slack alone. Its other checks (DRC,
  LVS, routing, clocks, electrical, power), the equivalence run and the
  flow's own checks were not run, and the hand-off views and Liberty models
  were not written.
- Both extractions are timed in the layout tool's timer, not in sign-off's
  timing sessions.
- The estimates were compared in func only, and the rows before
  calibration came from a copy of ``scripts/extraction_timing.tcl`` that
  sources ``setRC.tcl``, which is not kept. The placement estimate leaves
  9,821 drivers without annotation in ``report_parasitic_annotation``, and 3
  of sign-off's worst hold ends were missing from its hold list, so its hold
  row is absent.
- ``scripts/clock_tree_report.tcl`` and the clock scripts of ``make
  clock-tree-levels`` and ``make clock-slack`` still source ``setRC.tcl``
  for nets without parasitics. ``scripts/check_flow.tcl`` now takes
  ``flow/rc.tcl`` and the per-corner SPEFs of its stage.
