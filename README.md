# jabbah-irc

jabbah-irc is a two-antenna interference-rejection combining (IRC) receiver
for up to 16 concurrent 802.15.4g MR-OFDM Option 1 channels. It takes two
frequency-domain tones a cycle from the FFT engine, estimates each channel
and the noise-plus-interference covariance, detects collisions from the pilot
residuals, combines the two antennas with MMSE-IRC weights and sends 6-bit
max-log LLRs (BPSK, QPSK, 16-QAM) to the FEC decoder. It is one flat hard
macro, `jabbah_irc`, in IHP SG13G2 at 112 MHz with ten SRAMs.

![routed layout](doc/layout.png)

The picture is the routed layout of release 1.2 (run `signoff_1_2`), drawn
by `make finish` from `flow/picture.tcl`.

**Release 1.2: commit 4d084cd, signed off.** `make signoff
SIGNOFF_ARGS=--record` on a clean clone of commit 20b162f with an empty
build folder, and the locked testbench beside it, gave SIGNOFF PASS with
30 checks passed, `lock` and `frozen` among them (run `signoff_1_2`).
Its project checks stopped at the netlist-to-RTL comparison, which found no
partner in the RTL for the copies of the split clock gates. Commit 4d084cd
merges the copies back into their gates before the comparison, and `make
signoff-checks` on that checkout over the same build then passed every
project check with its bad input. `make release` on the same build then passed the sign-off command's release bars, SIGNOFF PASS with 31 checks passed, `lock` and `record` among them (run `release_1_2`, `runs/release_1_2.rst`), with the figures that commit 2faeed5 recorded. Release 1.2 is a layout
re-spin of release 1.1 on the same RTL (freeze 520cdcf) and a drop-in for
it: same outline, pins and function. It buffers every signal port at its
pin (`runs/port_buffers.rst`), draws a metal fill that only meets the
density rules and keeps clear of the clock and worst-path wires
(`runs/metal_fill_1_2.rst`), times the layout on RC fitted to sign-off's
extraction (`runs/extraction_calibration.rst`), and builds the clock trees
so that both medians stay within 0.041 ns of release 1.0's hand-off
(`runs/clock_tree_1_2.rst`).

**Release 1.1: commit 4c4ee3c, signed off** (runs `signoff_1_1b` and
`release_1_1`, `runs/release_1_1.rst`). It cut full-load power by 11.6%
against release 1.0. Check out that commit and run `make signoff` to
rebuild it.

**Release 1.0: commit 1f93000, signed off** (runs `signoff_final` and
`release_1_0`, `runs/release_1_0.rst`). `make release-1-0` rebuilds its
layout from that commit into `build/release_1_0`, byte for byte, and `make
release-1-0-views` adds its hand-off views.

What release 1.2 misses or leaves open, with its figure and cause:

- Standard-cell power rose over release 1.1's at every workload: full load
  98.50 / 121.81 mW against 94.69 / 116.93 mW (slow / typical), idle 8.01 /
  10.07 mW against 6.35 / 7.95 mW, and four QPSK 31.79 / 39.49 mW against
  29.51 / 36.57 mW. Most of the idle rise is the clock: the 212 copies of
  the split clock gates are sinks of the ungated tree. The full-load rise
  adds the global-route repair's 2,839 buffers and 6,014 resized cells
  (cell area +1.1%), which met its 0.25 ns setup margin on the calibrated,
  pessimistic estimate. A narrower split with a 0.1 ns margin left the
  tone arrival gate whole and put the `clk` and `hclk` medians at 2.500
  and 1.116 ns on the routed layout, 0.25 and 0.19 ns later than with the
  full split (run `targeted_split_route`), so it was not kept. Listed in
  `signoff/pending` as `power_1_1`.
- The metal fill moves the `clk` insertion at the slow corner by +0.022 ns
  (median) and +0.021 ns (latest), over the 0.02 ns target, with skew
  unchanged and setup -0.003 ns (`make fill-cost`, listed in
  `signoff/pending` as `fill_cost`). Metal2 to Metal4 need nearly all their
  free area to reach the 35% density rule, so fill stays beside the clock
  leaves.
- The `clk` skew of every sink is 0.554 ns at the slow corner against
  release 1.1's 0.270 ns, under the 0.6 ns limit. A few leaves near the
  west edge hang on a branch buffer 400 um away (`runs/clock_tree_1_2.rst`).
