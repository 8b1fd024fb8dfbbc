# jabbah-irc

jabbah-irc is a two-antenna interference-rejection combining (IRC) receiver
for up to 16 concurrent 802.15.4g MR-OFDM Option 1 channels. It takes two
frequency-domain tones a cycle from the FFT engine, estimates each channel
and the noise-plus-interference covariance, detects collisions from the pilot
residuals, combines the two antennas with MMSE-IRC weights and sends 6-bit
max-log LLRs (BPSK, QPSK, 16-QAM) to the FEC decoder. It is one flat hard
macro, `jabbah_irc`, in IHP SG13G2 at 112 MHz with ten SRAMs.

![routed layout](doc/layout.png)

The picture is the routed layout of the release 1.1 candidate (run
`signoff_1_1`), drawn by `make finish` from `flow/picture.tcl`.

**Release 1.0: commit 1f93000, signed off.** `make signoff` on a clean
clone gave SIGNOFF PASS (run `signoff_final`) and the sign-off command's
release bars passed (run `release_1_0`, `runs/release_1_0.rst`). `make
release-1-0` rebuilds its layout from that commit into `build/release_1_0`,
byte for byte, and `make release-1-0-views` adds its hand-off views.

**Release 1.1: not signed off, not released.** Release 1.1 is a drop-in
replacement for 1.0 (same outline, pins and function) that cuts full-load
power by 11%. Its candidate, commit 12a8d38, went through `make signoff` on
a clean clone with an empty build folder (run `signoff_1_1`,
`runs/release_1_1.rst`). The sign-off command gave SIGNOFF FAIL with 29 checks passed and two failed: `electrical`, on one flop output that drives 300.3 fF against its 300 fF limit, and `record`, whose figures are still release 1.0's. Sign-off timing, DRC (0 markers), LVS, IR drop, equivalence, coverage, mutants and the `frozen` check against release 1.0 passed. The project's own checks ran on the same build, some of them after two fixes to the hand-off read-back scripts (commits 553b5ec and 175bfdc). They passed with their bad inputs, but for `make timing-fill` and
the hand-off models' comparison, which failed. The trial ECO (`make eco`, `runs/fill_eco.rst`) closes both the capacitance and the timing with fill on this layout, but it is not yet a stage of the flow, and no whole `make signoff` has run with it. `make release` was not run, and the release of 1.1 waits for that run. The RTL froze for release 1.1 at
commit 520cdcf, for one power change (the decision delay line's wide words
wait in a rotating buffer, `runs/delay_line_buffer.rst`).

What still misses, with its figure and cause:

- Timing with the metal fill. Sign-off's extraction does not see the
  fill. With the fill grounded in that extraction, setup at the slow corner
  is -0.500 ns (-0.250 ns estimated for floating fill) on a long wire from
  the pass queue to lane 1's covariance SRAM address (`make timing-fill`).
  The trial ECO repairs it to +0.051 ns (run `fill_eco`).
- Capacitance. One flop output drives 300.3 fF against 300 fF at the slow
  corner in sign-off's `electrical` check. It passes on the ECO's layout.
- Idle power rises from 6.43 to 7.08 mW at the slow corner (8.04 to
  8.88 mW typical), though its share stays at 7.4% against 15%. The power
  breakdown puts the rise in the clock tree above the gates, which runs in
  every cycle (4.56 mW against 3.94 mW in trial G). Its cause inside that
  tree was not found (`runs/clock_tree_trim.rst`).
- The functional slow timing model is 5.8 to 8.8 ps late against the block
  on the setup of four AHB-Lite inputs, over the 5 ps bound. The model
  writer's setup tables are late as its clock-to-output tables were, and
  only the latter are timed again after writing (`runs/handoff_views.rst`).
- The `hclk` insertion median at the slow corner is 0.219 ns later than
  release 1.0's, which the integration notes state (Clocks).
- The input pin capacitance of 47 ports is over 0.05 pF, up to 0.338 pF
  on `tone_data[50]` against 0.011 pF in release 1.0, because their input
  delay cells sit far from the pins. The port budgets are still met
  (`make release-compare`, `runs/release_1_1.rst`), but the FFT engine must
  drive that wire. No check holds it.
