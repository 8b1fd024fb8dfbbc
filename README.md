# jabbah-irc

jabbah-irc is a two-antenna interference-rejection combining (IRC) receiver
for concurrent 802.15.4g MR-OFDM Option 1 channels. It takes two
frequency-domain tones a cycle from the FFT engine, estimates each channel
and the noise-plus-interference covariance, detects collisions from the pilot
residuals, combines the two antennas with MMSE-IRC weights and sends 6-bit
max-log LLRs (BPSK, QPSK, 16-QAM) to the FEC decoder. It is one flat hard
macro in IHP SG13G2 at 112 MHz with ten SRAMs, built from one RTL in two
configurations that a channel-count parameter sets.

![routed layout](doc/layout.png)

The picture is the routed layout of `jabbah_irc`, release 1.2 (run
`signoff_1_2b`), drawn by `make finish` from `flow/picture.tcl`.

| Configuration | Channels | SRAMs | Outline | Status |
|---|---|---|---|---|
| `jabbah_irc` | 16 | 1024 words | 3016.80 x 2154.60 um, 6.500 mm2 | release 1.2, commit c39bec3, signed off |
| `jabbah_irc_c8` | 8 | 512 words | 2701.44 x 1931.58 um, 5.218 mm2 | RTL freeze d2d1ff6; SIGNOFF PASS on its final layout (run `signoff_c8`), two project checks open, not released |

The specification's section "Eight-channel configuration" gives what the
channel count changes. `design.json` describes `jabbah_irc` and
`designs/jabbah_irc_c8.json` the derivative, and each has its sign-off
configuration in `signoff/`.

## jabbah_irc

**Release 1.2: commit c39bec3, signed off.** `make signoff
SIGNOFF_ARGS=--record` on a clean clone of commit c39bec3 with an empty
build folder, and the locked testbench beside it, gave SIGNOFF PASS with
30 checks passed, `lock` and `frozen` among them, and every project
check passed with its bad input or stood open as listed in
`signoff/pending` (run `signoff_1_2b`). `make release` on the same build
then passed the sign-off command's release bars, SIGNOFF PASS with 31 checks passed, `lock` and `record` among them (run
`release_1_2b`, `runs/release_1_2b.rst`). Release 1.2 is a layout re-spin of
release 1.1 on the same RTL (freeze 520cdcf) and a drop-in for it: same
outline, pins and function. It buffers every signal port at its pin
(`runs/port_buffers.rst`), draws a metal fill that only meets the density
rules and keeps clear of the clock and worst-path wires
(`runs/metal_fill_1_2.rst`), times the layout on RC fitted to sign-off's
extraction (`runs/extraction_calibration.rst`), splits only the clock gates
whose own tree is long, sizes each clock leaf buffer to its load and gives
the `hclk` snapshot gate a root of its own (`runs/clock_power_1_2.rst`).

Release 1.2's first build, commit 4d084cd (runs `signoff_1_2` and
`release_1_2`, `runs/release_1_2.rst`), was signed off too, but its
standard-cell power rose over release 1.1's at every workload. The second
build replaces it; check out 4d084cd and run `make signoff` to rebuild the
first.

**Release 1.1: commit 4c4ee3c, signed off** (runs `signoff_1_1b` and
`release_1_1`, `runs/release_1_1.rst`). It cut full-load power by 11.6%
against release 1.0. Check out that commit and run `make signoff` to
rebuild it.

**Release 1.0: commit 1f93000, signed off** (runs `signoff_final` and
`release_1_0`, `runs/release_1_0.rst`). `make release-1-0` rebuilds its
layout from that commit into `build/release_1_0`, byte for byte, and `make
release-1-0-views` adds its hand-off views.

