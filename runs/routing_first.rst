First routes
============

Global routing was brought up on the larger RTL (7.41 mm2) and the settings
then kept for the first routed RTL (6.60 mm2). Global routing with its repair
took about a minute, and detailed routing 40 s, on 8 threads. Every detailed
route ended with no violation.

Congestion
----------

The first global route, with 65% of Metal2, 50% of Metal3 and 15% of Metal4
and Metal5 held back, ended with overflow:

.. code-block:: text

   Metal2          362086        184244           50.88%             0 /  4 / 182
   Metal3          730852        345085           47.22%             3 /  0 / 483
   Metal5         1724890        483994           28.06%             2 /  0 / 164
   Total          3723579       1381081           37.09%             5 /  6 / 851
   [INFO GRT-9010] 639 gcell edges exceed the adjusted capacity by 851 tracks; all have free tracks.

The congestion map put 244 of the 492 overflowing edges at the west mouth of
lane 0's covariance channel (x 2500 to 2700 um, y 1700 to 1900 um), where the
read data of both covariance SRAMs and the demapper's products cross the
channel. A density cap of 55% on both channels and 150 um of their mouths
pushed the logic into a ring west of the mouth, and the overflow rose to
11,139 tracks (setup -2.42 ns after repair). A placement density of 0.65 in
place of 0.70 moved the hot spot to lane 1's mouth (1,564 tracks). Both were
taken back.

The overflow lay on edges that still had free tracks, mostly on Metal3. The
share held back on Metal2 and Metal3 was cut to 30% each, the value found for
this kit with tracks on the cells' own grid, and to 10% on Metal5, which
carries no pins. Global routing was also seen to end early (round 12 of 50)
while the overflow still fell, and asking for 100 rounds did not change that.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Setup at global route, slow (ns)
     - Hold at global route, fast (ns)
   * - 65/50/15/15 %
     - 851
     - +0.142
     - +0.097
   * - with channel caps
     - 11,139
     - -2.416
     - +0.003
   * - density 0.65
     - 1,564
     - +0.278
     - +0.100
   * - 30/30/15/10 %
     - 16
     - +0.277
     - +0.100
   * - 30/30/15/10 %, first routed RTL, with the margins below
     - 178
     - +0.133
     - +0.031

On the smaller RTL the same spot overflows again (246 tracks on the first
routed run): the tightest area is at (2333, 1728) um, the mouth of lane 0's covariance channel, at 113% of what
detailed routing can fill, and 0.1% of the die is over 100%. Detailed routing
closes it with no violation, but the overflow is not nil.

Routed timing
-------------

After detailed routing the hold into the SRAMs read 0.13 ns worse than at
global route, and two SRAM inputs missed:

.. code-block:: text

   slow: setup worst 0.278 tns 0.000, hold worst -0.032 tns -0.034
   fast: setup worst 2.862 tns 0.000, hold worst -0.009 tns -0.009

The router's own repair step on the extracted wires, which routes and
extracts again, now follows detailed routing (``tools/hooks``). One round
took 38 s and left no marker:

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack 0.278, total 0.000, hold slack 0.054, pins at or over limits 1.

Sign-off's timing of the first routed layout then missed setup by 0.080 ns
at two endpoints (``u_lane0.u_cov.out_fields[17]`` to
``u_lane0.u_weight.stage1_g[1][26]``), where the flow read +0.059 ns, and 8
reset pins of ``u_lane1.u_cov_hi.rd_data`` had a slew of 2.72 ns against
2.507. The routed repair now keeps 0.15 ns of setup in hand, and the repair
at global route keeps 15% of each slew limit and 10% of each load limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed
     - With the margins
   * - Overflow at global route, after its repair (tracks)
     - 246
     - 178
   * - Router violations
     - 0
     - 0
   * - Setup, slow, flow's extraction (ns)
     - +0.059
     - +0.168
   * - Hold, fast, flow's extraction (ns)
     - +0.065
     - +0.052
   * - Standard-cell area, routed (um2)
     - 2,445,191
     - 2,443,687
