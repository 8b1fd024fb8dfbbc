Hand-off views
==============

Run ``handoff_views`` built the views for the parent with ``make handoff`` on
2026-12-24 and read each of them back once. It started from the routed
database of the frozen layout (RTL 941e9ba, layout from ebc6897, the one that
sign-off run ``full1`` passed), with ``build/flow/final`` and
``build/handoff`` removed, so that ``make finish`` ran again from the routed
database onward. The final DEF came out identical to ``full1``'s (sha256
eccaef53d586) and the netlist identical to the one that ``make equiv``
proves (653cdf3353ed). The target took 2 min 15 s on four cores, with a
peak of 2.5 GB.

Run ``handoff_clean`` then ran ``make handoff`` in a fresh clone of commit
a7b44ef, from synthesis on. It took 13 min 22 s on four cores with a peak
of 8.3 GB, and gave the same final DEF (eccaef53d586) and netlist, files of
the same sizes, and every read-back and comparison figure below unchanged.

Abstract
--------

``write_abstract_lef`` as ``flow/finish.tcl`` ran it before gave the pins
with their layers (signal pins on Metal2 and Metal3, ``VDD`` and ``VSS`` on
the TopMetal1 straps) and no shape on TopMetal2, as the parent needs. Its
obstructions, though, were the block's shapes grown until they merged, and
they left a large part of Metal5 open. A parent's router could route there
over the block, in wires that the block's extraction never saw. The
abstract is now written with ``-bloat_occupied_layers``, which closes each
layer in use over the whole die.

.. list-table:: Obstructed share of the die, the union of each layer's OBS rectangles (measured by hand on the frozen build's abstract, and by the abstract check on the new one)
   :header-rows: 1

   * - Layer
     - Grown shapes (before)
     - Now
   * - Metal1
     - 95.80%
     - 100%
   * - Metal2
     - 95.24%
     - 100%
   * - Metal3
     - 94.78%
     - 100%
   * - Metal4
     - 88.18%
     - 100%
   * - Metal5
     - 46.69%
     - 100%
   * - TopMetal1
     - 97.79%
     - 100%
   * - TopMetal2
     - none
     - none

The file shrank from 998,383 to 127,712 bytes.

Corner parasitics and models
----------------------------

``flow/finish.tcl`` used to copy one nominal SPEF, and both timing models
read it. The kit's OpenRCX rules have a nominal model only, and sign-off
reports how it makes its corners from them::

   PASS  corners      15 of 15 items passed, 740 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

``flow/spef_corner.py`` now writes the slow SPEF with every capacitance
times 1.12 and the fast one times 0.88, and each model reads its own
corner's file. Each model is still written in a session that loads only
its corner's libraries, from ``constraints/func.sdc`` with
``port_drivers 0``, so no ``set_driving_cell`` of the slow library reaches
the fast model. The log of the fast model reads the fast libraries and the
fast SPEF alone::

   read .../lib/sg13g2_stdcell_fast_1p32V_m40C.lib
   read .../sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
   read .../sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib
   read build/flow/final/jabbah_irc_fast.spef

Its clock-to-output delays agree with the block's at the fast corner within
0.8 ps (below), where a slow one would be off by about 2 ns.

Files
-----

.. list-table:: ``build/handoff`` after run ``handoff_views``
   :header-rows: 1

   * - File
     - Bytes
     - Contents
   * - ``jabbah_irc.gds``
     - 199,566,912
     - final layout, no metal fill yet
   * - ``jabbah_irc.lef``
     - 127,712
     - abstract, 3039.84 x 2173.50 um, 273 signal and 2 supply pins
   * - ``jabbah_irc.v``
     - 20,163,508
     - routed netlist, 161,560 instances, no fill, no supply connections
   * - ``jabbah_irc_slow.spef``
     - 244,525,649
     - 161,996 nets, capacitance x1.12
   * - ``jabbah_irc_fast.spef``
     - 244,624,264
     - 161,996 nets, capacitance x0.88
   * - ``jabbah_irc_slow.lib``
     - 820,178
     - functional mode, 1.08 V, 125 C
   * - ``jabbah_irc_fast.lib``
     - 819,337
     - functional mode, 1.32 V, -40 C
   * - ``jabbah_irc_func.sdc``
     - 92,480
     - functional mode
   * - ``jabbah_irc_capture.sdc``
     - 97,585
     - scan capture
   * - ``jabbah_irc_shift.sdc``
     - 97,585
     - scan shift (differs from capture in ``scan_en`` only)