- End by end, the calibrated extraction reads setup up to 92 ps off
  sign-off's on release 1.2's worst 1,000 ends (mean -38.8 ps, that is
  pessimistic). The worst ends agree within 30 ps, as targeted.
- The proof of the pass queue's assertion that settles mutant 7 is
  undecided (`make prove-pass-queue`, PDR to frame 208 within 2,400 s,
  `runs/mutant7_proof.rst`), so one mutant still survives.
- The netlist-to-RTL comparison runs on the final netlist with the gate
  copies merged back; the merge itself is checked structurally (each
  copy's clock, enable and test enable come from its gate's nets through
  buffers and inverter pairs), not by the comparison.

## Release 1.1 and release 1.2

Figures of release 1.1 are from run `signoff_1_1b`, those of release 1.2
from run `signoff_1_2`, unless a row names another run. Power is
standard-cell power from the routed netlist and SPEF with the activity of
the sign-off bench, measured the same way for both (`runs/power_trace.rst`).

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Full load, slow / typical | 94.69 / 116.93 mW | 98.50 / 121.81 mW (+4.0% / +4.2%, a miss) |
| Idle, slow / typical | 6.35 / 7.95 mW (6.7% / 6.8%) | 8.01 / 10.07 mW (8.1% / 8.3%, a miss in mW) |
| Four QPSK, slow / typical | 29.51 / 36.57 mW (31.2% / 31.3%) | 31.79 / 39.49 mW (32.3% / 32.4%, a miss in mW) |
| Whole block with SRAMs, sign-off's power check | 198.25 mW | 203.43 mW |
| Cells and cell area after layout (fill and decap apart) | 163,983 cells, 2,438,151 um2 | 164,812 cells, 2,464,227 um2 |
| Port buffers | none (27 inputs without a cell) | 271 `buf_4`, 3,934 um2 |
| Clock gate copies | none | 212, 6,539 um2 |
| Spare cells | 3,612, 48,216 um2 | 3,612, 48,216 um2 |
| Decap | 30,337 cells, 331,286 um2 | 30,027 cells, 328,513 um2 |
| ECO stage | 841 cells added (8,370 um2), 152 resized | 5 cells added (62 um2), 8 resized |
| Hold buffers, whole flow | 1,963 | 1,275 |
| Setup / hold slack, sign-off | +0.110 / +0.093 ns | +0.135 / +0.090 ns |
| Setup / hold with the fill grounded, final layout | +0.043 / +0.099 ns | +0.122 / +0.075 ns (without fill +0.125 / +0.073 ns) |
| Fill area, Metal1 to TopMetal1 | 6.91 mm2 | 4.50 mm2, each layer 36% (Metal4 35.9%, TopMetal1 26%) |
| Fill's setup cost before the ECO, slow | -0.512 ns (+0.107 to -0.405) | -0.003 ns (`make fill-cost`) |
| Fill's move of clk median / skew, slow | not measured | +0.022 / -0.001 ns |
| Extraction agreement, worst end, setup / hold | +47.1 / +53.5 ps (routed stage's, run `extraction_calibration`) | +2.9 / +18.9 ps (run `rc_compare_1_2`) |
| Extraction spread, worst 1,000 setup ends | mean +70.9 ps, SD 99.6 ps | mean -38.8 ps, SD 31.4 ps |
| clk insertion median slow / fast (hand-off SPEF) | 2.270 / 0.924 ns | 2.222 / 0.964 ns |
| hclk insertion median slow / fast | 1.087 / 0.472 ns | 0.890 / 0.404 ns |
| clk / hclk skew, slow (own report) | 0.270 / 0.065 ns | 0.554 / 0.050 ns |
| Largest input pin capacitance, any model | 0.284 pF (`tone_data[51]`) | 0.0140 pF (`tone_data[33]`) |
| Farthest port cell from its pin | 798.1 um (`hrdata[20]`) | 42.9 um (`tone_data[33]`) |
| Models against the block in the wrapper | up to 142 ps off (run `handoff_wrapper`) | within 2.01 ps |
| DRC, LVS | clean | clean: 0 DRC markers (extra rules included), LVS matched |

Release 1.0 against release 1.1 is in `runs/release_1_1.rst`. The hold
buffers count every hold repair from placement to the ECO. The fill's
setup cost of release 1.1 is from run `signoff_1_1b`'s ECO stage, and the
extraction rows of release 1.1 compare its routed stage's extraction with
sign-off's on its final layout.

## Targets and results

Figures are from run `signoff_1_2` (`make signoff` on a clean clone of
commit 20b162f with an empty build folder, then `make signoff-checks` on
commit 4d084cd over the same build, `runs/release_1_2.rst`), unless a row
names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 2 tones per cycle | 2.00 | sign-off bench |
| Latency, last tone in to last LLR out | at most 84 cycles | 79 in every bench run; 74 in every lane testbench case | sign-off bench; `make test-lane` |
| Cells | 137,569 standard cells and 10 SRAMs planned for two lanes (`doc/specification.rst`, Size) | 138,918 standard cells and 10 SRAMs after synthesis, 15,493 registers; 271 port buffers, 212 clock gate copies, 3,612 spare cells and 30,027 decap cells added in layout | sign-off size; placement and route logs |
| Outline | 1.4:1, under 7 mm2, release 1.0's outline and pins | 3016.80 x 2154.60 um, 6.500 mm2, pins as in release 1.0 | sign-off goals and `frozen` |
| Setup slack, slow corner, 5% derates | at least 0 | +0.135 ns (func); capture +25.96 ns | sign-off slack |
| Hold slack, every corner | at least 0 | +0.090 ns (fast corner); +0.235 ns slow | sign-off slack |
| Setup slack with the metal fill | at least 0 | +0.122 ns with the fill grounded in sign-off's extraction (+0.125 ns without), hold +0.075 ns; the layout tool's own extraction reads +0.122 ns too | `make timing-fill` |
| Fill's timing cost | setup at most 0.1 ns, clock insertion and skew at most 0.02 ns | setup -0.003 ns; clk median +0.022 ns and latest +0.021 ns (miss), skew -0.001 ns; hclk +0.003 ns | `make fill-cost` |
| Extraction agreement, worst end | within 30 ps | setup +2.9 ps, hold +18.9 ps, scan modes -25.1 ps (run `rc_compare_1_2`) | `make rc-compare` |
| Input pin capacitance, every model; port cell from its pin | at most 0.02 pF; at most 50 um | 0.0140 pF; 42.9 um (inputs), 31.8 um (outputs) | `make check-ports` |
| Clock insertion delay, clk | at most 3.0 ns | 2.598 ns, final layout, slow corner | clock tree report |
| Clock skew, clk | at most 0.6 ns | 0.554 ns (own report, every sink); port registers within 0.203 ns of their mean (sign-off) | clock tree report; sign-off clocks |
| Clock insertion medians against release 1.0 | within 0.1 ns | clk -0.016 / +0.040 ns, hclk +0.029 / +0.025 ns (slow / fast) | `make check-insertion` |
| Clock pin slew, typical corner | at most 0.150 ns | 0.087 ns (own report); 80.8 ps (sign-off) | clock tree report; sign-off clocks |
| Slew, capacitance, fanout | the libraries' limits | every item within its limit (28 of 28) | sign-off electrical |
| DRC, LVS, antennas, routing | clean | 0 DRC markers (862 rules, extra rules included), LVS matched, 0 antenna, 0 router violations | sign-off drc, lvs, antenna, routing |
| Static IR drop | 3% per rail | 0.103% (1.24 mV) on VDD, at the tone input buffers | sign-off ir |
| Equivalence, final netlist against RTL | proved | proved (exit 0) with the gate copies merged back; sign-off's comparison rests 1,443 of 49,701 compare points on 20,000 random cycles | make equiv; sign-off equiv, rtl |
| Coverage | 90% of lines and branches | 99.47% lines, 98.29% branches | sign-off coverage |
| Mutants | 85% of all, 70% of control | 96.7%, 100.0%; survivor 7 (the training kind bit where `raw` is set) undecided | sign-off mutants |
| Clock-gated flops | at least 92% | 93.82% (14,778 of 15,751 behind 547 gates, the 258 spare flops counted as ungated) | gating share check |
| Full-load power | no rise over release 1.1 (94.69 mW slow, 116.93 mW typical) | 98.50 mW, 121.81 mW (miss) | power check |
| Idle power, four-QPSK power | 15%, 40% of full load, no rise in mW over release 1.1 | slow corner 8.01 mW (8.1%) and 31.79 mW (32.3%); typical corner 10.07 mW (8.3%) and 39.49 mW (32.4%) (both rise over release 1.1: miss) | power check |
| Control outputs known after reset | no X | all known in 3,231 `clk` and 1,442 `hclk` cycles | four-state check |
| Scan | eight chains balanced within 1% | 8 chains of 1,935 to 1,936 flops, starting behind the `scan_in` buffers and ending on the `scan_out` buffers, shift clean | scan shift check |
| TopMetal2 | no shape (kept for the chip) | no TopMetal2 shape | TopMetal2 check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | sign-off run |

What the run left out or did not prove, as it printed: LVS and DRC take
the kit's SRAMs as black boxes; sign-off's netlist-to-RTL comparison rests
on random cycles for 1,443 of its 49,701 compare points and compares only
with `scan_en` at 0; power activity comes from simulations without cell
delays, so glitch power is left out; the static IR drop assumes ideal
supplies at the TopMetal1 pins; and no extraction of sign-off sees the
metal fill, which `make timing-fill` extracts apart from sign-off and which
the ECO stage repairs on. Sign-off's DRC does not run the kit's density
rules, which the project's density check runs. The `lock` check compared
the locked testbench in run `signoff_1_2` itself. Mutant 7 (the training
kind bit where `raw` is set) survives; it is asserted in the RTL and its
proof is undecided (`runs/mutant7_proof.rst`).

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
constraints' exceptions given with `-through` or `-to`. The read-back
compares every model with the block's own timing at the same corner at
zero slews, the same way as the re-timing, so it checks the writing and
reading of the tables. `make handoff-wrapper` times the block (routed
netlist with its SPEF) and each model side by side in one wrapper, with a
`sg13g2_buf_2` on each input and a `sg13g2_buf_8` on each clock driven at
a 0.25 ns slew and the specification's loads on the outputs, and fails
over 5 ps on any port's arrival, setup or hold. In run `signoff_1_2` every
model agreed within 2.01 ps on every port; release 1.1's models missed by
up to 142 ps on its long input nets (`runs/handoff_wrapper.rst`). `make
release-compare RELEASE_BASE=FOLDER` writes a table of every model figure
of two releases and its difference, with each port's margin against its
budget (release 1.2 against release 1.1: `runs/release_1_2.rst`).
`doc/integration.rst` tells the chip team how to place, connect, time and
power the block.

The three power figures are standard-cell power from the routed netlist
and SPEF, with the activity of a gate-level simulation of the sign-off
bench on that netlist, over the window from 16.0 to 23.0 us of each run.
Make builds the activity files as `build/checks/power/final/RUN.vcd`
(`make -f Makefile -f checks/checks.mk power-activity`). The figures are
from the power check of run `signoff_1_2`. Sign-off's own power check puts
the whole block, SRAMs included, at 203.43 mW over its 40 us workload
(198.25 mW in release 1.1, 214.10 mW in release 1.0).

| Figure | Workload (bench run) | Slow corner | Typical corner |
|---|---|---|---|
| Full load | `workload`: 16 channels of 16-QAM, all colliding | 98.50 mW | 121.81 mW |
| Idle | `idle`: every channel listening | 8.01 mW, 8.1% (limit 15%) | 10.07 mW, 8.3% |
| Four QPSK | `qpsk4`: four channels of QPSK, no collision, the rest listening | 31.79 mW, 32.3% (limit 40%) | 39.49 mW, 32.4% |

Each figure is above release 1.1's, which the target of release 1.2 does
not allow (see the open items above).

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
the detailed route and the final views, and runs the flow's checks, the
netlist-to-RTL comparison with the clock gate copies merged back (`make
equiv`, and `make equiv-merge-bad`), the clock tree report on the final
layout at every corner, the timing with metal fill (`make timing-fill`)
and the fill's cost on the routed layout (`make fill-cost`), the hand-off
views with the wrapper timing (`make handoff-wrapper`), the project's own
checks with their bad inputs, port cells and pin capacitance among them
(`runs/checks.rst`, `make check-ports`), the reset runs and the whole
sign-off run. It builds release 1.0 from commit 1f93000 beside the current
layout (`make release-1-0`), and holds the final layout to its pins,
outline, SRAMs, grid and clock insertion (`make frozen`, `make
dropin-checks`). A project check that fails passes there only while
`signoff/pending` lists its key, with its reason. Run it from a checkout
with the locked testbench beside it, so that the `lock` check compares it.
After a change that moves the main figures, run it with
`SIGNOFF_ARGS=--record` and commit `runs/signoff.csv`. `make release` runs
the sign-off command's release bars on the layout that `make signoff` left.
`make rc-compare RC_SOURCE=FOLDER` compares the flow's extraction with
sign-off's on a layout (`runs/extraction_calibration.rst`), and `make
prove-pass-queue` runs the formal proof of the pass queue's training kind
(`runs/mutant7_proof.rst`); neither is part of `make signoff`.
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