- `runs/signoff.csv` still holds release 1.0's figures, so sign-off's
  `record` check fails until release 1.1 is recorded.

Each stands in `signoff/pending` except the idle power, the input
capacitance and the `hclk` shift, which no check holds.

## Release 1.0 and release 1.1

Figures of release 1.0 are from run `signoff_final`, those of release 1.1
from run `signoff_1_1` on commit 12a8d38, unless a row names another run.
Power is standard-cell power from the routed netlist and SPEF with the
activity of the sign-off bench, measured the same way for both
(`runs/power_trace.rst`).

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Full load, slow / typical corner | 107.08 / 132.62 mW | 95.12 / 117.49 mW (-11.2% / -11.4%; target at most 96.37 / 119.36) |
| Idle, slow / typical | 6.43 / 8.04 mW (6.0% / 6.1%) | 7.08 / 8.88 mW (7.4% / 7.6%): rises, a miss |
| Four QPSK, slow / typical | 33.03 / 41.02 mW (30.8% / 30.9%) | 30.17 / 37.40 mW (31.7% / 31.8%) |
| Cells after synthesis, registers | 136,960 and 10 SRAMs, 15,485 | 138,918 and 10 SRAMs, 15,493 |
| Outline, utilization at the floorplan | 3016.80 x 2154.60 um, 62.4% | the same outline and pins, 63.0% |
| Setup / hold slack, sign-off | +0.158 / +0.041 ns | +0.121 / +0.027 ns (fast corner; +0.192 slow) |
| Setup slack with the metal fill grounded, slow corner | +0.040 ns (run `fill_timing`) | -0.500 ns; +0.051 ns after the trial ECO (run `fill_eco`) |
| clk insertion, median slow / fast | 2.238 / 0.923 ns | 2.277 / 0.930 ns |
| hclk insertion, median slow / fast | 0.860 / 0.380 ns | 1.079 / 0.469 ns, stated in the integration notes |
| clk skew, every sink (own report) | 0.266 ns | 0.254 ns |
| Clock-gated flops | 95.43% | 93.82% (the 258 spare flops count as ungated) |
| Decap | none | 29,957 cells, 1.21 nF of gate capacitance, leakage 5.0 uW slow, 20.0 uW typical |
| Spare cells | none | 258 groups of 14 cells (3,612 in all), every cell within 89.6 um of a group |
| DRC, LVS | clean | clean: 0 DRC markers (extra rules included), LVS matched |

## Targets and results