Read-back
---------

Every read-back passed. Logs are in ``build/handoff_check``.

.. list-table::
   :header-rows: 1

   * - Read-back
     - Result
   * - abstract against the routed DEF
     - BLOCK, size equal to the die, all 275 pins with the same direction
       and shapes, supplies on TopMetal1 alone (80 and 81 shapes), signal
       pins on Metal2 (113) and Metal3 (160), Metal1 to TopMetal1 closed,
       TopMetal2 free
   * - GDS against the abstract
     - one top cell ``jabbah_irc``, outline 3039.84 x 2173.50 um from the
       origin, 275 pin labels, the abstract's pins exactly
   * - netlist against the cells, SRAMs and abstract
     - links without warnings, every instance bound, 273 ports equal to the
       abstract's signal pins by name and direction
   * - SDC of each mode against the netlist
     - no ``source`` and nothing of ``/opt/signoff``, no drivers, read without
       warnings, ``check_setup`` clean of clock gaps and loops, and the same
       unconstrained endpoints as the project's SDC (func 35: the 27 AHB
       inputs that no register decodes and 8 scan data pins that
       ``scan_en`` holds off; capture and shift none)
   * - SPEF against the netlist
     - every driver with a load annotated (344 unused SRAM outputs drive
       dangling nets)
   * - Liberty against the abstract
     - 273 pins equal by name, direction and bus width, pg_pins ``VDD`` and
       ``VSS``, at both corners
   * - Liberty against the block
     - within 5 ps on all 444 timed port checks at both corners, below

Liberty against the block
-------------------------

``scripts/handoff_timing.tcl`` times each port of the functional interfaces
twice at each corner. The block side is the hand-off netlist with that
corner's SPEF and ``jabbah_irc_func.sdc``. The model side is the Liberty
model alone in an empty parent, timed as a parent would, with propagated
clocks and the 5% derates of ``constraints/func.sdc``. Both sides set a
zero delay against the port's clock at the clock port and no uncertainty,
so that an input gives its setup and hold requirement at the port and an
output its late and early clock-to-output. ``scripts/handoff_compare.tcl``
fails where the two differ by more than 5 ps, a tenth of the 50 ps hold
uncertainty that the parent carries at these ports. Of 502 port checks, 58
have no path on either side (unread AHB inputs, and the constant outputs
``hreadyout`` and ``hresp``).

.. list-table:: Largest difference, model minus block, in ps
   :header-rows: 1

   * - Check
     - Ports
     - Slow
     - Fast
   * - setup, clk
     - 101
     - 0.01
     - 0.01
   * - hold, clk
     - 101
     - 0.01
     - 0.01
   * - setup, hclk
     - 25
     - +4.60
     - +3.22
   * - hold, hclk
     - 25
     - 0.00
     - 0.01
   * - clock-to-output late, clk
     - 64
     - +2.68
     - +0.30
   * - clock-to-output early, clk
     - 64
     - -0.65
     - -0.42
   * - clock-to-output late, hclk
     - 32
     - +4.61
     - +0.79
   * - clock-to-output early, hclk
     - 32
     - -1.98
     - -0.64

