Drop-in replacement of release 1.0
===================================

Release 1.1 must replace release 1.0 (commit 1f93000, RTL freeze b4603df)
in the chip without a change there. Release 1.0's floorplan sized the die
from the standard-cell area at 62% utilization, and its pins were placed
for short wires from the netlist. Any change of the RTL would therefore
have moved the outline, the SRAMs, the grid and the pins. The RTL of this
run is still b4603df, so the runs below show that the new floorplan
rebuilds release 1.0 exactly, and the trial on a larger netlist shows that
the outline no longer follows the cell area.

Fix
---

The die is now fixed at release 1.0's 3016.80 x 2154.60 um in
``flow/settings.tcl``, and the core follows from the unchanged margins. The
utilization is reported and may not pass the 70% placement density. The
273 signal pins are placed and fixed from ``flow/pins_1_0.tcl``, written by
``make pin-table`` from release 1.0's final DEF. ``make release-1-0``
builds release 1.0 from its commit in ``build/release_1_0``, and the final
layout is held to it by sign-off's frozen check (``[frozen]``, keep
``pins``, ``pin_order``, ``outline``), by ``checks/dropin_floorplan`` for
rows, SRAMs and grid, and by ``make check-insertion`` for the median clock
insertion.

Run ``dropin``
--------------

The build folder was a copy of release 1.0's build. With the new scripts,
``make floorplan`` printed::

   floorplan: 136970 cells, 15479 scan flops, 2148694 um2 with scan
   floorplan: die 3016.80 x 2154.60 um (6.500 mm2), core 2996.64 x 2131.92 um, as in release 1.0
   floorplan: rows 3443223 um2, utilization 62.4%
   pins: 273 signal pins placed as in release 1.0

Its DEF equals release 1.0's floorplan DEF but for the status of the 273
signal pins (``FIXED`` instead of ``PLACED``). That changed the database,
so ``make finish`` ran every stage again, from 05:53 to 06:03 on
2026-12-25. The DEF of placement, clock tree, global and detailed routing
came out equal to release 1.0's, and the final DEF differs only in the 273
pin statuses. The netlist, SPEF and slow Liberty are equal byte for byte.
The filled GDS has the same count of shapes on every layer and datatype,
and differs in its dates and the order of its shapes. No XOR was run.

The flow's own reports of the routed layout (``route/timing.rpt``) and
``make clock-tree-final``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``signoff_final``)
     - ``dropin``
   * - Die, utilization at the floorplan
     - 3016.80 x 2154.60 um, 62.4%
     - 3016.80 x 2154.60 um, 62.4%
   * - Setup, slow corner, functional mode
     - +0.161 ns, TNS 0
     - +0.161 ns, TNS 0
   * - Hold, slow and fast corner
     - +0.107 ns, +0.066 ns
     - +0.107 ns, +0.066 ns
   * - Setup and hold, scan modes (worst corner)
     - +22.111 ns, +0.066 ns
     - +22.111 ns, +0.066 ns
   * - Global routing overflow, router markers
     - 519 tracks, 0
     - 519 tracks, 0
   * - clk insertion and skew, slow corner
     - 2.337 ns, 0.266 ns
     - 2.337 ns, 0.266 ns

Drop-in checks
--------------

``make frozen`` (``signoff run signoff/jabbah_irc.toml --only frozen -j 4
--out build/signoff/frozen``) on the rebuilt layout::

   PASS  frozen       3 of 3 items passed, 216 s

Run first on the copy of release 1.0's own layout, the same check could
not judge (``--out build/signoff/frozen_release_1_0``)::

   ERROR frozen       0 of 1 items passed, 16 s
           error run: frozen.start is the final layout itself

