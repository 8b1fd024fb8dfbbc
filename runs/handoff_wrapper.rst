Hand-off wrapper timing
=======================

The read-back of ``make handoff`` times each timing model against the block
at zero input and clock slew, by the same method that times the model's
tables again, so on the inputs it checks that the tables are written and
read correctly but not how they interpolate or how a driver sees the pin.
``make handoff-wrapper`` (``checks/handoff_wrapper.mk``) times the block and
each model inside the same small wrapper instead, with the drivers and loads
of the specification, and compares every port.

Run ``handoff_wrapper`` ran it on 2026-12-25 at commit 1f8300d on release
1.1's final views, copied from the build of run ``signoff_1_1b`` into
``build/flow/final`` (netlist, abstract, slow and fast SPEF, and the four
models). The Makefile does not include the check yet, so it was run as::

   make -f Makefile -f checks/handoff_wrapper.mk handoff-wrapper
   make -f Makefile -f checks/handoff_wrapper.mk handoff-wrapper-direct
   make -f Makefile -f checks/handoff_wrapper.mk handoff-wrapper-bad

The first took 11 s on four threads, with a peak of 0.8 GB per session.
Results are in ``build/handoff_wrapper``.

The wrapper
-----------

``scripts/handoff_wrapper.py`` writes the wrapper from the port list of the
block's netlist. It holds one instance of ``jabbah_irc`` (``block``) and a
port of the same name for every pin, so the mode's own SDC reads at the
wrapper unchanged.

.. list-table::
   :header-rows: 1

   * - Ports of the block
     - In the wrapper
   * - every data input (165 bits, the scan and test pins among them)
     - ``sg13g2_buf_2`` from the wrapper's port
   * - ``clk``, ``hclk``
     - ``sg13g2_buf_8`` from the wrapper's port
   * - ``llr_*`` outputs
     - the wrapper's port, 0.040 pF
   * - other outputs
     - the wrapper's port, 0.020 pF

``scripts/handoff_wrapper.tcl`` times the wrapper twice per mode and
corner in the layout tool. The block side links the routed netlist and
reads its corner's SPEF with ``read_spef -path block``. The model side links
the Liberty model and the abstract. Both sides then read the same
constraints: ``constraints/func.sdc`` or ``constraints/shift.sdc`` without
port drivers (clocks, case analysis, the 0.020 and 0.040 pF loads and the 5%
derates), propagated clocks, no uncertainty, a 0.25 ns ramp on every port of
the wrapper, and each compared port at zero delay from its clock at the
wrapper's clock port. An output gives its late and early arrival. An input
gives its setup requirement (the period less the worst setup slack) and its
hold requirement (the worst hold slack negated). The ports are those that
the read-back compares, so 222 ports with 444 checks in the functional mode
and 240 ports with 480 checks in the shift mode. 29 ports have no path on
either side (the 27 AHB inputs that no register decodes, ``hreadyout`` and
``hresp``).

The generator also writes the wrapper's own wires as a SPEF, one 1 mOhm
resistor per net without capacitance, and both sides read it. The layout
tool joins the block's port nets to the drivers and ports outside only
through these wires. Without them it reported 247 loads of 246 nets that
no resistor joined to their drivers (the warning is quoted in
``tools/README.rst``), and timed those nets as lumped loads with no wire
delay. The differences
then grew to 227 ps (``tone_data[59]`` setup) and 68 ps (``hrdata[22]``).

The ramp of 0.25 ns lies midway between the models' slew points of 0.174
and 0.329 ns. Behind the drivers the block's pins see other slews, all
between slew points:

.. list-table:: Slew at the block's pins with the drivers, in ns
   :header-rows: 1

   * - Pins
     - Slow corner
     - Fast corner
   * - data inputs
     - 0.032 to 0.902 (median 0.051)
     - 0.020 to 0.300 (median 0.026)
   * - ``clk``
     - 0.046
     - 0.026
   * - ``hclk``
     - 0.107
     - 0.045

``make handoff-wrapper-direct`` times the same wrapper without the drivers,
so every input and clock pin of the block takes the 0.25 ns ramp itself.

Bound
-----

The check fails where the model and the block differ by more than 5 ps, on
a port that has a path on one side only or is missing from either table,
and on a table line that it cannot read. The models' tables are linear
between slew points, so the bound must hold their interpolation error. The
tables' own bend gives about 1 to 2 ps for each axis at these slews. For
example, the slow setup table of ``tone_valid`` rises by 0.605 ns per ns of
data slew between 0.039 and 0.097 ns and by 0.474 ns per ns from there to
0.174 ns, and a curve with that bend leaves the chord by 0.8 ps over the
first span. The clock-to-output table of ``llr_valid`` gives 1.6 ps on the
clock axis between 0 and 0.097 ns. 5 ps holds both axes with room, and it
is the bound of the hand-off read-back.