Figures are from run `signoff_1_1` (`make signoff` on a clean clone of
commit 12a8d38 with an empty build folder, `runs/release_1_1.rst`), unless
a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 2 tones per cycle | 2.00 | sign-off bench |
| Latency, last tone in to last LLR out | at most 84 cycles | 79 in every bench run; 74 in every lane testbench case | sign-off bench; `make test-lane` |
| Cells | 137,569 standard cells and 10 SRAMs planned for two lanes (`doc/specification.rst`, Size) | 138,918 standard cells and 10 SRAMs after synthesis, 15,493 registers; 3,612 spare cells and 29,957 decap cells added in layout | sign-off size; placement log |
| Outline | 1.4:1, under 7 mm2, release 1.0's outline and pins | 3016.80 x 2154.60 um, 6.500 mm2, pins as in release 1.0 | sign-off goals and `frozen` |
| Setup slack, slow corner, 5% derates | at least 0 | +0.121 ns (func); capture and shift +24.49 ns | sign-off slack |
| Hold slack, every corner | at least 0 | +0.027 ns (fast corner); +0.192 ns slow | sign-off slack |
| Setup slack with the metal fill | at least 0 | -0.500 ns with the fill grounded, a miss; +0.051 ns on the trial ECO (run `fill_eco`) | `make timing-fill` |
| Clock insertion delay, clk | at most 3.0 ns | 2.374 ns, routed, slow corner | clock tree report |
| Clock skew, clk | at most 0.6 ns | 0.254 ns (own report, every sink); 0.327 ns (sign-off) | clock tree report; sign-off clocks |
| Clock pin slew, typical corner | at most 0.150 ns | 0.086 ns (own report); 64.9 ps (sign-off) | clock tree report; sign-off clocks |
| Slew, capacitance, fanout | the libraries' limits | one output 300.3 fF against 300 fF, a miss; passes on the trial ECO | sign-off electrical |
| DRC, LVS, antennas, routing | clean | 0 DRC markers, LVS matched, 0 antenna, 0 router violations | sign-off drc, lvs, antenna, routing |
| Static IR drop | 3% per rail | 0.072% (0.86 mV) | sign-off ir |
| Equivalence, final netlist against RTL | proved | proved (exit 0); sign-off's comparison rests 1,444 of 49,701 compare points on 20,000 random cycles | make equiv; sign-off equiv, rtl |
| Coverage | 90% of lines and branches | 99.47% lines, 98.29% branches | sign-off coverage |
| Mutants | 85% of all, 70% of control | 96.7%, 100.0% | sign-off mutants |
| Clock-gated flops | at least 92% | 93.82% (14,778 of 15,751, the 258 spare flops counted as ungated) | gating share check |
| Idle power, four-QPSK power | 15%, 40% of full load | slow corner 7.4% and 31.7% of 95.12 mW; typical corner 7.6% and 31.8% of 117.49 mW | power check |
| Control outputs known after reset | no X | all known in 3,231 `clk` and 1,442 `hclk` cycles | four-state check |
| Scan | eight chains balanced within 1% | 8 chains of 1,935 to 1,936 flops, shift clean | scan shift check |
| TopMetal2 | no shape (kept for the chip) | no TopMetal2 shape | TopMetal2 check |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 29 passed, `electrical` and `record` failed | sign-off run |

What the run left out or did not prove, as it printed: LVS and DRC take
the kit's SRAMs as black boxes; the netlist-to-RTL comparison rests on
random cycles for 1,444 of its 49,701 compare points and compares only with
`scan_en` at 0; power activity comes from simulations without cell delays,
so glitch power is left out; the static IR drop assumes ideal supplies at
the TopMetal1 pins; and no extraction of sign-off sees the metal fill,
which `make timing-fill` extracts apart from sign-off. Sign-off's DRC does
not run the kit's density rules, which the project's density check runs.
One mutant survives (the training kind bit where `raw` is set); it is
argued unreachable and asserted in the RTL (`tb/README.rst`).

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
clock-to-output delay within 0.01 ps (`runs/handoff_views.rst`), on release
1.0's layout. On release 1.1's candidate (run `signoff_1_1`) the functional
slow model is 5.8 to 8.8 ps late on the setup of four AHB-Lite inputs, a
miss listed above. `make release-compare RELEASE_BASE=FOLDER` writes a table
of every model figure of two releases and its difference.
`doc/integration.rst` tells the chip team how to place, connect, time and
power the block.

The three power figures are standard-cell power from the routed netlist
and SPEF, with the activity of a gate-level simulation of the sign-off
bench on that netlist, over the window from 16.0 to 23.0 us of each run.
Make builds the activity files as `build/checks/power/final/RUN.vcd`
(`make -f Makefile -f checks/checks.mk power-activity`). The figures are
from the power check of run `signoff_1_1`. Sign-off's own power check puts
the whole block, SRAMs included, at 198.88 mW over its 40 us workload
(214.10 mW in release 1.0).

| Figure | Workload (bench run) | Slow corner | Typical corner |
|---|---|---|---|
| Full load | `workload`: 16 channels of 16-QAM, all colliding | 95.12 mW | 117.49 mW |
| Idle | `idle`: every channel listening | 7.08 mW, 7.4% (limit 15%) | 8.88 mW, 7.6% |
| Four QPSK | `qpsk4`: four channels of QPSK, no collision, the rest listening | 30.17 mW, 31.7% (limit 40%) | 37.40 mW, 31.8% |

`make -f Makefile -f checks/checks.mk power-breakdown` splits these figures
by unit and by class (clock tree, registers, logic, leakage);
`runs/power_trace.rst` traces release 1.0 with it.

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
