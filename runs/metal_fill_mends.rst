Metal fill by window
====================

The filled GDS of jabbah_irc's first layout with the fault mends missed the
kit's local Metal4 minimum (rule M4Fil.h, 25% in every 800 x 800 um
window) in the window from (800, 800) to (1600, 1600) um, at 24.90%. The
one of jabbah_irc_c8 missed the global minimum of 35% on Metal2, Metal3
and Metal4 (rules M2.j, M3.j, M4.j) at 34.77, 34.31 and 34.12%. Run
``metal_fill_mends`` traced both to ``flow/fill.py`` and redrew the fill
into the same unfilled GDS files.

Cause
-----

- The fill brought every 200 um tile to 26% and then each layer to 36%,
  taking the shapes farthest from signal wires first wherever on the die
  they were. A tile whose free area could not reach 26% was left short, and
  nothing made it up within its window. On jabbah_irc 35 Metal4 tiles were
  short, and the sixteen tiles of the window in the middle of the logic
  averaged 24.90%. This fill had left 25.16% in its least Metal4 window
  already on release 1.1's layout (run record "Metal fill of release 1.2").
- On jabbah_irc_c8 Metal2 to Metal4 are drawn at only 19.3 to 23.3%, and
  the fill had used every band of its ladder down to 0.5 um from signal
  wires. Metal4 is filled by grids of 3 x 3 and 1 x 4 um shapes and then
  of 1 um squares, which cut the gaps between dense upright wires into
  pieces too narrow for any shape.

Fix
---

- A window step between the tile step and the global step. Every window
  that the kit's deck checks (800 um, 400 um steps from the lower left
  corner, and the windows flush with the top and right edges) is filled to
  26% from the shapes left in it, best ranked first, going round the
  overlapping windows until none takes a shape. The drawn metal of the
  windows that are not whole tiles is measured.
- The ladder ends at 0.43 um in place of 0.5 um. The kit asks 0.42 um
  from fill to metal (MFil.c), and the snap to the 5 nm grid can move an
  edge by 2.5 nm.
- Metal4 gets a traced pass (the free area cut into cells and opened to
  the least width, as on Metal1 to Metal3) after its bars and before its
  squares. Traced after the squares it added 0.41% of the die on
  jabbah_irc_c8; traced before them, 4.83%.

Results
-------

.. list-table:: Least 800 um window (``scripts/density_report.py``), on the first layouts' unfilled GDS
   :header-rows: 1

   * - Layer
     - jabbah_irc, old fill
     - jabbah_irc, new fill
     - jabbah_irc_c8, old fill
     - jabbah_irc_c8, new fill
   * - Metal1
     - 34.07%
     - 34.07%
     - 34.18%
     - 34.18%
   * - Metal2
     - 28.77%
     - 29.57%
     - 29.31%
     - 30.95%
   * - Metal3
     - 25.42%
     - 26.13%
     - 26.81%
     - 29.02%
   * - Metal4
     - 24.90%
     - 26.00%
     - 25.65%
     - 28.23%
   * - Metal5
     - 25.79%
     - 26.00%
     - 25.91%
     - 26.22%

The fill's own log for jabbah_irc_c8 put Metal2 0.14 points and Metal3
0.22 points short of the 36% that it aims at, and Metal4 on it. The kit's
density deck (``make check-density``) passed both GDS files, with only
TM2.c left to the chip::

   density: 8 rules judged in 524 s, 1 markers
   left to the chip: TM2.c, 1 markers
   density: 0 rules failed, 524 s

A probe of jabbah_irc's new fill found no fill within 0.42 um of metal on
its layer, no piece under 1 um wide, none within 0.42 um of another and
none over 5 um, and the same on the old fill that passed sign-off. The
probe was not run on jabbah_irc_c8's new fill, and it is not part of the
flow; sign-off's DRC judges the final GDS of each layout.

The fill now takes 5 to 7 minutes, against 4 to 5. Its timing cost on the
new layouts is in run record "Second layouts with the fault mends".
