Delay line buffer
=================

Run power_trace found that the two lanes' decision delay lines take
17.08 mW of release 1.0's 107.08 mW at full load and the slow corner, more
than the whole rise since the first RTL freeze. At full load every stage
holds a tone in almost every cycle, so the stage clock gates stay open and
each 148-bit word (tone, covariance fields and ``h``) is clocked again at
stages 5, 6, 7 and 8.

Change
------

The tags keep shifting, and the wide words of stages 5 to 8 wait in four
entries instead. A one-hot pointer that moves at every clock edge picks the
entry that stage 5 writes, and stage 9 takes the same entry four edges
later, so the decision's stage count is unchanged. Each entry has its own
clock gate, enabled from flops. The specification (Schedule, Delay line)
describes it.

The change was reviewed before the RTL landed, by working cases through
it (design review B1 and B2). The pointer now takes a one into its first
entry only behind three zeros, so a state left by scan capture is one-hot
again within four edges. The select opens only when stage 9 loads, so it
stays still while the line is empty.

Tests
-----

The locked testbenches pass unchanged: the sign-off bench (latency 79
cycles, 2.0 tones a cycle), coverage (99.47% of lines, 98.29% of branches)
and mutants (96.7% of all, 100% of control; survivor 7 as before) with
``make test-function``, and the eleven reset runs with ``make test-reset``.
The lane testbench passes every case (``make test-lane``, worst latency 74).
Two RTL assertions check that the pointer is one-hot and that stage 9 takes
the word written four edges before. ``make test-assertions-bad`` shows each
failing on a copy that breaks it, and ``make test-pointer-recovery`` shows
the lane testbench passing from a pointer left at 0000 and failing with a
plain ring.

Results
-------

Synthesis gives 139,015 cells and 15,493 registers, against 136,970 and
15,485 for release 1.0. Standard-cell area rises by 1.71%, 1,024 cells of
it in the two 148-bit selects. 95.39% of flops stay behind clock gates.

The power breakdown of trial G (``make power-breakdown`` on its routed
layout, with the clock tree trim and the spare and decap cells) gives the
delay lines 10.40 mW at full load and the slow corner, against 17.08 mW in
release 1.0 (4.86 and 5.54 mW for lanes 0 and 1, against 8.10 and 8.97). At
the typical corner they take 12.54 mW against 20.90 mW. In idle the two lines
take 0.11 mW against 0.05 mW, because the eight pointer flops run in every
cycle.

Synthesis's own timing estimate of the new netlist is worse in the
demapper, whose RTL did not change, and that path became the worst of the
routed layout. Release 1.1's run record gives the slack it closed at.