.. list-table:: Sample ports, block and model in ns
   :header-rows: 1

   * - Port
     - Check
     - Slow block
     - Slow model
     - Fast block
     - Fast model
   * - ``tone_valid``
     - setup
     - -0.2552
     - -0.2552
     - -0.1767
     - -0.1767
   * - ``tone_valid``
     - hold
     - 1.0790
     - 1.0791
     - 0.4505
     - 0.4505
   * - ``tone_data[0]``
     - setup
     - 0.1084
     - 0.1084
     - -0.0723
     - -0.0723
   * - ``mod_valid``
     - hold
     - 0.6362
     - 0.6362
     - 0.3621
     - 0.3621
   * - ``llr_ready``
     - setup
     - 0.7049
     - 0.7049
     - 0.2487
     - 0.2487
   * - ``haddr[10]``
     - setup
     - 1.4683
     - 1.4729
     - 0.4579
     - 0.4611
   * - ``llr_valid``
     - clock-to-output late
     - 3.1771
     - 3.1795
     - 1.2755
     - 1.2756
   * - ``llr_valid``
     - clock-to-output early
     - 2.8318
     - 2.8313
     - 1.1366
     - 1.1362
   * - ``hrdata[9]``
     - clock-to-output late
     - 3.4783
     - 3.4830
     - 1.3827
     - 1.3830

The checks on clk agree to the file's rounding, because the model's tables
are read at zero input and clock slew, which are index points. The output
delays are interpolated between load points (0.0234 and 0.18 pF about the
0.040 pF of the LLR bus). The hclk setup differences sit on the AHB
address decode, whose worst path ends in a 1.07 ns slew at the register
(``u_regs.read_index[1]``). Their cause was not traced, and at 4.6 ps they
leave little room under the bound, so a rebuilt layout may need them
looked at.

The bound was seen to fail once, in ``make handoff-bad``: a copy of the
slow model with 10 ps added to every table of ``llr_valid``::

   compare: 444 checks compared, 58 with no path on either side; largest difference +12.90 ps (llr_valid output_late)
   FAIL: llr_valid output_early: model 2.8408 ns, block 2.8318 ns, +9.00 ps
   FAIL: llr_valid output_late: model 3.1900 ns, block 3.1771 ns, +12.90 ps
   compare: 2 failure(s) at the slow corner
   bad input failed as it must: shifted model

By hand, OpenSTA 3.1.0 (``sta``) linked the hand-off netlist with the slow
libraries and read the three SDC files without a message, and it timed the
slow model in the read-back's parent with the same figures as the layout
tool for ``tone_valid`` (setup -0.2552 ns, hold 1.0790 ns) and
``llr_valid`` (3.1795 and 2.8313 ns).

The other read-backs were each seen to fail once by hand: the abstract
check on the frozen build's grown-shape LEF (six layers not closed), the
GDS check on an abstract with its height and one pin name changed (two
failures), and the netlist check with ``constraints/func.sdc`` standing in
for the hand-off SDC (its ``source`` of ``/opt/signoff/sdc.tcl`` found).

Clock insertion delay
---------------------

The block's own timing of the clock pins of its 15,595 clk and 245 hclk
sinks (registers and SRAMs) from the clock port, with the hand-off SPEF
and the 5% derates, gives the insertion delay that the parent balances
against. The models carry the same latency without derates as
``min_clock_tree_path`` and ``max_clock_tree_path`` at zero clock slew.

.. list-table:: Insertion delay in ns
   :header-rows: 1

   * - Clock, corner
     - Early, derated
     - Late, derated
     - Median late
     - Model, min and max
   * - clk, slow
     - 1.870 to 2.189
     - 2.067 to 2.420
     - 2.154
     - 1.968, 2.304
   * - clk, fast
     - 0.764 to 0.898
     - 0.845 to 0.993
     - 0.889
     - 0.804, 0.946
   * - hclk, slow
     - 0.760 to 0.803
     - 0.840 to 0.888
     - 0.860
     - 0.800, 0.845
   * - hclk, fast
     - 0.341 to 0.354
     - 0.377 to 0.391
     - 0.388
     - 0.359, 0.373

Notes for integration
---------------------

The parent should know these points about the views:

- The hand-off SPEF is the layout tool's extraction. Its nets total
  1,193.4 pF of nominal capacitance against 1,150.9 pF in the extraction of
  sign-off run ``full1`` (3.7% more, summed by hand over the ``*D_NET``
  lines). Timed with the hand-off views in the functional mode
  (``block_slow.log``, ``block_fast.log``), the block has +0.032 ns of
  setup slack at the slow corner and +0.031 ns of hold slack at the fast
  one, against ``full1``'s +0.090 and +0.027 ns. The slow model's ``minimum_period`` of clk is 8.896 ns for
  the 8.928 ns period, the same 32 ps.
- The models hold the block's 5% derates inside their setup and hold
  checks but not in their clock-to-output delays or clock tree paths, so
  the parent's own derates must apply to those.
- Each output of the models has two arcs to its clock, the late one plain
  and the early one marked ``sdf_cond : "1'b1"``. A timer that takes the
  worst of both arcs for each side reads them right.
- The models were written from the functional mode. ``rst_n`` and
  ``hresetn`` appear as setup checks to clk and hclk without a hold check,
  although they only reach reset synchronizers, so the parent should bound
  them as ``constraints/func.sdc`` does. The scan outputs get ordinary
  clock-to-output arcs, because the layout tool leaves exceptions with
  ``-to`` out of the model. ``test_mode`` and ``scan_en`` have no arcs.
- The SDC files set the port budgets against the clock pin of one
  register of the block (``-reference_pin``), so a parent that reads them
  for the block instance must prefix the instance path.
- The netlist has no supply connections.

Final layout
------------

``make signoff`` builds the views too. In run ``signoff_final``, on the
layout of the final RTL (b4603df) with its metal fill, every read-back
passed, and the models agreed with the block within the 5 ps bound:

.. list-table::
   :header-rows: 1

   * - Corner
     - Port checks compared
     - Largest difference, model less block
   * - slow
     - 444 (58 more with no path on either side)
     - +4.83 ps (``hrdata[15]`` clock-to-output, late)
   * - fast
     - 444 (58 more with no path on either side)
     - +2.45 ps (``hsize[1]`` setup)

The shifted slow model failed as it must (2 failures, largest +10.57 ps).
The slow difference sits 0.17 ps under the bound, on the AHB-Lite outputs,
so a later layout can fail this comparison without a fault in the model.
Clock insertion to the register and SRAM clock pins, with the derates:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Late arrival, least to most (median)
   * - clk, slow
     - 2.110 to 2.385 ns (2.238)
   * - hclk, slow
     - 0.839 to 0.882 ns (0.860)
   * - clk, fast
     - 0.865 to 0.972 ns (0.923)
   * - hclk, fast
     - 0.358 to 0.383 ns (0.380)

The hand-off GDS of that run carries the fill (259,444,370 bytes), and
sign-off's DRC and LVS in the same run judged the same file.

Scan shift models
-----------------

The chip times its scan chains at 25 MHz through the block's scan ports,
and release 1.0 handed over functional models only. ``make handoff`` now
also writes a model of the shift mode at each corner. Each is written as
the functional ones are, in a session that loads only its corner's
libraries and SPEF, from ``constraints/shift.sdc`` with ``port_drivers 0``,
so that no ``set_driving_cell`` reaches the model. The hand-off names
every model by mode and corner, and the functional ones are the same files
as before under new names.

Run ``handoff_shift`` made them on 2026-12-25 with ``make handoff`` at
commit 9b4504a, in a build folder copied from release 1.0's (the layout of
run ``signoff_final``, RTL b4603df). The four models in
``build/flow/final`` and all of ``build/handoff_check`` were removed first,
so every model was written again and every read-back ran. It took 2 min
6 s, with a peak of 1.2 GB.

.. list-table:: Timing models in ``build/handoff`` after run ``handoff_shift``
   :header-rows: 1

   * - File
     - Bytes
     - Contents
   * - ``jabbah_irc_func_slow.lib``
     - 817,454
     - functional mode, 1.08 V, 125 C (release 1.0's
       ``jabbah_irc_slow.lib`` with the library renamed)
   * - ``jabbah_irc_func_fast.lib``
     - 824,871
     - functional mode, 1.32 V, -40 C (release 1.0's
       ``jabbah_irc_fast.lib`` with the library renamed)
   * - ``jabbah_irc_shift_slow.lib``
     - 819,014
     - scan shift mode, 1.08 V, 125 C
   * - ``jabbah_irc_shift_fast.lib``
     - 826,548
     - scan shift mode, 1.32 V, -40 C

