Port buffers
============

Release 1.2 is a layout re-spin of release 1.1 with the same RTL, outline
and pins. Every signal port now has its buffer fixed within 50 um of its
pin before the first global placement. Run ``port_buffers`` took release
1.1's synthesis and floorplan through placement, clock tree, global and
detailed route, the ECO with the metal fill and the final views, on commit
c8c13b7 (``make cts``, ``make groute``, ``make route``, ``make eco``,
``make finish`` and the two shift models, one stage at a time).

Cause
-----

Release 1.1 buffered the ports after the first global placement, and the
timing-driven placement that followed put each input buffer beside the flop
that it feeds. In the functional slow model of release 1.1 the input
capacitance was then the wire across the die::

   tone_data[51]  input  1  input94   sg13g2_buf_2         409.9  0.2844  0.2244  0.2844  0.2244
   tone_data[76]  input  1  input121  sg13g2_dlygate4sd2_1 460.8  0.1192  0.0941  0.1192  0.0941

The FFT engine drives the ``tone_*`` wires from the west edge, and its input
budget assumes a pin load. The outputs had the same fault (``hrdata[20]``
was driven from 798.1 um away), and the 27 unused inputs (24 bits of
``hwdata``, ``haddr[1:0]`` and ``htrans[0]``) had no cell at all.

Fix
---

``flow/port_buffers.tcl`` inserts one ``sg13g2_buf_4`` after every signal
input and before every signal output, ``clk`` and ``hclk`` left out, and
places each on the nearest free row sites before the first global
placement. The buffers are fixed, and each buffer and its port-side net are
``dont_touch``. The scan stitch now starts each chain behind the
``scan_in`` buffer and ends it on the ``scan_out`` buffer, and the spare
groups keep off the buffers (one group, ``spare_23_9``, moved 4.8 um west,
so ``doc/spare_cells.csv`` is written again). ``scan_en`` still gets its
buffer tree from repair, behind its port buffer. In the final DEF::

   - scan_en ( PIN scan_en ) ( scan_en_port A ) + USE SIGNAL
   - scan_en_in ( scan_en_port X ) ( rebuffer6474 A ) + USE SIGNAL

The floorplan document derives the cell size and the packing of the
``tone_*`` group.

Results
-------

``make check-ports`` on the final layout and models of each release (the
figures of release 1.1 with ``CHECK_RESULTS`` set to its build). Distance
is from the centre of the pin to the centre of the port's cell, along x plus
along y. Capacitance is the largest of the pin's figures in the model.

.. list-table:: Port cells, release 1.1 against run port_buffers
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run port_buffers
   * - Inputs with no cell
     - 27 of 165
     - 0
   * - Inputs over 50 um, farthest
     - 48, 460.8 um (``tone_data[76]``)
     - 0, 42.9 um (``tone_data[33]``)
   * - ``tone_data`` over 50 um
     - 26 of 80
     - 0
   * - Outputs over 50 um, farthest
     - 36 of 106, 798.1 um (``hrdata[20]``)
     - 0, 31.8 um (``hrdata[5]``)
   * - Inputs over 0.02 pF, largest, functional slow
     - 23 (15 over 0.05 pF), 0.2844 pF (``tone_data[51]``)
     - 0, 0.0156 pF (``tone_data[33]``)
   * - Inputs over 0.02 pF, largest, functional fast
     - 21, 0.2244 pF
     - 0, 0.0135 pF
   * - Inputs over 0.02 pF, largest, shift slow and fast
     - 23 and 21, 0.2844 and 0.2244 pF
     - 0, 0.0156 and 0.0135 pF
   * - ``make check-ports``
     - FAIL, 199 findings
     - PASS, 271 ports

``make check-ports-bad`` failed as it must on both bad inputs::

   FAIL: tone_data[40]: tone_data_40_port is 235.0 um from its pin, over 50 um
   FAIL: tone_valid has 0.0500 pF in the func_slow model, over 0.020 pF

Input paths
-----------

The path from each input buffer to the logic it feeds is now inside the
block. ``make input-paths`` times the worst setup path from each budgeted
input on the final netlist with its slow parasitics, in the functional mode
at the slow corner, with the input delays of the constraints. The 27 unused
inputs have no path. Every group closes. The worst of each group:

.. list-table:: Worst input setup paths, slow corner (ns)
   :header-rows: 1

   * - Group
     - Input delay
     - Slack, release 1.1
     - Slack, run port_buffers
     - Through the buffer
     - Buffer to endpoint
     - Endpoint
   * - ``llr_ready``
     - 4.5 (``clk``)
     - 1.379
     - 1.219
     - 0.149
     - 2.373
     - ``u_llr_out.pair_ready``
   * - ``mod_channel``
     - 4.5 (``clk``)
     - 2.455
     - 2.502
     - 0.216
     - 0.980
     - ``u_tone_in.mod_channel_q[2]``
   * - ``mod_valid``
     - 4.5 (``clk``)
     - 2.543
     - 2.547
     - 0.208
     - 0.940
     - ``u_tone_in.mod_valid_q``
   * - ``mod_scheme``
     - 4.5 (``clk``)
     - 2.483
     - 2.644
     - 0.207
     - 0.883
     - ``u_tone_in.mod_scheme_q[1]``
   * - ``tone_data``
     - 3.6 (``clk``)
     - 2.942
     - 3.153
     - 0.471
     - 1.074
     - ``u_tone_in.in_data[47]``
   * - ``tone_type``, ``tone_pair``, ``tone_channel``, ``tone_valid``
     - 3.6 (``clk``)
     - 3.856 to 4.122
     - 3.716 to 3.891
     - 0.125 to 0.140
     - 0.639 to 0.835
     - ``u_tone_in.in_*``
   * - AHB-Lite inputs
     - 10.0 (``hclk``)
     - 6.919
     - 7.259
     - 0.109 to 0.260
     - 0.397 to 1.932
     - ``u_regs.write_forget``

