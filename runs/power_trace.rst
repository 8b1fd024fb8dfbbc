Power trace of release 1.0
==========================

Full-load standard-cell power rose from 93.83 to 107.08 mW at the slow corner
and from 116.38 to 132.62 mW at the typical corner between the first RTL freeze
(941e9ba) and release 1.0, while cells and registers fell. Run power_trace
splits the power of both layouts by unit and by class, with exactly the
measurement of release 1.0, and finds the cause.

Method
------

``make power-breakdown`` runs the power check first, then
``scripts/power_breakdown.tcl``, which sources ``checks/power.tcl`` unchanged
and then writes the power of every cell at each corner. The totals are
therefore the check's own, on the same netlist, SPEF, traces and window.
``scripts/power_breakdown.py`` gives each register its RTL unit from its name.
Every other cell takes the unit of the nearest register, SRAM or output port
that it feeds. The clock network is walked from ``clk`` and ``hclk``: buffers
above every clock gate form the shared trunk (root to gates), and a gate with
the tree below it belongs to the gate's unit (gates to leaves). A register's
internal power is its own class, and its output switching counts as logic.

Both layouts were measured with release 1.0's scripts, from a worktree of
commit 1f93000::

    make -f Makefile -f checks/checks.mk check-power \
        CHECK_RESULTS=<first freeze build>/flow CHECK_WORK=<work>
    make -f Makefile -f checks/checks.mk power-breakdown

For release 1.0 the traces of run signoff_final were read again. For the
first freeze the traces were made anew from its routed netlist with 1.0's
testbench, simulator set-up and window (16 to 23 us). Both passed the
testbench.

The measurement did not move
----------------------------

Measured this way the first freeze gives 93.83 mW at the slow corner and
116.38 mW at the typical corner, the figures that its own run reported.
Idle is 7.84 mW and four QPSK 30.38 mW at the slow corner, also as before.
No part of the rise comes from the activity window, the testbench, the
simulator or the corner files.

Where the rise comes from
-------------------------

The decision delay line, added with the pilot schedule, takes 17.08 mW of
the 107.08 mW at the slow corner (8.97 in lane 1, 8.10 in lane 0). That is
more than the whole rise of 13.24 mW. The other units fell by 3.84 mW
together, mostly the clock trunk (1.12 mW, a smaller tree above the gates),
the covariance estimators (1.24 mW) and the weight units (1.07 mW). At the
typical corner the delay line takes 20.90 mW of a rise of 16.24 mW.

At full load every stage of the line holds a valid tone in almost every
cycle, so its seven stage clock gates are nearly always open. Each of its
about 1,000 flops a lane is clocked at every stage that a tone passes: 7.66
mW of the line is gated clock tree, 7.52 mW register internal power and
1.89 mW logic.

A second finding concerns the clock tree as a whole. The tree builder aims
at an 84 ps slew at the registers, the libraries' default, and so puts the
largest buffer (``sg13g2_buf_16``) at 2,935 of the 3,256 clock buffers, each
driving eight sinks or fewer. Those buffers take 21.14 mW of internal power
and 11.09 mW of switching at the slow corner (27.04 and 14.22 mW at the
typical corner), 30% of the block. The first freeze had the same tree
(3,028 such buffers), so this is not part of the rise, but it is the largest
single share that is left.

Results
-------

.. include:: power_trace_tables.rst

What follows
------------

The changes of release 1.1 follow from the two lines above: the delay line's
wide words stop shifting (run record "Delay line buffer"), and the clock
tree's leaf buffers are sized down once the tree is built (run record
"Clock tree trim").

Not measured here: the SRAMs' own power, which the requirements leave out of
the figures, and any power of the scan shift mode.
