# jabbah-irc

jabbah-irc is a two-antenna interference-rejection combining (IRC) receiver
for up to 16 concurrent 802.15.4g MR-OFDM Option 1 channels. It takes two
frequency-domain tones a cycle from the FFT engine, estimates each channel
and the noise-plus-interference covariance, detects collisions from the pilot
residuals, combines the two antennas with MMSE-IRC weights and sends 6-bit
max-log LLRs (BPSK, QPSK, 16-QAM) to the FEC decoder. It is one flat hard
macro, `jabbah_irc`, in IHP SG13G2 at 112 MHz with ten SRAMs.

![routed layout](doc/layout.png)

The picture is the routed layout of release 1.1 (run `signoff_1_1b`), drawn
by `make finish` from `flow/picture.tcl`.

**Release 1.1: commit 4c4ee3c, signed off.** `make signoff
SIGNOFF_ARGS=--record` on a clean clone of that commit with an empty build
folder gave SIGNOFF PASS with 29 checks passed (run `signoff_1_1b`), every
project check passed with its bad input, and commit aac3504 holds the
figures that it recorded in `runs/signoff.csv`. `make release` on the same build then passed the sign-off command's
release bars, SIGNOFF PASS with 31 checks passed, `lock` and `record`
among them (run `release_1_1`, `runs/release_1_1.rst`). Release 1.1 is a drop-in replacement for 1.0
(same outline, pins and function) that cuts full-load power by 11.6%. The
RTL froze at commit 520cdcf for one power change (the decision delay
line's wide words wait in a rotating buffer, `runs/delay_line_buffer.rst`).
The flow trims the clock tree's leaf and branch buffers
(`runs/clock_tree_trim.rst`), adds decap and spare cells
(`runs/decap_spares.rst`), and repairs the routed layout on an extraction
that sees the metal fill (`runs/fill_eco.rst`).

**Release 1.0: commit 1f93000, signed off.** `make signoff` on a clean
clone gave SIGNOFF PASS (run `signoff_final`) and the sign-off command's
release bars passed (run `release_1_0`, `runs/release_1_0.rst`). `make
release-1-0` rebuilds its layout from that commit into `build/release_1_0`,
byte for byte, and `make release-1-0-views` adds its hand-off views.

What still stands open, with its figure and cause:

- The `hclk` insertion median of release 1.1 at the slow corner is
  0.227 ns later than release 1.0's (1.087 against 0.860 ns), which the
  integration notes state. The `hclk` tree is now built in its own call,
  and on release 1.1's placement its medians are back to 0.869 / 0.379 ns
  (run `hclk_tree`, `runs/hclk_insertion.rst`), so `make check-insertion`
  again holds every median to release 1.0's. The next release's own
  layout has not been measured yet.
- The tone inputs' buffers sit far from their pins, up to 460 um on
  `tone_data[76]`, because the global placer puts each port's buffer beside
  the flop that it feeds. Release 1.0 has the same pattern (up to 384 um).
  In release 1.1, 25 of the 80 `tone_data` buffers are more than 50 um
  from their pins, against 18, and the functional slow model gives 16
  inputs more than 0.05 pF of pin capacitance (up to 0.284 pF on
  `tone_data[51]`), against 3 in release 1.0 (up to 0.223 pF). The port
  budgets are met, but the FFT engine must drive that wire, and no check
  holds it.
- The layout tool's own extraction with the fill grounded reads -0.027 ns
  of setup on 9 ends in the pass queue. Sign-off's extraction, which
  judges closure, reads +0.043 ns.
- One mutant is argued unreachable and asserted in the RTL rather than
  proved (`tb/README.rst`). The proof of that assertion on the pass queue
  with the acceptance logic (`make prove-pass-queue`) is undecided
  (`runs/mutant7_proof.rst`).
- The layout flow's layer and via RC are fitted to sign-off's extraction
  (`flow/rc.tcl`, `runs/extraction_calibration.rst`). On release 1.1's
  final layout hold now agrees within 18 ps at each of the worst 1,000
  ends, but setup reads up to 125 ps worse than sign-off on long data
  paths, so `make rc-compare` fails. A trial build with the calibrated RC
  and the setup margins set from it (0.25 ns before routing, 0.05 ns after)
  passed sign-off's slack check at +0.114 / +0.099 ns and reads +0.036 ns
  with the fill grounded, but its cell area is 0.26% above release 1.1's
  (run `rc_trial`). Its other sign-off checks were not run.
- The metal fill for release 1.2 draws only what the density rules need and
  keeps clear of the clock trees and the worst paths
  (`runs/metal_fill_1_2.rst`). On release 1.1's routed layout it takes
  0.018 ns of setup, against 0.453 ns for release 1.1's fill, but it still
  moves the latest clk arrival at the slow corner by 0.024 ns, over the
  0.02 ns limit of `make fill-cost`.

`signoff/pending` is empty.

## Release 1.0 and release 1.1

Figures of release 1.0 are from run `signoff_final`, those of release 1.1
from run `signoff_1_1b` on commit 4c4ee3c, unless a row names another run.
Power is standard-cell power from the routed netlist and SPEF with the
activity of the sign-off bench, measured the same way for both
(`runs/power_trace.rst`).

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Full load, slow / typical corner | 107.08 / 132.62 mW | 94.69 / 116.93 mW (-11.6% / -11.8%; target at most 96.37 / 119.36) |
| Idle, slow / typical | 6.43 / 8.04 mW (6.0% / 6.1%) | 6.35 / 7.95 mW (6.7% / 6.8%) |
| Four QPSK, slow / typical | 33.03 / 41.02 mW (30.8% / 30.9%) | 29.51 / 36.57 mW (31.2% / 31.3%) |
| Whole block with SRAMs, sign-off's power check | 214.10 mW | 198.25 mW |
| Cells after synthesis, registers | 136,960 and 10 SRAMs, 15,485 | 138,918 and 10 SRAMs, 15,493 |
| Cell area after layout (sign-off) | 2,399,870 um2 | 2,438,151 um2 (spares, decap and ECO cells included) |
| Outline, utilization at the floorplan | 3016.80 x 2154.60 um, 62.4% | the same outline and pins, 63.0% |
| Setup / hold slack, sign-off | +0.158 / +0.041 ns | +0.110 / +0.093 ns |
| Setup slack with the metal fill grounded, slow corner | +0.040 ns (run `fill_timing`) | +0.043 ns |
| clk insertion, median slow / fast | 2.238 / 0.923 ns | 2.270 / 0.924 ns |
| hclk insertion, median slow / fast | 0.860 / 0.380 ns | 1.087 / 0.472 ns, stated in the integration notes |
| clk skew, every sink (own report) | 0.266 ns | 0.270 ns |
| Clock-gated flops | 95.43% | 93.82% (the 258 spare flops count as ungated) |
| Decap | none | 30,334 cells, 1.218 nF of gate capacitance |
| Spare cells | none | 258 groups of 14 cells (3,612 in all), every cell within 89.6 um of a group (run `signoff_1_1`, same placement) |
| DRC, LVS | clean | clean: 0 DRC markers (extra rules included), LVS matched |

The decap (20,418 `decap_8` and 9,916 `decap_4` in run `signoff_1_1b`)
leaks 5.0 uW at the slow corner, 20.1 uW at the typical one and 74.5 uW at
the fast one, from the Liberty's `cell_leakage_power` of each cell.

## Targets and results

Figures are from run `signoff_1_1b` (`make signoff` on a clean clone of
commit 4c4ee3c with an empty build folder, `runs/release_1_1.rst`), unless
a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 2 tones per cycle | 2.00 | sign-off bench |
| Latency, last tone in to last LLR out | at most 84 cycles | 79 in every bench run; 74 in every lane testbench case | sign-off bench; `make test-lane` |
| Cells | 137,569 standard cells and 10 SRAMs planned for two lanes (`doc/specification.rst`, Size) | 138,918 standard cells and 10 SRAMs after synthesis, 15,493 registers; 3,612 spare cells and 30,334 decap cells added in layout | sign-off size; placement and route logs |
| Outline | 1.4:1, under 7 mm2, release 1.0's outline and pins | 3016.80 x 2154.60 um, 6.500 mm2, pins as in release 1.0 | sign-off goals and `frozen` |
| Setup slack, slow corner, 5% derates | at least 0 | +0.110 ns (func); capture and shift +23.21 ns | sign-off slack |
| Hold slack, every corner | at least 0 | +0.093 ns (fast corner); +0.269 ns slow | sign-off slack |
| Setup slack with the metal fill | at least 0 | +0.043 ns with the fill grounded in sign-off's extraction; hold +0.099 ns | `make timing-fill` |
| Clock insertion delay, clk | at most 3.0 ns | 2.375 ns, routed, slow corner | clock tree report |
| Clock skew, clk | at most 0.6 ns | 0.270 ns (own report, every sink); 0.273 ns (sign-off) | clock tree report; sign-off clocks |
| Clock pin slew, typical corner | at most 0.150 ns | 0.089 ns (own report); 87.0 ps (sign-off) | clock tree report; sign-off clocks |
| Slew, capacitance, fanout | the libraries' limits | every item within its limit (28 of 28) | sign-off electrical |
| DRC, LVS, antennas, routing | clean | 0 DRC markers, LVS matched, 0 antenna, 0 router violations | sign-off drc, lvs, antenna, routing |
| Static IR drop | 3% per rail | 0.069% (0.83 mV) | sign-off ir |
| Equivalence, final netlist against RTL | proved | proved (exit 0); sign-off's comparison rests 1,445 of 49,701 compare points on 20,000 random cycles | make equiv; sign-off equiv, rtl |
| Coverage | 90% of lines and branches | 99.47% lines, 98.29% branches | sign-off coverage |
| Mutants | 85% of all, 70% of control | 96.7%, 100.0% | sign-off mutants |
| Clock-gated flops | at least 92% | 93.82% (14,778 of 15,751, the 258 spare flops counted as ungated) | gating share check |
| Full-load power | at most 96.37 mW slow, 119.36 mW typical | 94.69 mW, 116.93 mW | power check |
| Idle power, four-QPSK power | 15%, 40% of full load, no rise in mW over release 1.0 | slow corner 6.35 mW (6.7%) and 29.51 mW (31.2%); typical corner 7.95 mW (6.8%) and 36.57 mW (31.3%) | power check |
| Control outputs known after reset | no X | all known in 3,231 `clk` and 1,442 `hclk` cycles | four-state check |
| Scan | eight chains balanced within 1% | 8 chains of 1,935 to 1,936 flops, shift clean | scan shift check |
| TopMetal2 | no shape (kept for the chip) | no TopMetal2 shape | TopMetal2 check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | sign-off run |

What the run left out or did not prove, as it printed: LVS and DRC take
the kit's SRAMs as black boxes; the netlist-to-RTL comparison rests on
random cycles for 1,445 of its 49,701 compare points and compares only with
`scan_en` at 0; power activity comes from simulations without cell delays,
so glitch power is left out; the static IR drop assumes ideal supplies at
the TopMetal1 pins; and no extraction of sign-off sees the metal fill,
which `make timing-fill` extracts apart from sign-off and which the ECO
stage repairs on. Sign-off's DRC does not run the kit's density rules,
which the project's density check runs. The `lock` check had nothing to
compare in run `signoff_1_1b` and passed in the release run. The release
run left out the kit's extra DRC rules for a block of this size; run
`signoff_1_1b` ran them on the same GDS with 0 markers. One mutant
survives (the training kind bit where `raw` is set); it is argued
unreachable and asserted in the RTL (`tb/README.rst`).

## Hand-off views

`make handoff` builds the views into `build/handoff` and reads each of them
back once: the GDS with its metal fill, the LEF abstract (pins on Metal2
and Metal3, supplies on TopMetal1, Metal1 to TopMetal1 obstructed, TopMetal2
free), the routed netlist, SPEF at the slow and fast corners, Liberty
models of the functional and scan shift modes at both corners (each model
written in a session of its own, without port drivers, and named by mode
and corner) and the SDC of the func, capture and shift modes. The
clock-to-output tables of every model, and the setup and hold tables of
every budgeted input, are timed again on the block after the model is
written, at each table point (and, for outputs, at the output load of the
SDC), because the model writer keeps few load points and leaves out the
constraints' exceptions given with `-through` or `-to`. In run
`signoff_1_1b` every model agreed with the block's own timing at the same
corner within 0.01 ps on every port check (444 functional and 480 shift).
That comparison times the block at zero slews, the same way as the
re-timing, so it checks the writing and reading of the tables rather than
the timing itself. `make release-compare RELEASE_BASE=FOLDER` writes a
table of every model figure of two releases and its difference.
`doc/integration.rst` tells the chip team how to place, connect, time and
power the block.

The three power figures are standard-cell power from the routed netlist
and SPEF, with the activity of a gate-level simulation of the sign-off
bench on that netlist, over the window from 16.0 to 23.0 us of each run.
Make builds the activity files as `build/checks/power/final/RUN.vcd`
(`make -f Makefile -f checks/checks.mk power-activity`). The figures are
from the power check of run `signoff_1_1b`. Sign-off's own power check puts
the whole block, SRAMs included, at 198.25 mW over its 40 us workload
(214.10 mW in release 1.0).

| Figure | Workload (bench run) | Slow corner | Typical corner |
|---|---|---|---|
| Full load | `workload`: 16 channels of 16-QAM, all colliding | 94.69 mW | 116.93 mW |
| Idle | `idle`: every channel listening | 6.35 mW, 6.7% (limit 15%) | 7.95 mW, 6.8% |
| Four QPSK | `qpsk4`: four channels of QPSK, no collision, the rest listening | 29.51 mW, 31.2% (limit 40%) | 36.57 mW, 31.3% |

`make -f Makefile -f checks/checks.mk power-breakdown` splits these figures
by unit and by class (clock tree, registers, logic, leakage);
`runs/power_trace.rst` traces release 1.0 with it, and run record "Clock
tree trim" the clock tree above the gates of release 1.1.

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
| `tb/README.rst` | the testbench's runs, the reset runs, the proof of the training kind and what each checks |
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
GDS and the hand-off views, with the setup ECO on the metal fill between
the detailed route and the final views, runs the flow's checks, the clock tree report
on the routed layout at every corner, the timing with metal fill, the
project's own checks with their bad inputs (`runs/checks.rst`), the reset
runs and the whole sign-off run. It builds release 1.0 from commit
1f93000 beside release 1.1 (`make release-1-0`), and holds the final layout to its pins,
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
