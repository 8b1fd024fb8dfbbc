Pilot schedule
==============

Cause
-----

A data symbol's four pilots used to be read on arrival, in the window of the
pass before it. Beside an LTF2 pass, which writes 52 channel estimates, that
window needed 56 accesses of the single-port channel-estimate SRAM, and
every later symbol of a back-to-back run started about four cycles late
until the input paused (design review S7). The lane testbench's ``multi``
case hid it by letting the channel after each LTF2 listen. Without that,
and in the two new mixes, the frozen RTL (941e9ba) measured:

::

   [multi] latency, last pair in to last LLR out: worst 86 cycles over 140 symbols without back-pressure (bound 84)
   [interleaved] latency, last pair in to last LLR out: worst 98 cycles over 82 symbols without back-pressure (bound 84)
   ERROR [49.216 us, cycle 5513] channel 1 symbol 0 (scheme 2, case record 34) took 96 cycles from its last pair to its last beat, more than 84
   FIGURE latency_cycles 96

Fix
---

Each data pass now reads its own pilots in its first four cycles, and every
tone uses each SRAM port at one fixed stage, so no pass window needs more
than 52 accesses on any port. The collision decision comes from both lanes'
pilot energies 12 cycles after the pass starts, and the data tones wait in a
five-stage delay line to meet it at the covariance input. The channel-estimate
write queue, the arrival pilot pipeline, half of the residual store and the
per-channel decision margins are gone. The Schedule section of the
specification gives the stages, the access counts and the latency.

Function
--------

``signoff run signoff/jabbah_irc.toml --only lock,design,bench -j 4 --out build/signoff/function``
on commit a9f54c9 (``lock`` was not applicable, since no locked copies
lay beside the checkout)::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 20 s
   figures: bench_latency_cycles=79 bench_tones_per_cycle=2

The worst latency without back-pressure, top-level testbench (built with
Verilator as the sign-off bench is) and lane testbench:

.. list-table::
   :header-rows: 1

   * - Run or case
     - Frozen RTL (941e9ba)
     - Pilot schedule (a9f54c9)
   * - bench:workload
     - 79
     - 79
   * - bench:idle
     - 73
     - 79
   * - bench:qpsk4
     - 73
     - 79
   * - bench:mixed
     - 79
     - 79
   * - bench:burst
     - 96 (fails)
     - 79
   * - bench:contract
     - 77
     - 79
   * - bench:reset_clk
     - 80
     - 79
   * - bench:reset_hclk
     - 79
     - 79
   * - bench:reset_both
     - 79
     - 79
   * - bench:registers
     - 77
     - 79
   * - lane ``single``
     - 70
     - 74
   * - lane ``multi``
     - 86 (fails)
     - 74
   * - lane ``interleaved``
     - 98 (fails)
     - 74

Every run now gives the same figure, because no pass waits for another
without back-pressure. The lane testbench counts from the lane's arrival
input to the push into the LLR FIFO, so it leaves out the input registers
and the LLR merge.
The ``backpressure`` run and the ``choke`` and ``urgent`` cases stall the
decoder and give no figure. The ``urgent`` case met an urgent training pass
behind the pilots in 5 cycles, and every pilot energy and LLR was exact. The
smoke test of the top and the four-state check passed (``llr_*``,
``scan_out``, ``hreadyout``, ``hresp`` and ``hrdata`` known after reset,
96 beats).

Coverage and mutants
--------------------