Results
-------

Every model failed the check with the drivers and passed it without them.

.. list-table:: Model less block with the drivers, in ps
   :header-rows: 1

   * - Mode, corner
     - Check
     - Compared
     - Mean
     - Worst
     - Worst port
     - Over 5 ps
   * - func, slow
     - arrival, late
     - 96
     - +5.04
     - +14.26
     - ``hrdata[31]``
     - 32
   * - func, slow
     - arrival, early
     - 96
     - +4.56
     - +12.90
     - ``hrdata[15]``
     - 32
   * - func, slow
     - setup
     - 126
     - +3.60
     - +142.01
     - ``tone_data[59]``
     - 40
   * - func, slow
     - hold
     - 126
     - -0.76
     - -83.72
     - ``tone_data[59]``
     - 36
   * - func, fast
     - arrival, late
     - 96
     - +2.74
     - +8.86
     - ``hrdata[24]``
     - 32
   * - func, fast
     - arrival, early
     - 96
     - +2.77
     - +8.02
     - ``hrdata[25]``
     - 32
   * - func, fast
     - setup
     - 126
     - +2.41
     - +93.00
     - ``tone_data[59]``
     - 40
   * - func, fast
     - hold
     - 126
     - -0.30
     - -48.61
     - ``tone_data[59]``
     - 30
   * - shift, slow
     - arrival, late
     - 104
     - +4.68
     - +14.26
     - ``hrdata[26]``
     - 32
   * - shift, slow
     - arrival, early
     - 104
     - +4.24
     - +12.90
     - ``hrdata[13]``
     - 32
   * - shift, slow
     - setup
     - 136
     - +3.37
     - +142.00
     - ``tone_data[59]``
     - 41
   * - shift, slow
     - hold
     - 136
     - -0.67
     - -83.72
     - ``tone_data[59]``
     - 37
   * - shift, fast
     - arrival, late
     - 104
     - +2.54
     - +8.86
     - ``hrdata[0]``
     - 32
   * - shift, fast
     - arrival, early
     - 104
     - +2.56
     - +8.01
     - ``hrdata[12]``
     - 32
   * - shift, fast
     - setup
     - 136
     - +2.26
     - +93.00
     - ``tone_data[59]``
     - 41
   * - shift, fast
     - hold
     - 136
     - -0.26
     - -48.61
     - ``tone_data[59]``
     - 31

.. list-table:: Worst difference, model less block, in ps
   :header-rows: 1

   * - Mode, corner
     - With the drivers
     - Without (``handoff-wrapper-direct``)
   * - func, slow
     - +142.01 (``tone_data[59]`` setup), 140 failures
     - -2.52 (``tone_data[59]`` setup), pass
   * - func, fast
     - +93.00 (``tone_data[59]`` setup), 134 failures
     - -2.00 (``tone_data[59]`` setup), pass
   * - shift, slow
     - +142.00 (``tone_data[59]`` setup), 142 failures
     - -2.52 (``tone_data[59]`` setup), pass
   * - shift, fast
     - +93.00 (``tone_data[59]`` setup), 136 failures
     - -2.00 (``tone_data[59]`` setup), pass

Without the drivers the mean absolute difference is 0.46 ps at the slow
corner and 0.22 ps at the fast one, so the models' tables read correctly
at a mid-table slew. All differences over the bound come from two groups
of ports, 72 ports in the functional mode and 73 in the shift mode
(``hresetn`` is compared there too):

- all 57 ``hclk`` ports, by 8 to 14 ps, with the same sign;
- the 15 ``tone_data`` inputs whose pin capacitance is over 0.05 pF
  (0.074 to 0.284 pF in the slow model), by up to 142 ps.

The other ``clk`` ports agree within 2.0 ps in the functional mode and
4.1 ps in the shift mode (``scan_in[1]`` setup), and the LLR outputs within
0.44 ps.

Cause
-----

A Liberty pin has a capacitance and nothing more. On the model side the
driver sees the block's whole port net as one lumped capacitance, while on
the block side it drives that net's resistance and capacitance, whose far
part is shielded by the wire. The driver is slower on the lumped load, and
the model's tables, timed on the block with an ideal ramp at the pin, can't
give that time back. The compare prints the driver's own difference beside
each failure::

   FAIL: tone_data[59] setup: model -0.4580 ns, block -0.6000 ns, +142.01 ps, driver +107.07 ps
   FAIL: tone_data[59] hold: model 1.0783 ns, block 1.1620 ns, -83.72 ps, driver +104.75 ps