Both shift models read back like the functional ones: 273 pins equal to
the abstract's by name, direction and bus width, ``VDD`` and ``VSS`` as
pg_pins, and a parent that links without warnings. In shift mode
``scripts/handoff_timing.tcl`` times every port that
``constraints/test.sdc`` budgets, which adds the scan data pins and both
resets to the functional ports, against the block with the hand-off
``jabbah_irc_shift.sdc``. The bound is the same 5 ps.

.. list-table:: Models against the block in run ``handoff_shift``, model less block
   :header-rows: 1

   * - Model
     - Port checks compared
     - Largest difference
     - Result
   * - func, slow
     - 444 (58 more with no path on either side)
     - +4.83 ps (``hrdata[15]`` clock-to-output, late)
     - pass
   * - func, fast
     - 444 (58)
     - +2.45 ps (``hsize[1]`` setup)
     - pass
   * - shift, slow
     - 480 (58)
     - +5.12 ps (``scan_out[0]`` clock-to-output, late)
     - fails, listed in ``signoff/pending``
   * - shift, fast
     - 480 (58)
     - +2.45 ps (``hsize[1]`` setup)
     - pass

.. list-table:: Largest difference on the ports that only the shift models budget, in ps
   :header-rows: 1

   * - Check
     - Ports
     - Slow
     - Fast
   * - ``scan_in`` setup
     - 8
     - -0.01
     - -0.00
   * - ``scan_in`` hold
     - 8
     - -0.00
     - +0.00
   * - ``scan_out`` clock-to-output, early
     - 8
     - -3.30 (``scan_out[3]``)
     - -1.48 (``scan_out[7]``)
   * - ``scan_out`` clock-to-output, late
     - 8
     - +5.12 (``scan_out[0]``)
     - +1.22 (``scan_out[6]``)
   * - ``rst_n``, ``hresetn`` setup and hold
     - 2
     - 0.00
     - 0.00

The functional ports differ from the block by about as much as in the
functional models (+4.83 ps on the AHB-Lite outputs at the slow corner).
The one miss is on the longest scan output::

   compare: 480 checks compared, 58 with no path on either side; largest difference +5.12 ps (scan_out[0] output_late)
   FAIL: scan_out[0] output_late: model 5.3115 ns, block 5.3064 ns, +5.12 ps
   compare: 1 failure(s) in the shift_slow model
   open, listed in signoff/pending: handoff_shift_slow

This run put the cause in the load axis of the model's table, which skips
from the pin's own 0.0260 pF to 0.18 pF around the 0.046 pF that the
parent's 0.020 pF makes. That was only part of it: run
``handoff_outputs`` (below) found the late arc already 5.1 ps over the
block at the table's own first point, and closed the miss.
``make handoff`` passes a failing comparison only while its
``handoff_MODE_CORNER`` key is listed in ``signoff/pending``.

The bad input now covers every model. Each one is copied with the tables
of one output 10 ps later, ``llr_valid`` in the functional models and
``scan_out[7]`` in the shift models, and the comparison must fail and name
that output::

   FAIL: llr_valid output_late: model 3.2512 ns, block 3.2407 ns, +10.57 ps
   bad input failed as it must: func_slow model, llr_valid 10 ps late
   FAIL: llr_valid output_late: model 1.3188 ns, block 1.3082 ns, +10.66 ps
   bad input failed as it must: func_fast model, llr_valid 10 ps late
   FAIL: scan_out[7] output_late: model 5.1635 ns, block 5.1529 ns, +10.57 ps
   bad input failed as it must: shift_slow model, scan_out[7] 10 ps late
   FAIL: scan_out[7] output_late: model 1.9210 ns, block 1.9104 ns, +10.56 ps
   bad input failed as it must: shift_fast model, scan_out[7] 10 ps late