``signoff run signoff/jabbah_irc.toml --only coverage,mutants -j 4 --out build/signoff/quality``
on commit a9f54c9::

   PASS  coverage     3 of 3 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 380 s
           note: survivor 7 (all): rtl/irc_pass_queue.sv:387: u_queue.train_retire_kind[0] stuck at 0 in 'train_retire_kind == KIND_LTF2', in the logic of u_queue.raw (Yosys's $eq, pin A, bit 0 of 2)
           note: survivor 92 (control): rtl/irc_ahb_regs.sv:242: u_regs.hclk_wait is never reset
           note: survivor 101 (control): rtl/irc_pass_tracker.sv:74: u_queue.u_train_tracker.done_1 stuck at 0 in '!done_1', in the logic of u_queue.u_train_tracker.lead
           note: survivor 107 (control): rtl/irc_pass_sched.sv:193: 'train_wait == WAIT_WIDTH'(TRAIN_PATIENCE - 1)' inverted, in the logic of u_lane0.u_sched.train_urgent

Lines 98.35% and branches 96.66% (99.49% and 98.41% on the frozen RTL),
mutants 29 of 30 and control 17 of 20 (93.3% and 80.0% before). The branch
of a training pass that waits (``irc_pass_sched``, ``train_active &
~train_go``) is no longer reached by the top-level testbench, because
without back-pressure no two passes overlap and under it a training pass
issues at once. The lane testbench's ``urgent`` case reaches it. Survivors
7 and 92 were known; 101 and 107 are new, and the test plan gives why no
run at the ports can catch them.

Survivors settled
-----------------

Survivor 101 sat in dead logic. Both lanes report every pass done in the
same cycle since the pilot schedule, so the pass tracker now keeps one read
pointer and retires a pass when both lanes report it. An assertion checks
that the two done signals are equal, and ``make test-assertions-bad`` shows
it failing on a copy with lane 1 one cycle late (design review P4).

Survivor 107 was not reached at the top level. The backpressure run now
ends with a second stall that queues four data passes, and channel 1's LTF1
arrives while they flow, so its pass waits until it turns urgent. The
testbench checks that the beats do not pause for 8 cycles or more in the 90
cycles after the LTF1's last pair. The mutant pauses them 29 cycles after.

Survivor 92 is caught by three ``SYMBOLS`` reads in ``reset_hclk``, which
must read 0 in the 4th to 6th ``hclk`` cycles after ``hresetn``, as the
Resets section of the Interface page now states. The mutant renews the
snapshot from the 4th.

Survivor 7 stays. An assertion in the pass queue checks that a retiring
training pass has kind 1 or 2, and the sequential equivalence check of the
mutated RTL (``tools/mutant_proof.sh``) ended undecided.

``signoff run signoff/jabbah_irc.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/quality``
on commit 68f0bbe::

   PASS  bench        15 of 15 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 328 s
           note: survivor 7 (all): rtl/irc_pass_queue.sv:387: u_queue.train_retire_kind[0] stuck at 0 in 'train_retire_kind == KIND_LTF2', in the logic of u_queue.raw (Yosys's $eq, pin A, bit 0 of 2)

.. list-table::
   :header-rows: 1

   * - Figure
     - a9f54c9
     - 68f0bbe
   * - Lines
     - 98.35% (1,134 of 1,153)
     - 99.47% (1,127 of 1,133)
   * - Branches
     - 96.66% (347 of 359)
     - 98.28% (342 of 348)
   * - Mutants, all
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
   * - Mutants, control
     - 85.0% (17 of 20)
     - 100% (20 of 20)
   * - Survivors
     - 7, 92, 101, 107
     - 7

The control draw replaced mutant 101 with one in the new retire condition
(96, ``done_1`` inverted), which every run catches. The lock check was not
applicable in this worktree. The reset runs were repeated for
``sweep_hclk`` and two random starts only, and all passed.

Synthesis
---------

``make synth THREADS=4`` on commit a9f54c9::

   Note: [FLOW-040] 137421 cells, 15495 of them registers, area 4568663.9; the clock of 8.93 ns is met with 0.23 ns to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (941e9ba)
     - Pilot schedule (a9f54c9)
   * - Cells, the ten SRAMs among them
     - 141,500
     - 137,421
   * - Registers
     - 15,822
     - 15,495
   * - Area, SRAMs included (um2)
     - 4,620,794.8
     - 4,568,663.9
   * - Standard-cell area (um2)
     - 1,979,564
     - 1,927,433

The standard-cell area falls by 2.6%, so the frozen outline (6.607 mm2) holds
with room to spare. Scaled from the synthesized area, the starting
utilization would be about 61% instead of 62.2%.

Not checked
-----------

The layout has not been rebuilt from this RTL: placement, clock tree,
routing, timing with parasitics, equivalence, power and the gating share
still stand at their figures for the frozen RTL. The four pilots' chain to
the decision has no spare cycle, and the collision detector's two register
stages sit between the lanes, so the routed timing of ``pil_energy`` and
``decide_flag`` across the die is the first thing to read after the next
layout run.

The layout of the final RTL (run ``signoff_final``, ``runs/signoff_final.rst``)
then met setup with +0.158 ns at the slow corner and hold with +0.041 ns at
the fast one in every mode, so the decision's chain across the die closed
without a change.
