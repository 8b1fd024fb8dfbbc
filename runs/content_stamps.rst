Content stamps
==============

The stages used to rerun on the dates of their inputs. A fresh checkout
gives every file the time of the checkout, so a kept build folder was out of
date from synthesis on although nothing in it had changed. The stage rules
now depend on stamps of their inputs' content (the ``stamps`` function in the
``Makefile``), and a stage whose output comes out the same leaves the next
one alone.

The frozen layout's build was copied into ``build/flow``. Its flow inputs are
those of this commit (nothing that a stage reads has changed since ebc6897),
so ``make -t finish`` wrote the stamps and marked the outputs current. Each
case below was then planned with ``make -n finish`` and, where nothing was
planned, run with ``make --debug=b finish``, which remade no file but the
stamps. The layout stages themselves were not run.

.. list-table::
   :header-rows: 1

   * - Case
     - Dates (before)
     - Content (after)
   * - every tracked file touched, as by a fresh checkout
     - every stage from synthesis to the picture
     - nothing, 125 stamp checks in about 4 s
   * - fresh clone of the branch with this build folder as ``build``
     - every stage
     - nothing
   * - a comment line added to ``constraints/capture.sdc``
     - clock tree on
     - clock tree and its report, global and detailed route, final layout,
       GDS, both Liberty views and the picture
   * - the picture's shrink option changed on the command line
     - nothing
     - the picture alone
   * - a comment added to one RTL file, ``make synth THREADS=4`` run
     - synthesis, then every stage
     - synthesis alone (17 s, 0.8 GB); the netlist came out byte for byte
       the same (checksum ``c77d5435``), so the floorplan on was neither
       planned nor run
   * - ``build/stamps`` removed
     - not applicable
     - every stage from synthesis

Synthesis at 4 threads gave the same netlist as the frozen build's at 8,
so ``THREADS`` is not among the stamped variables.

A lost stamp folder reruns every stage. Nothing in the build records which
content its outputs were made from, so new stamps are dated when they are
written and are newer than every output. When you know that a build matches
the checkout, ``make -t`` takes it over instead.

A dry run plans on a copy of the stamps (``build/stamps-dry``) and takes an
output that it plans to remake as changed, so the plan after the capture
constraint change runs on to the picture. In a real run the final GDS and
picture follow only if the final layout's database changes.

Left unchecked: whether a layout stage run twice on the same inputs writes
the same database, on which the skip after a rerun stage depends. The kit's
files and the programs' versions have no stamps, so an update of either in
place reruns nothing.