"Through the buffer" runs from the port to the buffer's output, and "buffer
to endpoint" from there to the register's data pin. In release 1.1 the
first cell took up to 1.261 ns (``tone_data[70]``), most of it the wire
from the pin. The ``tone_data[47]`` buffer now drives 1.07 ns of wire and
logic to its register, and the group keeps 3.15 ns.

Layout stages
-------------

.. list-table:: Setup and hold at each stage, functional mode (ns)
   :header-rows: 1

   * - Stage
     - Release 1.1, slow setup
     - Run port_buffers, slow setup
     - Release 1.1, hold slow / fast
     - Run port_buffers, hold slow / fast
   * - Placement (ideal clocks, hold before the tree)
     - +0.320
     - +0.220
     - -0.521 / not timed
     - -0.531 / not timed
   * - Clock tree
     - +0.091
     - -0.074 (TNS -0.189)
     - +0.125 / +0.100
     - +0.186 / +0.100
   * - Global route
     - +0.151
     - +0.024
     - +0.214 / +0.101
     - +0.219 / +0.100
   * - Detailed route
     - +0.154
     - +0.055
     - +0.211 / +0.099
     - +0.156 / +0.097
   * - ECO (final)
     - +0.154
     - +0.055
     - +0.245 / +0.105
     - +0.159 / +0.097

The miss after the clock tree is inside lane 1's covariance memory
(``u_lane1.u_cov_hi`` to itself, 32 ends) and was repaired by the global
route. The tree itself came out different: the latest ``clk`` sink at the
clock tree stage is ``u_lane1.u_cov_hi.u_macro/B_CLK`` at 2.623 ns, with a
skew of 0.557 ns, against 2.383 ns and 0.280 ns in release 1.1. Both are
within the specification's 3.0 ns and 0.6 ns, but with far less margin.
The global route overflow is 736 tracks on 471 gcell edges (release 1.1:
530). The detailed route and the ECO each leave one Metal1 loop on net
``_059521_`` at (2116.8, 2089.1) um, which the router does not count as a
violation. The final layout has 299,421 instances (release 1.1: 297,523).

Sign-off and drop-in checks
---------------------------

``signoff run --only slack,electrical,frozen,placement`` on the final
layout passed all four. The pins, pin order and outline are release 1.0's
(frozen), every port has its buffer (electrical), and every mode meets
setup and hold at every corner, so the port budgets of the specification
hold. The setup margin is nearly gone, though::

   setup/func/slow_1p08V_125C  0.002669 ns (at least 0), u_lane1.u_cov_hi.u_macro/B_DOUT[30] to u_lane1.u_cov_hi.rd_data[30]$_DFF_P_/D

.. list-table:: Checks of the final layout
   :header-rows: 1

   * - Check
     - Release 1.1 (run signoff_1_1b)
     - Run port_buffers
   * - Sign-off slack, setup / hold
     - +0.110 / +0.093 ns
     - +0.003 / +0.079 ns, PASS
   * - ``make timing-fill``, setup with the fill grounded (slow func)
     - +0.043 ns, PASS
     - -0.070 ns, FAIL
   * - ``make clock-tree-final``, ``clk`` insertion and skew (slow)
     - 2.375 ns, 0.270 ns
     - 2.581 ns, 0.503 ns, PASS
   * - ``make check-insertion``, slow medians
     - PASS
     - FAIL: ``clk`` 2.370 ns (release 1.0 2.238 ns), ``hclk`` 0.739 ns
       (stated 1.079 ns)
   * - ``make check-flow``, ``make check-dropin-floorplan``
     - PASS
     - PASS
   * - ``make check-scan-shift``
     - PASS
     - PASS, 8 chains of 1,935 to 1,936 flops
   * - ``make equiv``, final netlist against the RTL
     - PASS
     - PASS

The failing path starts at lane 1's covariance SRAM, whose clock pin is now
the latest ``clk`` sink. Below the leaf buffer that it shares with the
capturing ``rd_data`` flops (``clkbuf_leaf_5_clock_tap_southeast_out``),
its read clock passes five more buffers (``clkbuf_8_0__f`` is a ``buf_4``
with 0.317 ns) and arrives 0.49 ns after the flops' clock. The data side is two inverters, so the ECO has nothing to repair, and
the scan flop cannot be resized under the dont_use list. The tree was built
on a placement that the fixed buffers moved, and the clock tree scripts
were left as they are. The same change moved the ``clk`` median 0.132 ns
later than release 1.0's and the ``hclk`` median 0.340 ns earlier than the
1.079 ns that the integration notes state for release 1.1.

Open
----

- Setup with the metal fill fails by 0.070 ns at the slow corner, and the
  sign-off margin without fill is 0.003 ns. The SRAM clock leaf of
  ``u_lane1.u_cov_hi`` must come earlier before release 1.2 can sign off.
- ``make check-insertion`` fails on both slow medians. Either the tree is
  brought back within 0.1 ns or the integration notes state the new
  medians for the parent.
- Not run on this layout: the whole sign-off run (routing, antenna, DRC,
  LVS, power, IR and the function checks), the power check, the hand-off
  views and their read-back, and ``make release-compare`` against release
  1.0's models. The doc picture ``doc/layout.png`` is still release 1.1's.