This checkout keeps `jabbah_irc` at release 1.2. Its RTL now carries the
channel count as a parameter, and at sixteen channels it is proved equal
to freeze 520cdcf (`make equiv-freeze`, EQUIVALENT, run `c8_rtl`), with
the locked testbench, the reset runs and the unit runs passing on it. The
hierarchy and every instance path are those of the release. `make signoff`
does not re-spin the layout: it rebuilds release 1.2's layout from commit
c39bec3 into `build/release_1_2` (`make release-1-2`), signs it off with
this checkout's RTL and locked files, and runs the release's own checks in
its tree (`make release-1-2-checks`). On this checkout the sign-off
command's logic checks of this RTL against release 1.2's netlist (`equiv`,
`rtl`, `structure`, `crossings`, `size`) passed (run `jabbah_irc_logic`);
the whole `make signoff` has not been run on it.

What release 1.2 misses or leaves open, with its figure and cause:

- Idle power rose over release 1.1's: 6.91 / 8.67 mW against 6.35 /
  7.95 mW (slow / typical, `make check-power-1-1`; listed in
  `signoff/pending` as `power_1_1`). Full load (91.93 / 113.54 mW against
  94.69 / 116.93) and four QPSK (29.20 / 36.21 mW against 29.51 / 36.57)
  are under release 1.1's. The rise is the ungated clock tree, which draws
  4.42 mW at the slow corner against release 1.1's 3.90 mW (+0.52 mW;
  `make power-breakdown` on run `signoff_1_2b`): its branches pad the
  ungated sinks to the depth of the gated trees, which the port buffers'
  placement made deeper. Fewer gate copies or slower branches
  would cut it, but each moved the `clk` median further from release 1.0's,
  which is already 0.094 ns later at the slow corner against the 0.1 ns
  bound. Three attempts are in `runs/clock_power_1_2.rst`.
- The `clk` medians are 0.094 and 0.082 ns later than release 1.0's (slow,
  fast), within the 0.1 ns bound but with little to spare; release 1.2's
  first build was within 0.041 ns. `doc/integration.rst` (Clocks) gives
  the figures. The `hclk` registers outside the snapshot gate come up to
  0.16 ns after those behind it (skew 0.162 ns, first build 0.050 ns), and
  the models of the `hclk` ports agree with the block within 4.22 ps in the
  wrapper, against a 5 ps
  bound.
- End by end, the calibrated extraction reads setup up to 89 ps off
  sign-off's on the second build's worst 1,000 ends (mean -39.0 ps, that
  is pessimistic; run `rc_compare_1_2b`). The worst ends agree within
  30 ps, as targeted, but the scan modes' worst setup end is 29.7 ps off.
- The proof of the pass queue's assertion that settles mutant 7 is
  undecided (`make prove-pass-queue-cycle`, PDR on the model with the clock
  gates as enables to frame 153, that is 153 cycles, within 9,000 s,
  `runs/mutant7_proof.rst`), so one mutant still survives.
- The netlist-to-RTL comparison runs on the final netlist with the gate
  copies merged back; the merge itself is checked structurally (each
  copy's clock, enable and test enable come from its gate's nets through
  buffers and inverter pairs), not by the comparison.

## jabbah_irc_c8

`jabbah_irc_c8` is the same RTL with eight channels (`CHANNELS = 8`,
selected by the define `IRC_C8`) and 512-word SRAMs, in an outline of its
own. Its ports are those of `jabbah_irc`. A pair of channel 8 to 15 breaks
the input contract and is counted in `ERRORS`, and two symbols of one
channel start at least 416 cycles apart (interface, Configurations). Its
RTL is frozen at commit d2d1ff6.

![jabbah_irc_c8 routed layout](doc/layout_c8.png)

**Signed off by the sign-off command, not yet released.** The final layout
that `make DESIGN=jabbah_irc_c8 finish` built from the committed files in
this checkout's build folder gave SIGNOFF PASS with 30 checks passed,
`lock`, `record` and `goals` among them (run `signoff_c8`,
`runs/c8_signoff.rst`). On the same layout every project check of `make
DESIGN=jabbah_irc_c8 signoff-checks` passed with its bad input, except the
metal density and the fill's clock cost, which are listed in
`signoff/pending` (run `c8_checks`, `runs/c8_checks.rst`). `make signoff`
has not yet been run whole on a clean checkout with an empty build folder,
and `make release` has not been run.