``make frozen-bad`` gives the check a start with ``tone_valid`` 10 um up
the west edge, and it fails as it must::

   FAIL  frozen       1 of 3 items passed, 214 s
           fail pins: 1 changes: tone_valid (was Metal3 0.0 1128.78 0.72 1128.98, is Metal3 0.0 1118.78 0.72 1118.98)
           fail pin_order: 3 changes: tone_data[26] (was left edge after tone_valid, ...

``make dropin-checks`` passed in 4.5 minutes:

.. list-table::
   :header-rows: 1

   * - Check
     - Final layout
     - Bad input
   * - ``check-dropin-floorplan``
     - 564 rows, 10 SRAMs, both supply pins, 83,418 VDD and 83,403 VSS
       shapes and vias, all as in release 1.0
     - ``u_lane0.u_cov_hi`` one site west: the SRAM line fails
   * - ``check-insertion``
     - medians +0.000 ns from release 1.0 (below)
     - clk at the slow corner 0.15 ns later: fails at +0.150 ns
   * - ``frozen-bad``
     -
     - fails on ``pins`` and ``pin_order``

.. list-table:: Median late clock insertion
   :header-rows: 1

   * - Clock, corner
     - Release 1.0
     - ``dropin``
   * - clk, slow
     - 2.238 ns
     - 2.238 ns
   * - hclk, slow
     - 0.860 ns
     - 0.860 ns
   * - clk, fast
     - 0.923 ns
     - 0.923 ns
   * - hclk, fast
     - 0.380 ns
     - 0.380 ns

Measured on release 1.0's layout, the insertion script gives exactly the
figures of the integration notes. It must leave the ports undriven to do
so, as the timing views do. With the clock ports driven by
``sg13g2_buf_8``, as ``constraints/environment.sdc`` does in the flow, the
medians at the slow corner read 2.271 ns (clk) and 0.990 ns (hclk).

Continuous integration has no build of release 1.0. An early run
(``signoff run ... --early build/flow/place/jabbah_irc.def -D
release_1_0_def=build/nothing/here.def``) and a run of ``lock`` alone, with
the start missing, ended as before and left ``frozen`` out, so neither
``make early`` nor the function checks of ``make test`` need it.

``make check-floorplan`` passes on the rebuilt placement with the new
outline line, and fails on the placed DEF of the first RTL freeze
(3039.84 x 2173.50 um) on that line alone.

Trial ``dropin_trial_941e9ba``
------------------------------

The floorplan script ran on the synthesized netlist of the first RTL freeze
(941e9ba, 141,500 cells), into a folder of its own (``FLOW_RESULTS``,
``FLOW_NETLIST``). Release 1.0's floorplan had given it a die of
3039.84 x 2173.50 um. Now::

   floorplan: 141500 cells, 15816 scan flops, 2209819 um2 with scan
   floorplan: die 3016.80 x 2154.60 um (6.500 mm2), core 2996.64 x 2131.92 um, as in release 1.0
   floorplan: rows 3443223 um2, utilization 64.2%

Its pins equal release 1.0's but for their status, and
``checks/dropin_floorplan`` passed it against release 1.0's final DEF
(rows, SRAMs, supply pins and grid). It was not placed or routed.

Release 1.0 from a clean start
------------------------------

``make release-1-0 RELEASE_1_0_DIR=build/release_1_0_clean`` built release
1.0 from its commit with an empty build folder, from synthesis to the final
DEF, the corner SPEF and the timing models, in 7 minutes 21 seconds. The
synthesized netlist, final DEF, netlist, SPEF at all three corners and both
Liberty models are equal byte for byte to those of the release build. The
build used for the checks above was seeded from the release build instead,
and ``make release-1-0`` and ``make release-1-0-views`` rebuilt nothing
there. Without the commit in the checkout the target stops with
``release 1.0 (...) is not in this checkout``.

Not run
-------

- No whole sign-off run, no DRC, LVS or equivalence proof of the rebuilt
  layout, which equals release 1.0's but for the pin statuses. The
  hand-off views of 1.1 were not rebuilt.
- The filled GDS was compared by shape counts, not by XOR.
- No RTL change has been laid out with the fixed outline yet, beyond the
  floorplan trial on the first freeze's netlist.
- The clean build of release 1.0 stopped at the timing models, without GDS,
  fill or the hand-off views.