In the block, with the hand-off views, the shift mode has +21.922 ns of
setup slack at the slow corner and +0.022 ns of hold slack at the fast
one. The functional mode has +0.031 and +0.022 ns there, as in run
``signoff_final``'s hand-off.

Clock-to-output tables
----------------------

Run ``handoff_outputs`` traced the ``scan_out[0]`` miss of run
``handoff_shift`` and rebuilt the four models on the same layout (release
1.0's final layout, RTL b4603df) at commit f629610.

Cause
~~~~~

Two faults of the model writer add up in the clock-to-output tables:

- Its late arcs (the groups without ``sdf_cond``) run later than the
  block's own latest arrival, by up to 8.4 ps (``hrdata[16]``), while the
  early arcs agree with the block's earliest arrival at the table points.
  Without derates, the block times ``scan_out[0]`` rising at 4.96625 ns
  at zero clock slew and no external load, where the model's early table
  holds 4.96602 ns and its late table 4.97115 ns. That rising late table
  is 5.13 ps over the block at every point. The path passes three
  ``sg13g2_buf_1`` stages with 0.64 to 0.83 ns slews, and falling, with
  faster edges, the offset is 0.58 ps.
- Its load axis takes a few of the output driver's load points above the
  pin's own capacitance, so the load of the SDC falls between points up to
  0.154 pF apart. The linear reading there was about 3.9 ps early on
  ``scan_out[1]``.

The comparison of ``handoff_shift`` read both at once. A copy of
``scripts/handoff_timing.tcl`` that sets every output's load to zero on
both sides puts each output on the table's first point. Timed that way,
the shift model at the slow corner missed the bound on four outputs, all
late arcs::

   compare: 480 checks compared, 58 with no path on either side; largest difference +7.85 ps (hrdata[11] output_late)
   FAIL: hrdata[0] output_late: model 4.5682 ns, block 4.5614 ns, +6.85 ps
   FAIL: hrdata[11] output_late: model 4.2230 ns, block 4.2152 ns, +7.85 ps
   FAIL: hrdata[14] output_late: model 4.1979 ns, block 4.1909 ns, +6.99 ps
   FAIL: scan_out[0] output_late: model 5.2197 ns, block 5.2146 ns, +5.14 ps

At the 0.020 pF load the interpolation error cancelled part of the late
offset (``scan_out[1]`` late: +4.00 ps at zero load, +0.14 ps at
0.020 pF), so the functional models had passed with +4.83 ps.

The model writer takes no option for its table points, and it ignores
``set_load``. Models written with ``set_load`` of 0 or 0.1 pF, and with
``-pin_load`` or ``-wire_load``, on the scan outputs were the same file
byte for byte, and derates did not change its output arcs either.

Fix
~~~

``flow/timing_model.tcl`` now times every clock-to-output delay table
again on the block after the model is written. It reads each output's
load from the SDC (0.020 pF, or 0.040 pF on the LLR bus) and adds the
pin's own capacitance plus that load to the table's load axis. It then
removes the derates, which the parent applies to the model, and sets each
clock slew and output load of the tables on the clock and output ports in
turn. The block's earliest and latest arrival at the port fill the early
and late tables. Rows and transition tables are left as written, and the
setup and hold tables are not touched. The step fails where an output's
arc is not a ``rising_edge`` arc, where an output has arcs from two
clocks, or where the model's pin capacitance differs from the block's by
more than 0.1 fF. That last failure was seen once, on a copy whose
``scan_out[0]`` capacitance was raised by 10 fF before the step::

   FAIL: scan_out[0]: rise capacitance 0.036008 pF in the model and 0.026008 pF on the block

Each model log gives how far the written values were from the block::

   model: 416 clock-to-output tables of 104 outputs timed again at 9 clock slews and up to 7 loads; the model writer's values were up to +8.38 ps off the block (hrdata[16] late fall)

That is the slow corner. The fast models were up to +1.63 ps off
(``hrdata[0]``). The whole script took 13 s for the slow shift model.

Result
~~~~~~

``make handoff`` ran with the four models and ``build/handoff_check``
removed and ``signoff/pending`` empty. It took 1 min 37 s with a peak of
1.3 GB, and every read-back and comparison passed.

.. list-table:: Largest difference, model less block, in ps (``handoff_shift`` before, ``handoff_outputs`` after)
   :header-rows: 1

   * - Model
     - Late outputs, before
     - Late outputs, after
     - Early outputs, before
     - Early outputs, after
     - Input checks
   * - func, slow
     - +4.83 (``hrdata[15]``)
     - -0.01
     - -1.55 (``hrdata[0]``)
     - +0.01
     - +4.72 (``haddr[5]`` setup)
   * - func, fast
     - +1.12 (``llr_data[2]``)
     - -0.01
     - -0.70 (``hrdata[27]``)
     - +0.01
     - +2.45 (``hsize[1]`` setup)
   * - shift, slow
     - +5.12 (``scan_out[0]``)
     - -0.01
     - -3.30 (``scan_out[3]``)
     - -0.01
     - +4.73 (``haddr[5]`` setup)
   * - shift, fast
     - +1.22 (``scan_out[6]``)
     - -0.01
     - -1.48 (``scan_out[7]``)
     - +0.01
     - +2.45 (``hsize[1]`` setup)

::

   compare: 480 checks compared, 58 with no path on either side; largest difference +4.73 ps (haddr[5] setup)
   PASS: shift_slow timing model within 5.0 ps of the block

No figure of the comparison grew. The block side and every setup and
hold figure of the models are the same as in ``handoff_shift``, and the
largest difference in each model is now an input check that the step
leaves alone. The shifted models still failed as they must, each with two
failures::

   FAIL: scan_out[7] output_late: model 5.1634 ns, block 5.1529 ns, +10.50 ps
   bad input failed as it must: shift_slow model, scan_out[7] 10 ps late

``make release-compare`` against release 1.0's hand-off moved only the
clock-to-output figures and the output budgets of the functional models,
by up to 4.89 ps (``scan_out[0]`` late, slow). OpenSTA 3.1.0 (``sta``)
read the new slow shift model, with its own index points inside the
tables, and timed ``scan_out[0]`` in the read-back's parent at 5.30637 ns
late and 4.51308 ns early, as the block does (5.3064 and 4.5131 ns).

.. list-table:: Timing models in ``build/handoff`` after run ``handoff_outputs``
   :header-rows: 1

   * - File
     - Bytes
   * - ``jabbah_irc_func_slow.lib``
     - 872,865
   * - ``jabbah_irc_func_fast.lib``
     - 888,072
   * - ``jabbah_irc_shift_slow.lib``
     - 874,516
   * - ``jabbah_irc_shift_fast.lib``
     - 889,725

Release comparison
------------------

``make release-compare`` reads the timing models of two hand-off folders
(``RELEASE_BASE``, the earlier release, and ``RELEASE_NEW``, by default
``build/handoff``) and writes ``build/handoff_check/release/models.tsv``.
For each mode and corner that both hold, it gives every arc's setup, hold
or clock-to-output, the clock tree paths and pulse width checks, every
pin's capacitance, and each port's margin against its budget, with the
figure of each release and their difference. A model of one release only
is listed as such. With ``RELEASE_BOUND`` set it also fails (exit 1) where
a figure moves by more than that many ps (fF for a capacitance), and any
file it cannot read fails with exit 2.

Constraints are read at zero slew. Clock-to-output delays are read at the
pin's own capacitance plus the load of the limits file. The budgets come
from the limits file too, which holds the specification's edge delays and
uncertainties, and count, like the block's constraints, from the mean
clock arrival at the registers. A model gives only the earliest and latest
clock tree path, so their mean at zero slew stands for that arrival, and
the margins carry no derate on the clock-to-output delays or the clock
tree. The margins are estimates for seeing a change between releases, and
sign-off's port check remains the measure of the budgets.

Release 1.1 has no layout yet, so the target ran on 2026-12-25 at commit
9b4504a on release 1.0's models (``build/handoff`` of release 1.0's build
folder) three ways:

.. list-table::
   :header-rows: 1

   * - Base against
     - Figures
     - Moved
     - Result
   * - itself, ``RELEASE_BOUND=0``
     - 2,406 (func slow and fast)
     - 0
     - PASS, exit 0
   * - a copy with ``llr_valid`` 10 ps late in the slow functional model
       (``make release-compare-bad``)
     - 2,406
     - 4: ``llr_valid`` clock-to-output early and late +10.00 ps, its
       early margin +10.00 ps and late margin -10.00 ps
     - exit 1 under a 5 ps bound, as it must
   * - the hand-off of run ``handoff_shift`` (the same layout)
     - 2,408
     - none in the functional models, and the two shift models are in
       the new folder only
     - written, no bound

::

   FAIL: func_slow llr_valid budget_output_early clk +10.00 ps
   FAIL: func_slow llr_valid budget_output_late clk -10.00 ps
   FAIL: func_slow llr_valid output_early clk +10.00 ps
   FAIL: func_slow llr_valid output_late clk +10.00 ps
   compare_models: 4 figures beyond 5.00 (ps, fF)
   bad input failed as it must: llr_valid 10 ps late in the slow functional model

The smallest margins of release 1.0's functional models, which a later
release can be read against:

.. list-table:: Smallest margin against the budgets, in ns
   :header-rows: 1

   * - Check
     - Slow
     - Fast
   * - setup, ``clk`` inputs
     - 0.865 (``llr_ready``)
     - 2.936 (``llr_ready``)
   * - hold, ``clk`` inputs
     - 0.269 (``tone_type[1]``)
     - 0.082 (``tone_type[1]``)
   * - late output, ``clk``
     - 2.755 (``llr_symbol[1]``)
     - 3.635 (``llr_symbol[1]``)
   * - early output, ``clk``
     - 0.672 (``llr_data[23]``)
     - 0.260 (``llr_data[23]``)
   * - setup, ``hclk`` inputs
     - 7.018 (``hsel``)
     - 8.754 (``hsel``)
   * - hold, ``hclk`` inputs
     - 0.455 (``haddr[3]``)
     - 0.135 (``haddr[3]``)
   * - late output, ``hclk``
     - 5.381 (``hrdata[9]``)
     - 8.162 (``hrdata[9]``)
   * - early output, ``hclk``
     - 1.084 (``hrdata[12]``)
     - 0.398 (``hrdata[12]``)

``make release-1-0-views`` rebuilds release 1.0's views into
``build/release_1_0/source/build/handoff``, which ``RELEASE_BASE`` names by
default. The first default, ``build/release_1_0/handoff``, named no folder
and stopped the comparison in run ``signoff_1_1``.

Not checked
-----------

- In ``handoff_views`` and ``handoff_clean`` the GDS had no metal fill,
  and neither DRC nor LVS was run on the hand-off GDS. Sign-off runs both.
- No parent was routed against the abstract, and no parent read the SDC
  hierarchically.
- There is no model of the capture mode, and no typical corner.
- The shift models were compared with the block in the layout tool, and
  OpenSTA read the slow one for ``scan_out[0]`` alone. No chip read them,
  and no scan timing at the chip was run.
- The release comparison has not run on a layout of release 1.1.
- The hclk setup differences, up to 4.73 ps (``haddr[5]``), are not
  explained. They may share the late offset of the clock-to-output arcs,
  but the setup tables are still the model writer's.
- The output transition tables are still the model writer's, read
  between its points at the load of the SDC.
- The layout checks of ``make test-flow`` and ``make signoff`` were not
  run in ``handoff_clean``. Its routing log reports the same single wiring
  fault (``route: 1 wiring faults``) as the frozen build's.