``tone_data[59]`` has 0.272 pF of pin capacitance, because its input buffer
``input102`` sits far down the west edge from its pin. The
``sg13g2_buf_2`` in front of it takes 0.8295 ns into the lumped load and
0.7224 ns into the routed net, whose far end is reached 0.181 ns later. The
model is 142 ps pessimistic for setup and 84 ps optimistic for hold at the
slow corner (93 and 49 ps at the fast one). The optimistic hold is the
hazard: a parent timing the FFT engine's flops into this port with the
model sees 84 ps more hold margin than the block has.

``hclk`` has 0.105 pF of pin capacitance in the slow model. Its
``sg13g2_buf_8`` reaches the pin 9.9 ps later on the model side (0.2642
against 0.2543 ns) and 7.2 ps later at the fast corner (0.1321 against
0.1249 ns). Every ``hclk`` check moves with the clock: setup requirements
are up to 12.7 ps smaller, hold requirements up to 14.1 ps larger and
arrivals up to 14.3 ps later in the model. The model is optimistic here for
input setup and for the parent's hold on ``hrdata``, by at most 12.9 ps at
the slow corner and 8.0 ps at the fast one. What is left after the driver's
part, up to 4.4 ps, is within the bound.

Neither difference is a fault of ``flow/timing_model.tcl`` or of the
model's tables, which agree within 2.52 ps with the drivers taken out. The
tone inputs' capacitance is the open item of release 1.1 (run record
"Release 1.1"), and this check now gives its timing cost. Placing the
input buffers next to their pins would shrink both the capacitance and the
difference. Until then, the parent must time the ports with large pin
capacitance flat (the netlist with its SPEF), or add the differences above
as margin on those ports.

Bad input
---------

``make handoff-wrapper-bad`` copies the slow functional model with the late
clock-to-output arc of ``llr_valid`` 10 ps later (``checks/bad_input
arc-shifted``, two tables, transitions unchanged), times it on the model
side and compares it with the block's table. The comparison must exit 1,
name that arc and not its early twin::

   bad_input: build/handoff_wrapper/bad/jabbah_irc_slow.lib with 2 tables of the rising_edge arc of llr_valid 10.0 ps later
   FAIL: llr_valid arrival_late: model 3.6977 ns, block 3.6868 ns, +10.93 ps
   bad input failed as it must: llr_valid late arc 10 ps later in the slow functional model

The 10.93 ps are the 10 ps with the 5% late derate, on the 0.43 ps that the
port differs by already. The comparison stopped with exit 2 on a table with
an unreadable line, and the timing script stopped with exit 1 on a missing
model, both tried by hand.

Cross-check
-----------

OpenSTA 3.1.0 (``sta``), with the same wrapper, wires and constraints
(the functional clocks, case analysis and ``constraints/environment.sdc``),
gave the model side's figures of the layout tool to the last digit shown
on five ports: ``tone_data[59]`` setup slack 9.3860 ns and hold slack
-1.0783 ns, ``hsel`` 1.5613 and 0.3606 ns, ``llr_valid`` 3.6872 ns late and
``hrdata[12]`` 2.6285 ns early. Its block side could not be compared. ``sta``
left the 246 port nets without their wires even with the wrapper's own
(``report_parasitic_annotation``: 246 partially unannotated drivers, and no
wire capacitance on the net of ``tone_data[59]``), so ``tone_data[59]``
reached its flop 0.347 ns after the edge against 1.292 ns in the layout
tool. With ``find_timing_paths`` and the mode's SDC, ``sta`` stopped on a
segmentation fault on both sides, on the model side in the first hold
search.

Not checked
-----------

- The check is not part of ``make handoff`` or ``make signoff`` until the
  Makefile includes ``checks/handoff_wrapper.mk``, which needs ``DESIGN``
  and ``LAYOUT`` from there. On release 1.1's views it fails, and no
  ``signoff/pending`` entry covers it.
- One driver kind and one ramp were tried. A stronger driver of the FFT
  engine would cut the ``tone_data`` differences, a weaker one raise them.
- The capture mode has no model and was not compared, nor were
  ``test_mode``, ``scan_en``, or the scan ports and resets in the
  functional mode, which the models bound by maximum delays only.
- The typical corner has no model.
