# jabbah-irc

jabbah-irc is a two-antenna interference-rejection combining (IRC) receiver
for up to 16 concurrent 802.15.4g MR-OFDM Option 1 channels. It takes two
frequency-domain tones a cycle from the FFT engine, estimates each channel
and the noise-plus-interference covariance, detects collisions from the pilot
residuals, combines the two antennas with MMSE-IRC weights and sends 6-bit
max-log LLRs (BPSK, QPSK, 16-QAM) to the FEC decoder. It is one flat hard
macro, `jabbah_irc`, in IHP SG13G2 at 112 MHz with ten SRAMs.

![routed layout](doc/layout.png)

**Status: SIGNOFF PASS on the final RTL.** `make signoff`, run whole on a clean clone of commit
1f93000 with an empty `HOME` (run `signoff_final`, 2026-12-25, 85 minutes
on 8 threads), over the build folder in which continuous integration had
laid out the same RTL (the content stamps reran only the metal fill and
the views that read it), passed every check of the sign-off command in the func,
capture and shift modes at the slow, typical and fast corners, and every
check of the project's own with its bad input, and the reset runs. Commits
after 1f93000 change only documents, run records, `runs/signoff.csv` (which
that run wrote with `--record`) and the layout picture. Record:
`runs/signoff_final.rst`. Since then the hand-off has gained models of the
scan shift mode, and every model agrees with the block within its 5 ps
bound (`runs/handoff_views.rst`). `signoff/pending` is empty.

**Release 1.0: commit 1f93000, signed off.** The sign-off command's
release bars passed on the layout of run `signoff_final` (run
`release_1_0`, SIGNOFF PASS, 30 passed, `record` included;
`runs/release_1_0.rst`).

**RTL freeze: commit b4603df.** The RTL froze first at 941e9ba and changed
once after that, for two reasons: the latency at full load with training
interleaved (design review S7), which the `burst` run of the bench and the
`interleaved` case of the lane testbench failed at 96 and 98 cycles, and
the pass tracker's second read pointer, which the new schedule left without
a function (design review P4). Each data pass now reads its own pilots, so
no SRAM port needs more than 52 accesses in a pass window
(`runs/pilot_schedule.rst`). Release 1.0 sized the die from the cell
area at the 62% target, so the die of the final RTL is 3016.80 x 2154.60 um
(6.500 mm2), inside the frozen outline of 3039.84 x 2173.50 um
(6.607 mm2), and the starting utilization went from 62.2% to 62.4%
(136,970 cells after synthesis, the ten SRAMs among them). From release 1.1
on, that die and every pin of release 1.0 are fixed, so the block stays a
drop-in replacement whatever the cell area (`runs/dropin.rst`).

## Targets and results

