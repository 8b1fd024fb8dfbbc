First synthesis and placement
=============================

The full RTL was synthesized, floorplanned with its grid and scan flops,
placed with the chains stitched, and timed at the slow corner. The RTL was
still being written, so three runs on three states of it are recorded
(``runs.csv``). Both were made with ``make place`` on 8 threads. Synthesis
took 10 s, the floorplan 3 s and placement about a minute.

Synthesis
---------

.. code-block:: text

   Note: [FLOW-040] 156619 cells, 22748 of them registers, area 5046461.2;
   the clock of 8.93 ns is met with 0.17 ns to spare, by an estimate of the layout

The area includes the ten SRAMs (2,641,231 um2), so the standard cells take
2,405,231 um2. With the 22,742 flops swapped for scan flops they take
2,736,162 um2, about 14.6 um2 more a flop. The count is 42% over the 110,000
cells of the plan. The two channel-estimate units hold 4,807 flops each, 42%
of all flops, and the weight units 1,500 each. Gates carry no unit in the
flat netlist, so only flops can be counted by unit.

Outline
-------

At 62% the rows need 4,403,304 um2, so the die comes out at
3230.88 x 2309.58 um, 7.46 mm2, over the limit of 7 mm2. ``make
check-floorplan`` reports it:

.. code-block:: text

   FAIL: die 3230.88 x 2309.58 um is 7.462 mm2, under 7

Every other rule of the check passes on the placed design: SRAM masters,
places and orientations, the 120 um covariance channels, no cell inside a
halo, pin edges, pin layers, no supply shape on TopMetal2, supply pins on
TopMetal1, and 22,742 scan flops on eight chains of 2,842 or 2,843. To show
that the check catches a turned SRAM, lane 0's ``u_cov_hi`` was set to R0 in
a copy of the DEF:

.. code-block:: text

   FAIL: u_lane0.u_cov_hi.u_macro: RM_IHPSG13_2P_1024x32_c2_bm_bist R0 at (2535.31, 1407.50), expected 2P east - FS
   check_floorplan: 2 failed

Placement timing
----------------

Timing is at the slow corner with ideal clocks, 5% derates on cells and
nets, 0.27 ns of setup uncertainty, the scan flops and the 477 clock gates
of the RTL. As placed, setup missed by up to 1.08 ns at 52 endpoints. The
late paths start at the flops that take an SRAM read and run into the
covariance update, which is deep logic, and into the weight unit:

.. list-table::
   :header-rows: 1

   * - From unit
     - To unit
     - Worst slack (ns)
     - Endpoints under 0.3 ns
   * - ``u_lane1.u_cov_lo``
     - ``u_lane1.u_cov``
     - -1.084
     - 24
   * - ``u_lane0.u_cov``
     - ``u_lane0.u_weight``
     - -0.561
     - 21
   * - ``u_lane0.u_sym_hi``
     - ``u_lane0.u_chan_est``
     - -0.523
     - 22
   * - ``u_lane0.u_cov_lo``
     - ``u_lane0.u_cov``
     - -0.441
     - 15
   * - ``u_lane1.u_cov_hi``
     - ``u_lane1.u_cov``
     - -0.163
     - 3
   * - ``u_lane0.u_cov_hi``
     - ``u_lane0.u_cov_hi``
     - -0.143
     - 4

The worst path leaves ``u_lane1.u_cov_lo.rd_data[9]`` with 0.23 pF on its
output (1.21 ns) and then passes some 30 gates of the covariance update. The
read flop sits at the SRAM pins as it should, but its loads lie across the
channel. One more register between the read flop and the update, or a
shallower first stage of ``u_cov``, would remove the miss. The
``u_cov_hi -> u_cov_hi`` pairs are the SRAM reads themselves (7.4 ns of
access), with 0.004 ns to spare after repair.

One pass of setup repair after legalization met every endpoint:

.. list-table::
   :header-rows: 1

   * - Figure
     - As placed
     - After repair
   * - Setup WNS (ns)
     - -1.08
     - 0.00 (worst endpoint +0.004)
   * - Setup TNS (ns)
     - -20.00
     - 0.00
   * - Failing setup endpoints
     - 52
     - 0
   * - Hold WNS, ideal clocks (ns)
     - -0.41
     - -0.33

The earlier run on the first RTL state missed by 0.59 ns as placed
(``u_lane0.u_cov_hi -> u_lane0.u_cov``). Results move by a few tenths of a
nanosecond between RTL states and placements, so judge the RTL by the unit
table rather than by one slack.

The third run, on a later RTL and with the finer grid below, missed by
0.43 ns as placed (``u_lane1.u_cov_lo -> u_lane1.u_cov``, 13 endpoints, and
``u_lane0.u_cov -> u_lane0.u_weight``, 18), and by none after repair, with
0.27 ns to spare at the worst endpoint.

Hold misses at ideal clocks are the SRAM inputs, for example
``u_tone_in.arr_tone_0[2]`` to ``u_lane0.u_sym_lo.u_macro/A_DIN``, whose
hold at the slow corner is about 1 ns. They are left to hold repair after the
clock tree.

Power grid
----------

The placement stage now ends with an estimate of the static drop at 1.08 V
and the timer's default activity (0.44 to 0.50 W). With TopMetal1 straps of
6 um at a 75 um pitch the drop read 6.6% on VDD. The voltage along one row
in the covariance logic showed why: 1.079 V at each strap and 1.011 V
halfway between two, so nearly all of it lay on the Metal1 rails. Straps of
3 um at 37.5 um took the same layout to 2.2%, and the third run reads:

.. code-block:: text

   Net              : VDD
   Percentage drop  : 2.33 %
   Net              : VSS
   Percentage drop  : 1.65 %

The default activity overstates the deep arithmetic (up to 0.1 mW a gate
there), so this is a check of the grid, not sign-off's figure.

Constraints
-----------

``signoff run signoff/jabbah_irc.toml --early build/flow/place/jabbah_irc.def``
took 2 to 2.5 minutes and gave the same verdict on the second and third
runs. On the third:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  exceptions   3 of 3 items passed, 122 s
   PASS  constrained  26 of 26 items passed, 122 s
   PASS  sdc          30 of 30 items passed, 123 s
   figures: timed_endpoints=1.4258e+05 exceptions=13 excepted_endpoints=874 max_delays_ns=8.928
   SIGNOFF PARTIAL jabbah_irc (not signed off): 4 passed; not applicable: placement

The crossings check was also run on the third placed netlist, from a copy of
the configuration that names the placed DEF as the layout (76 s). It passed
8 of 8 items with the entries in ``signoff/jabbah_irc.toml``: the resets in
functional mode, the four handshake synchronisers of ``u_regs`` and the two
groups of holding registers. The test-mode entry for the resets is taken on
its reason and printed as not verified, and shift mode was not searched.

Two differences between the kit's views and the platform's were met on the way. Sign-off reads the
platform's technology LEF, whose via rule names differ from the kit's, so
the flow now reads the platform's LEF too. The platform's Liberty of the
single-port SRAM gives ``A_DOUT`` a capacitance limit of 6.4e-14 pF, which
left 88 SRAM outputs over their limit after repair in the first run. The flow and
sign-off now read the kit's own SRAM views (0.064 pF).

Not checked
-----------

IR drop with the testbench's activity, the clock tree, hold repair, routing
and the test modes' timing after placement were not run. The crossings check
must be repeated on the routed netlist.