The flow targets build it with `DESIGN=jabbah_irc_c8` (see Using it), and
the specification's section "Eight-channel configuration" gives what the
channel count changes. Its checks, hand-off views
(`make DESIGN=jabbah_irc_c8 handoff`), wrapper timing and extraction
comparison take the same variable, read its layout in
`build/jabbah_irc_c8/flow` and write to `build/jabbah_irc_c8`. `make
DESIGN=jabbah_irc_c8 signoff-checks` runs the layout checks that are not
drop-in checks, each with its bad input, the project's own checks without
`power_1_1`, and the eight-channel reset runs (`make test-reset-c8`, `make
test-reset-c8-bad`). A miss of jabbah_irc_c8 stands open only while
`signoff/pending` lists it as `jabbah_irc_c8/KEY`.

Figures are from run `signoff_c8` (`signoff run signoff/jabbah_irc_c8.toml`
on the final layout of `make DESIGN=jabbah_irc_c8 finish`,
`runs/c8_signoff.rst`) and, for the project's own checks, from run
`c8_checks` on the same layout (`runs/c8_checks.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 2 tones per cycle | 2.00, symbols of a channel 416 cycles apart | sign-off bench (`workload`) |
| Latency, last tone in to last LLR out | at most 84 cycles | 79 in every bench run | sign-off bench |
| Cells | 133,931 standard cells and 10 SRAMs, the first synthesis (specification, Eight-channel configuration) | 133,931 standard cells and 10 SRAMs after synthesis, 14,149 registers; 158,225 cells placed | `make DESIGN=jabbah_irc_c8 synth`; sign-off size |
| Outline | 1.4:1 at 62% from the first synthesis, under 7 mm2 | 2701.44 x 1931.58 um, 5.218 mm2; 61.9% by the formula | `make DESIGN=jabbah_irc_c8 check-floorplan`; sign-off goals |
| Setup slack, slow corner, 5% derates | at least 0 | +0.764 ns (func); capture and shift +23.41 ns | sign-off slack |
| Hold slack, every corner | at least 0 | +0.071 ns (fast corner); +0.138 ns slow | sign-off slack |
| Clock insertion delay and skew, clk | at most 3.0 ns, at most 0.6 ns | 2.521 ns and 0.421 ns (own report, every sink, final layout, slow); port registers within 0.272 ns (sign-off) | clock tree report; sign-off clocks |
| Clock pin slew, typical corner | at most 0.150 ns | 82.7 ps (sign-off) | sign-off clocks |
| Slew, capacitance, fanout | the libraries' limits | 28 of 28 within their limits | sign-off electrical |
| DRC, LVS, antennas, routing | clean | 0 DRC markers (extra rules included), LVS matched, 0 antenna, 0 router violations | sign-off drc, lvs, antenna, routing |
| Static IR drop | 3% per rail | 0.081% (0.97 mV) | sign-off ir |
| Equivalence, final netlist against RTL | proved | proved (exit 0) with the gate copies merged back | `make DESIGN=jabbah_irc_c8 equiv`; sign-off equiv, rtl |
| Coverage | 90% of lines and branches | 99.47% lines, 98.57% branches | sign-off coverage |
| Mutants | 85% of all, 70% of control | 96.7%, 100.0% (90.0% of control by the design's own bench alone); survivor 17 (the 512-word wrapper's read flag also set on writes) shown harmless by `make prove-sram-capture` | sign-off mutants |
| Idle power | at most 15% of full load (eight channels of 16-QAM, all colliding) | 5.80 mW, 6.6% of 88.16 mW (slow); 7.25 mW, 6.7% of 109.06 mW (typical) | power check |
| Two-QPSK power (`qpsk2`) | at most 40% of full load | 26.61 mW, 30.2% (slow); 32.98 mW, 30.2% (typical) | power check |
| Four-QPSK power (`qpsk4`) | reported beside two QPSK | 46.50 mW, 52.7% (slow); 57.58 mW, 52.8% (typical) | power check |
| Clock-gated flops | at least 92% | 94.19% (13,547 of 14,382 behind 304 gates) | gating share check |
| Scan | eight chains balanced within 1% | 8 chains of 1,767 to 1,768 flops, shift clean | scan shift check |
| Input pin capacitance, every model; port cell from its pin | at most 0.02 pF; at most 50 um | 0.0110 pF; 27.2 um (inputs), 31.8 um (outputs) | `make check-ports` |
| Setup slack with the metal fill | at least 0 | +0.745 ns with the fill grounded in sign-off's extraction, hold +0.094 ns | `make timing-fill` |
| Fill's timing cost | setup at most 0.1 ns, clock insertion and skew at most 0.02 ns | setup -0.005 ns; clk latest +0.021 ns (miss, listed in `signoff/pending`), median +0.017 ns, skew +0.008 ns | `make fill-cost` |
| Metal density | the kit's density rules, TopMetal2's left to the chip | Metal2 to Metal4 at 34.70 to 34.77% against the global minimum of 35% (miss, listed in `signoff/pending`); every other rule passes | density check |
| Extraction agreement, worst 1,000 setup and hold ends | within 30 ps | setup +1.1 ps, hold -4.1 ps, scan modes -19.3 ps | `make rc-compare` |
| Models against the block in the wrapper | within 5 ps | within 3.54 ps (`hrdata[1]`) | `make handoff-wrapper` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | sign-off run |

The power window of jabbah_irc_c8 is two of its 416-cycle rounds, 16.0 to
23.428 us of each run. `runs/checks.rst` (Eight-channel configuration)
describes the checks. `make DESIGN=jabbah_irc_c8 rc-source` fills
`build/jabbah_irc_c8/rc_source` with the layout that sign-off reads and
sign-off's extraction of it, which `make DESIGN=jabbah_irc_c8 rc-compare`
then compares.

What `jabbah_irc_c8` misses or leaves open:

- The metal fill leaves Metal2, Metal3 and Metal4 at 34.70%, 34.69% and
  34.77% of the die against the kit's global minimum of 35%, listed in
  `signoff/pending`. The fill draws every band down to 0.5 um from the
  signal wires and still falls 1.3 points short of its 36% target. A trial
  fill of the same routed layout with one more band at 0.42 um, the kit's
  filler space, passed every density rule but TopMetal2's (run
  `c8_fill_trial`). It is not in the flow yet, because it changes the ECO
  stage's input and needs the layout signed off again.
- The fill moves the latest `clk` sink by +0.021 ns at the slow corner
  against the 0.02 ns bound (median +0.017 ns), listed in
  `signoff/pending`.
- After a decoder stall that leaves data passes waiting, training passes
  queue behind each other, and a channel's first data symbol, exactly 416
  cycles after its LTF2, can be dropped (design review D1; the
  `backpressure` run checks the drop). No buffered word is overwritten.
- Mutant 17 (the 512-word wrapper's read flag also set on writes) survives
  in the sign-off command's count. `make prove-sram-capture` shows that it
  only reloads the value the flop holds (`runs/c8_bench.rst`).
- In the idle run, 3.66 of 5.80 mW (slow) is the clock tree above the gates,
  built as `jabbah_irc`'s is (`runs/c8_signoff.rst`, Clock power by class).
- The bench runs take about 64 s together on a loaded machine, above the
  sign-off command's guidance of 40 s.
- `make signoff` has not been run whole on a clean checkout, and `make
  release` has not been run on this layout.

## Release 1.1 and release 1.2

Figures of release 1.1 are from run `signoff_1_1b`, those of release 1.2's
first build from run `signoff_1_2`, and those of release 1.2 from run
`signoff_1_2b`, unless a row names another run. Power is standard-cell
power from the routed netlist and SPEF with the activity of the sign-off
bench, measured the same way for each (`runs/power_trace.rst`).

| Figure | Release 1.1 | Release 1.2, first build | Release 1.2 |
|---|---|---|---|
| Full load, slow / typical | 94.69 / 116.93 mW | 98.50 / 121.81 mW | 91.93 / 113.54 mW (-2.9% / -2.9%) |
| Idle, slow / typical | 6.35 / 7.95 mW (6.7% / 6.8%) | 8.01 / 10.07 mW | 6.91 / 8.67 mW (7.5% / 7.6%; a miss in mW) |
| Four QPSK, slow / typical | 29.51 / 36.57 mW (31.2% / 31.3%) | 31.79 / 39.49 mW | 29.20 / 36.21 mW (31.8% / 31.9%) |
| Clock power at full load, slow | 23.87 mW | 27.64 mW | 21.42 mW |
| Whole block with SRAMs, sign-off's power check | 198.25 mW | 203.43 mW | 195.56 mW |
| Cells and cell area after layout (fill and decap apart) | 163,983 cells, 2,438,151 um2 | 164,812 cells, 2,464,227 um2 | 163,311 cells, 2,434,341 um2 |
| Port buffers | none (27 inputs without a cell) | 271 `buf_4`, 3,934 um2 | 271 `buf_4`, 3,934 um2 |
| Clock gate copies | none | 212, 6,539 um2 | 76, 2,344 um2 |
| Spare cells | 3,612, 48,216 um2 | 3,612, 48,216 um2 | 3,612, 48,216 um2 |
| Decap | 30,337 cells, 331,286 um2 | 30,027 cells, 328,513 um2 | 29,960 cells, 330,983 um2 |
| ECO stage | 841 cells added (8,370 um2), 152 resized | 5 cells added (62 um2), 8 resized | 5 cells added, 3 resized |
| Hold buffers, whole flow | 1,963 | 1,275 | 1,132 |
| Setup / hold slack, sign-off | +0.110 / +0.093 ns | +0.135 / +0.090 ns | +0.192 / +0.090 ns |
| Setup / hold with the fill grounded, final layout | +0.043 / +0.099 ns | +0.122 / +0.075 ns | +0.177 / +0.093 ns (without fill +0.183 / +0.090 ns) |
| Fill area, Metal1 to TopMetal1 | 6.91 mm2 | 4.50 mm2 | 4.52 mm2 |
| Fill's setup cost before the ECO, slow | -0.512 ns (+0.107 to -0.405) | -0.003 ns | -0.006 ns |
| Fill's move of clk median / skew, slow | not measured | +0.022 / -0.001 ns | +0.015 / -0.002 ns |
| Extraction agreement, worst end, setup / hold | +47.1 / +53.5 ps (routed stage's, run `extraction_calibration`) | +2.9 / +18.9 ps (run `rc_compare_1_2`) | -0.5 / +1.6 ps (run `rc_compare_1_2b`) |
| clk insertion median slow / fast (hand-off SPEF) | 2.270 / 0.924 ns | 2.222 / 0.964 ns | 2.332 / 1.006 ns |
| hclk insertion median slow / fast | 1.087 / 0.472 ns | 0.890 / 0.404 ns | 0.927 / 0.414 ns |
| clk / hclk skew, slow (own report) | 0.270 / 0.065 ns | 0.554 / 0.050 ns | 0.231 / 0.162 ns |
| Largest input pin capacitance, any model | 0.284 pF (`tone_data[51]`) | 0.0140 pF (`tone_data[33]`) | 0.0153 pF (`tone_data[33]`) |
| Farthest port cell from its pin | 798.1 um (`hrdata[20]`) | 42.9 um (`tone_data[33]`) | 42.9 um (`tone_data[33]`) |
| Models against the block in the wrapper | up to 142 ps off (run `handoff_wrapper`) | within 2.01 ps | within 4.22 ps (`hrdata[1]`, behind the `hclk` pin's two root buffers) |
| DRC, LVS | clean | clean: 0 DRC markers (extra rules included), LVS matched | clean: 0 DRC markers (extra rules included), LVS matched |

Release 1.0 against release 1.1 is in `runs/release_1_1.rst`. The hold
buffers count every hold repair from placement to the ECO. The fill's
setup cost of release 1.1 is from run `signoff_1_1b`'s ECO stage, and the
extraction rows of release 1.1 compare its routed stage's extraction with
sign-off's on its final layout. The `hclk` skew of release 1.2 is the
other `hclk` registers coming after those behind the snapshot gate, which
now has a root of its own.

## Targets and results of jabbah_irc

Figures are from run `signoff_1_2b` (`make signoff` on a clean clone of
commit c39bec3 with an empty build folder, `runs/release_1_2b.rst`), unless
a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 2 tones per cycle | 2.00 | sign-off bench |
| Latency, last tone in to last LLR out | at most 84 cycles | 79 in every bench run; 74 in every lane testbench case | sign-off bench; `make test-lane` |
| Cells | 137,569 standard cells and 10 SRAMs planned for two lanes (`doc/specification.rst`, Size) | 138,918 standard cells and 10 SRAMs after synthesis, 15,493 registers; 271 port buffers, 76 clock gate copies, 3,612 spare cells and 29,960 decap cells added in layout | sign-off size; placement and route logs |
| Outline | 1.4:1, under 7 mm2, release 1.0's outline and pins | 3016.80 x 2154.60 um, 6.500 mm2, pins as in release 1.0 | sign-off goals and `frozen` |
| Setup slack, slow corner, 5% derates | at least 0 | +0.192 ns (func); capture +23.98 ns | sign-off slack |
| Hold slack, every corner | at least 0 | +0.090 ns (fast corner); +0.250 ns slow | sign-off slack |
| Setup slack with the metal fill | at least 0 | +0.177 ns with the fill grounded in sign-off's extraction (+0.183 ns without), hold +0.093 ns; the layout tool's own extraction reads +0.177 ns too | `make timing-fill` |
| Fill's timing cost | setup at most 0.1 ns, clock insertion and skew at most 0.02 ns | setup -0.006 ns; clk median +0.015 ns and latest +0.016 ns, skew -0.002 ns; hclk +0.001 ns (median), +0.006 ns (latest) | `make fill-cost` |
| Extraction agreement, worst end | within 30 ps | setup -0.5 ps, hold +1.6 ps, scan modes -29.7 ps (run `rc_compare_1_2b`) | `make rc-compare` |
| Input pin capacitance, every model; port cell from its pin | at most 0.02 pF; at most 50 um | 0.0153 pF; 42.9 um (inputs), 31.8 um (outputs) | `make check-ports` |
| Clock insertion delay, clk | at most 3.0 ns | 2.390 ns, final layout, slow corner | clock tree report |
| Clock skew, clk | at most 0.6 ns | 0.231 ns (own report, every sink); port registers within 0.081 ns (`clk`) and 0.122 ns (`hclk`) of their mean (sign-off) | clock tree report; sign-off clocks |
| Clock insertion medians against release 1.0 | within 0.1 ns | clk +0.094 / +0.082 ns, hclk +0.067 / +0.034 ns (slow / fast) | `make check-insertion` |
| Clock pin slew, typical corner | at most 0.150 ns | 0.091 ns (own report); 87.9 ps (sign-off) | clock tree report; sign-off clocks |
| Slew, capacitance, fanout | the libraries' limits | every item within its limit (28 of 28) | sign-off electrical |
| DRC, LVS, antennas, routing | clean | 0 DRC markers (862 rules, extra rules included), LVS matched, 0 antenna, 0 router violations | sign-off drc, lvs, antenna, routing |
| Static IR drop | 3% per rail | 0.191% (2.29 mV) on VDD, at the tone input buffers | sign-off ir |
| Equivalence, final netlist against RTL | proved | proved (exit 0) with the 76 gate copies merged back; sign-off's comparison rests 1,440 of 49,701 compare points on 20,000 random cycles | make equiv; sign-off equiv, rtl |
| Coverage | 90% of lines and branches | 99.47% lines, 98.29% branches | sign-off coverage |
| Mutants | 85% of all, 70% of control | 96.7%, 100.0%; survivor 7 (the training kind bit where `raw` is set) undecided | sign-off mutants |
| Clock-gated flops | at least 92% | 93.82% (14,778 of 15,751 behind 411 gates, the 258 spare flops counted as ungated) | gating share check |
| Full-load power | no rise over release 1.1 (94.69 mW slow, 116.93 mW typical) | 91.93 mW, 113.54 mW | power check; `make check-power-1-1` |
| Idle power, four-QPSK power | 15%, 40% of full load, no rise in mW over release 1.1 | slow corner 6.91 mW (7.5%) and 29.20 mW (31.8%); typical corner 8.67 mW (7.6%) and 36.21 mW (31.9%); idle rises over release 1.1 (miss), four QPSK does not | power check; `make check-power-1-1` |
| Control outputs known after reset | no X | all known in 3,231 `clk` and 1,442 `hclk` cycles | four-state check |
| Scan | eight chains balanced within 1% | 8 chains of 1,935 to 1,936 flops, starting behind the `scan_in` buffers and ending on the `scan_out` buffers, shift clean | scan shift check |
| TopMetal2 | no shape (kept for the chip) | no TopMetal2 shape | TopMetal2 check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | sign-off run |

What the run left out or did not prove, as it printed: LVS and DRC take
the kit's SRAMs as black boxes; sign-off's netlist-to-RTL comparison rests
on random cycles for 1,440 of its 49,701 compare points and compares only
with `scan_en` at 0; power activity comes from simulations without cell
delays, so glitch power is left out; the static IR drop assumes ideal
supplies at the TopMetal1 pins; and no extraction of sign-off sees the
metal fill, which `make timing-fill` extracts apart from sign-off and which
the ECO stage repairs on. Sign-off's DRC does not run the kit's density
rules, which the project's density check runs. The `lock` check compared
the locked testbench in run `signoff_1_2b` itself. Mutant 7 (the training
kind bit where `raw` is set) survives; it is asserted in the RTL and its
proof is undecided (`runs/mutant7_proof.rst`).

## Hand-off views of jabbah_irc

Release 1.2's views are built in its own tree by `make release-1-2-views`,
into `build/release_1_2/build/handoff`. There, as in this checkout, `make
handoff` builds the views into `build/handoff` and reads each of them back
once: the GDS with its metal fill, the LEF abstract (pins on Metal2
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
over 5 ps on any port's arrival, setup or hold. In run `signoff_1_2b` every
model agreed within 4.22 ps on every port, the most on the `hclk` ports,
whose pin drives two root buffers (2.01 ps in the first build, with one);
release 1.1's models missed by up to 142 ps on its long input nets
(`runs/handoff_wrapper.rst`). `make release-compare RELEASE_BASE=FOLDER`
writes a table of every model figure of two releases and its difference,
with each port's margin against its budget (release 1.2 against release
1.1: `runs/release_1_2b.rst`).
`doc/integration.rst` tells the chip team how to place, connect, time and
power the block.

The three power figures are standard-cell power from the routed netlist
and SPEF, with the activity of a gate-level simulation of the sign-off
bench on that netlist, over the window from 16.0 to 23.0 us of each run.
Make builds the activity files as `build/checks/power/final/RUN.vcd`
(`make -f Makefile -f checks/checks.mk power-activity`). The figures are
from the power check of run `signoff_1_2b`. Sign-off's own power check puts
the whole block, SRAMs included, at 195.56 mW over its 40 us workload
(203.43 mW in release 1.2's first build, 198.25 mW in release 1.1,
214.10 mW in release 1.0).

| Figure | Workload (bench run) | Slow corner | Typical corner |
|---|---|---|---|
| Full load | `workload`: 16 channels of 16-QAM, all colliding | 91.93 mW | 113.54 mW |
| Idle | `idle`: every channel listening | 6.91 mW, 7.5% (limit 15%) | 8.67 mW, 7.6% |
| Four QPSK | `qpsk4`: four channels of QPSK, no collision, the rest listening | 29.20 mW, 31.8% (limit 40%) | 36.21 mW, 31.9% |

`make -f Makefile -f checks/checks.mk check-power-1-1` holds each figure
to release 1.1's (`checks/power_1_1.tsv`): full load and four QPSK are
under them, idle is over (see the open items above).

`make -f Makefile -f checks/checks.mk power-breakdown` splits these figures
by unit and by class (clock tree, registers, logic, leakage);
`runs/power_trace.rst` traces release 1.0 with it, run record "Clock
tree trim" the clock tree above the gates of release 1.1, and run record
"Clock power recovery" releases 1.1 and 1.2.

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

It runs, for each configuration side by side, the sign-off command's
`lock`, `design`, `bench`, `coverage` and `mutants` checks, the reset runs
of its reset testbench, the layout flow at full size through detailed
routing with its checks (constraints that match nothing, unconstrained
endpoints, macros, supplies, unrouted nets, router violations, slack), the
early sign-off of the constraints on the placed design, the floorplan
check and the equivalence of the layout's netlist with the RTL. A local run
of `.ci/run` with an empty `HOME` on a clean clone of commit 3524b94 passed
in 18 minutes.

Add `DESIGN=jabbah_irc_c8` to any flow or check target to build or check
the eight-channel configuration from `designs/jabbah_irc_c8.json` into
`build/jabbah_irc_c8` (`doc/floorplan.rst`, Eight-channel configuration).
Plain targets build `jabbah_irc` into `build/flow`. `make finish` builds a
configuration's final layout.

`make signoff` builds and signs off both configurations from a clean
checkout. For `jabbah_irc` it rebuilds release 1.2's layout from commit
c39bec3 into `build/release_1_2` (`make release-1-2`) and release 1.0's
into `build/release_1_0` (`make release-1-0`), runs the whole sign-off run
of `signoff/jabbah_irc.toml`, which judges that layout with this
checkout's RTL and locked files, runs the release's own checks in its tree
(`make release-1-2-checks`: flow, floorplan, equivalence, clock tree,
hand-off views and wrapper timing, own checks, drop-in checks, reset and
unit runs, timing with fill and the fill's cost, each with its bad input),
and proves this RTL equal to freeze 520cdcf (`make equiv-freeze`, with
`make equiv-freeze-bad`). For `jabbah_irc_c8` it builds the filled GDS and
the views with the setup ECO on the metal fill, runs the whole sign-off run
of `signoff/jabbah_irc_c8.toml` and its checks (`make DESIGN=jabbah_irc_c8
signoff-checks`), and the eight-channel testbench's bad inputs (`make
test-bench-c8-bad`). A project check that fails passes there only while
`signoff/pending` lists its key, with its reason (`jabbah_irc_c8/KEY` for
the derivative). Run it from a checkout with the locked files beside it,
so that the `lock` check compares them. After a change that moves the main
figures, run it with `SIGNOFF_ARGS=--record` and commit `runs/signoff.csv`.
`make release` runs the sign-off command's release bars of both
configurations on the layouts that `make signoff` left.

The tree of an older release, such as `build/release_1_2/source`, holds
that release's own files and none of the locked files added since, such as
`signoff/jabbah_irc_c8.limits.toml`. Its own `make signoff` therefore
fails the `lock` check unless you copy today's locked files into it first,
and its `lock` check compares them only where the locked files lie beside
that tree. `make signoff` in this checkout avoids both, because it runs the
sign-off command from here on the release's layout.

`make rc-compare RC_SOURCE=FOLDER` compares the flow's extraction with
sign-off's on a layout (`runs/extraction_calibration.rst`), and `make
prove-pass-queue` and `make prove-pass-queue-cycle` run the formal proof of
the pass queue's training kind (`runs/mutant7_proof.rst`); neither is part
of `make signoff`.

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