Every figure is from `make signoff` run whole on a clean clone of commit
1f93000 (run `signoff_final`, `runs/signoff_final.rst`), on the layout of
the final RTL, unless its row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 2 tones per cycle | 2.00 | sign-off bench |
| Latency, last tone in to last LLR out | at most 84 cycles | 79 in every bench run, `burst` (15 LTF2 ahead of a data symbol, and training mixed into full-load data) included; 74 in every lane testbench case | sign-off bench; lane testbench (`runs/pilot_schedule.rst`) |
| Cells | 137,569 standard cells and 10 SRAMs planned, unit by unit for two lanes (`doc/specification.rst`, Size; run `synth_units`) | 136,960 standard cells and 10 SRAMs after synthesis, 15,485 registers | sign-off size |
| Outline | 1.4:1, under 7 mm2, at most 6,607,100 um2 after the freeze | 3016.80 x 2154.60 um, 6.500 mm2, 62.4% at the floorplan (62.2% at the first freeze) | sign-off goals; floorplan check |
| Setup slack, slow corner, 5% derates | at least 0 | +0.158 ns (func); capture and shift +21.94 ns | sign-off slack |
| Hold slack, every corner | at least 0 | +0.041 ns (fast corner); func +0.059 ns fast, +0.195 ns slow | sign-off slack |
| Clock insertion delay, clk | at most 3.0 ns | 2.337 ns, routed, slow corner | clock tree report on the final layout |
| Clock skew, clk | at most 0.6 ns | 0.266 ns (own report, every sink); 0.281 ns (sign-off) | clock tree report; sign-off clocks |
| Clock pin slew, typical corner | at most 0.150 ns | 0.078 ns (own report) | clock tree report |
| DRC, LVS, antennas, routing | clean | 0 DRC markers, LVS matched, 0 antenna, 0 router violations | sign-off drc, lvs, antenna, routing |
| Metal density | the kit's density rules, but TopMetal2's | pass; TM2.c alone, left to the chip's fill | density check |
| Static IR drop | 3% per rail | 0.084% (1.01 mV) | sign-off ir |
| Equivalence, final netlist against RTL | proved | proved (exit 0); sign-off's comparison rests 1,440 of 49,677 compare points on 20,000 random cycles | make equiv; sign-off equiv, rtl |
| Coverage | 90% of lines and branches | 99.47% lines, 98.28% branches | sign-off coverage |
| Mutants | 85% of all, 70% of control | 96.7%, 100.0% | sign-off mutants |
| Clock-gated flops | at least 92% | 95.43% (14,778 of 15,485) | gating share check |
| Idle power, four-QPSK power | 15%, 40% of full load | slow corner 6.0% and 30.8% of 107.08 mW; typical corner 6.1% and 30.9% of 132.62 mW | power check |
| Control outputs known after reset | no X | all known in 3,231 `clk` and 1,442 `hclk` cycles | four-state check |
| Resets alone, at minimum length, in every handshake cycle, from random states | exact traffic after each | 11 runs pass; each bad input caught | reset runs |
| Scan | eight chains balanced within 1% | 8 chains of 1,934 to 1,935 flops, shift clean | scan shift check |
| TopMetal2 | no shape (kept for the chip) | no TopMetal2 shape | TopMetal2 check |
| Hand-off models against the block | within 5 ps | run `handoff_outputs`: functional 4.72 ps slow, 2.45 ps fast, 444 port checks each; shift 4.73 ps slow, 2.45 ps fast, 480 port checks each; clock-to-output within 0.01 ps | `make handoff` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed; frozen, rebuilt, levels, faults and record not applicable) | sign-off run |

What the run left out or did not prove, as it printed: LVS and DRC take
the kit's SRAMs as black boxes; the netlist-to-RTL comparison rests on
random cycles for 1,440 of its 49,677 compare points and compares only with
`scan_en` at 0; power activity comes from simulations without cell delays,
so glitch power is left out; the static IR drop assumes ideal supplies at
the TopMetal1 pins; maximum and minimum RC are the nominal extraction scaled
by 1.12 and 0.88, and no extraction of sign-off sees the metal fill, which
is only in the GDS. `make timing-fill` extracts the final layout with its
fill apart from sign-off: with the fill taken as grounded metal in
sign-off's extraction, the setup slack at the slow corner falls to
+0.040 ns and the hold slack at the fast corner is +0.048 ns (run
`fill_timing`, run record Timing with the metal fill). Sign-off's DRC does
not run the kit's density rules: the project's density check runs them,
and TopMetal2's rule, which the block cannot meet without drawing on the
chip's layer, is left to the chip's fill. One mutant
survives (the training kind bit where `raw` is set); it is argued
unreachable and asserted in the RTL, and its equivalence proof ended
undecided (`tb/README.rst`).

## Hand-off views

`make handoff` builds the views into `build/handoff` and reads each of them
back once: the GDS with its metal fill, the LEF abstract (pins on Metal2
and Metal3, supplies on TopMetal1, Metal1 to TopMetal1 obstructed, TopMetal2
free), the routed netlist, SPEF at the slow and fast corners, Liberty
models of the functional and scan shift modes at both corners (each model
written in a session of its own, without port drivers, and named by mode
and corner) and the SDC of the func, capture and shift modes. The
clock-to-output tables of every model are timed again on the block after
the model is written, at each table point and at the output load of the
SDC. In run `handoff_outputs` the models agreed with the block's own timing
at the same corner within 5 ps on every port check (444 functional and 480
shift), with the largest differences on the setup checks of the AHB-Lite
inputs (4.73 ps at the slow corner, 2.45 ps at the fast one) and every
clock-to-output delay within 0.01 ps (`runs/handoff_views.rst`). `make release-compare RELEASE_BASE=FOLDER`
writes a table of every model figure of two releases and its difference.
`doc/integration.rst` tells the chip team how to place, connect, time and
power the block.

The three power figures are standard-cell power from the routed netlist
and SPEF, with the activity of a gate-level simulation of the sign-off
bench on that netlist, over the window from 16.0 to 23.0 us of each run.
Make builds the activity files as `build/checks/power/final/RUN.vcd`
(`make -f Makefile -f checks/checks.mk power-activity`). The figures are
from the power check of run `signoff_final`. Sign-off's own power check
puts the whole block, SRAMs included, at 214.10 mW over its 40 us workload.

| Figure | Workload (bench run) | Slow corner | Typical corner |
|---|---|---|---|
| Full load | `workload`: 16 channels of 16-QAM, all colliding | 107.08 mW | 132.62 mW |
| Idle | `idle`: every channel listening | 6.43 mW, 6.0% (limit 15%) | 8.04 mW, 6.1% |
| Four QPSK | `qpsk4`: four channels of QPSK, no collision, the rest listening | 33.03 mW, 30.8% (limit 40%) | 41.02 mW, 30.9% |

The figures leave out glitches (no cell delays in the simulation), the
SRAMs' own power (reported beside them by `checks/power`), the drop on
the supplies and any RC corner but the nominal one.

## Using it

| Document | Contents |
|---|---|
| `doc/specification.rst` | data path, arithmetic, schedule, clocking, floorplan |
| `doc/interface.rst` | ports, formats, input contract, registers, resets, conflicts |
| `doc/floorplan.rst` | outline, SRAM and pin placement, grid, fill, flow targets, checks against release 1.0 |
| `doc/integration.rst` | placing, connecting, timing and powering the macro in the chip |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `tb/README.rst` | the testbench's runs, the reset runs and what each checks |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/README.rst` | the programs behind each step, with versions |

The test command, run by CI on every landing, is

    make test

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks, the reset runs of the reset testbench, the layout flow at
full size through detailed routing with its checks (constraints that match
nothing, unconstrained endpoints, macros, supplies, unrouted nets, router
violations, slack), the early sign-off of the constraints on the placed
design, the floorplan check and the equivalence of the layout's netlist
with the RTL.

`make signoff` rebuilds every result from a clean checkout to the filled
GDS and the hand-off views, runs the flow's checks, the clock tree report
on the routed layout at every corner, the timing with metal fill, the
project's own checks with their bad inputs (`runs/checks.rst`), the reset
runs and the whole sign-off run. It first builds release 1.0 from commit
1f93000 (`make release-1-0`), and holds the final layout to its pins,
outline, SRAMs, grid and clock insertion (`make frozen`,
`make dropin-checks`).
After a change that moves the main figures, run it with
`SIGNOFF_ARGS=--record` and commit `runs/signoff.csv`. `make release` runs
the sign-off command's release bars on the layout that `make signoff` left.
`make finish` alone builds the final layout in `build/flow/final`.

A stage reruns when the content of one of its inputs changes, not its
date. The Makefile keeps a checksum of each input file, outputs of earlier
stages included, and the value of each tool command line in
`build/stamps`, and rewrites a stamp only when it differs. A fresh checkout
over a kept build folder therefore redoes only the stages whose inputs
changed, and a stage whose output comes out the same leaves the later
stages alone. `make -n` checks a copy of the stamps and takes an output that
it plans to remake as changed, so it lists the stages after it too. If the
stamps are lost, every stage reruns. If you know that the build folder was
made from your checkout, `make -t finish` writes the stamps and marks the
outputs current without running a tool. A new stage rule names its inputs
with `$(call stamps,FILES,VARIABLES)`, as described above that function in
the Makefile.

The project needs, besides make and Python 3: the machine's `signoff`
command (sign-off), Verilator, OpenROAD, KLayout, and the synthesis,
layout, simulation and equivalence programs named in `tools/README.rst`,
with the IHP SG13G2 kit in `$PDK_ROOT`.
