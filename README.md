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

The picture is the routed layout of `jabbah_irc` (run `mends_relayout`),
drawn by `make finish` from `flow/picture.tcl`.

| Configuration | Channels | SRAMs | Outline | Status |
|---|---|---|---|---|
| `jabbah_irc` | 16 | 1024 words | 3016.80 x 2154.60 um, 6.500 mm2 | RTL with the fault mends, laid out here; SIGNOFF PASS (run `signoff_relayout`) but not signed off, because idle power over release 1.1's stands in `signoff/pending` (`power_1_1`); not released; last release 1.2 (commit c39bec3) |
| `jabbah_irc_c8` | 8 | 512 words | 2701.44 x 1931.58 um, 5.218 mm2 | RTL with the fault mends, laid out here; signed off (SIGNOFF PASS, run `signoff_relayout_c8`, nothing in `signoff/pending`), not released |

The specification's section "Eight-channel configuration" gives what the
channel count changes. `design.json` describes `jabbah_irc` and
`designs/jabbah_irc_c8.json` the derivative, and each has its sign-off
configuration in `signoff/`.

Both configurations carry the mends of six design faults found after their
RTL freezes (`runs/fault_mends.rst`, `runs/scan_lockup.rst`): LLRs are
scaled by the per-tone SINR alone, a data symbol dropped behind a pending
LTF2 pass is numbered and an LTF1 cancels that pass's trained bit,
`THRESHOLD` is taken with the pass, neither register crossing copies a hold
that a reset froze, the first address phase after `hresetn` is taken, and
each scan chain crosses between `clk` and `hclk` only through a lockup
latch. Each configuration is laid out with them from this checkout, with
the clock tree and metal fill flow of run records "Clock tree with the
fault mends" and "Metal fill by window" (run record "Second layouts with
the fault mends").

## jabbah_irc

**Laid out with the fault mends; SIGNOFF PASS, but not signed off while
idle power stands open; not released.** `make finish` built the final
layout from the committed files (run `mends_relayout`, run record "Second
layouts with the fault mends"). The whole sign-off run on it, `make
signoff-run SIGNOFF_ARGS=--record` (run `signoff_relayout`), gave SIGNOFF
PASS with 30 checks passed (`rebuilt`, `levels`, `faults` and `record` not
applicable). The project checks of `make signoff-checks` (run
`relayout_checks`) each passed with its bad input, except idle power over
release 1.1's, which stands open in `signoff/pending` as `power_1_1`. The
requirements count a configuration with a listed miss as not signed off.
The steps of `make signoff-jabbah-irc` ran on this build as separate
commands. The floorplan, outline, pins, SRAM places and power grid are
release 1.0's, as the `frozen` and drop-in checks hold. Release 1.2
(commit c39bec3) stays the last release of `jabbah_irc`: `make release`
has not been run on this layout.

Earlier releases, each rebuilt by `make signoff` at its own commit:

- **Release 1.2: commit c39bec3** (runs `signoff_1_2b` and `release_1_2b`,
  `runs/release_1_2b.rst`), a layout re-spin of release 1.1 on the same
  RTL (freeze 520cdcf) that buffers every signal port at its pin, draws a
  metal fill that keeps clear of the clock and worst-path wires and times
  the layout on RC fitted to sign-off's extraction. Its first build,
  commit 4d084cd (runs `signoff_1_2` and `release_1_2`), was replaced
  because its standard-cell power rose over release 1.1's.
- **Release 1.1: commit 4c4ee3c** (runs `signoff_1_1b` and `release_1_1`,
  `runs/release_1_1.rst`), which cut full-load power by 11.6% against
  release 1.0.
- **Release 1.0: commit 1f93000** (runs `signoff_final` and `release_1_0`,
  `runs/release_1_0.rst`). `make release-1-0` rebuilds its layout from that
  commit into `build/release_1_0`, byte for byte, and `make
  release-1-0-views` adds its hand-off views. The drop-in checks and the
  sign-off command's `frozen` check read it.

`make release-1-2` still rebuilds release 1.2's layout from its commit
into `build/release_1_2`, and `make release-1-2-checks` runs the release's
own checks there; neither is part of `make signoff` or CI any longer.
`make equiv-freeze`, which proved the channel-count RTL equal to freeze
520cdcf, holds up to commit fecb52e, the last before the fault mends, and
runs there; on later commits it fails, because the mends change the RTL.

What `jabbah_irc` misses or leaves open, with its figure and cause:

- Idle standard-cell power rises over release 1.1's: 6.65 / 8.35 mW
  against 6.35 / 7.95 mW (slow / typical), listed as `power_1_1`. Full
  load (90.68 / 111.87 mW) and four QPSK (28.84 / 35.73 mW) stay under
  release 1.1's. The ungated clock tree runs in idle, and it pads the
  gates and the ungated registers to the deepest gated trees, with the 95
  gate copies among its sinks (run record "Clock tree with the fault
  mends"). Release 1.2 had 6.91 / 8.67 mW.
- Mutant 6 (the training kind bit where `raw` is set) survives; the RTL
  asserts that the kind is never 3, and the proof of that assertion is
  undecided (`make prove-pass-queue-cycle`, `runs/mutant7_proof.rst`, where
  the same mutant had number 7).
- Mutant 92 (the `hclk` start-up wait count without its reset) is caught
  only by the extra bench `jabbah_irc_wait_tb` (`hresetn_wait`), which does
  not count at a release; the locked benches do not catch it.
- The long `hresetn` of the register crossings' fault has no reset run,
  because the locked reset testbench holds `hresetn` for 4 cycles; the
  register unit testbench checks it (`make test-regs`).
- The netlist-to-RTL comparison runs on the final netlist with the gate
  copies merged back; the merge itself is checked structurally (each
  copy's clock, enable and test enable come from its gate's nets through
  buffers and inverter pairs), not by the comparison.

## jabbah_irc_c8

`jabbah_irc_c8` is the same RTL with eight channels (`CHANNELS = 8`,
selected by the define `IRC_C8`) and 512-word SRAMs, in an outline of its
own. Its ports are those of `jabbah_irc`. A pair of channel 8 to 15 breaks
the input contract and is counted in `ERRORS`, and two symbols of one
channel start at least 416 cycles apart (interface, Configurations).

![jabbah_irc_c8 routed layout](doc/layout_c8.png)

**Laid out with the fault mends and signed off, not released.** `make
DESIGN=jabbah_irc_c8 finish` built the final layout from the committed
files (run `mends_relayout_c8`, run record "Second layouts with the fault
mends"). The whole sign-off run on it, `make DESIGN=jabbah_irc_c8
signoff-run SIGNOFF_ARGS=--record` (run `signoff_relayout_c8`), gave
SIGNOFF PASS with 29 checks passed (`frozen`, `rebuilt`, `levels`,
`faults` and `record` not applicable). The project checks of `make
DESIGN=jabbah_irc_c8 signoff-checks` (run `relayout_checks_c8`) each
passed with its bad input, and `make test-bench-c8-bad` passed, with
nothing listed in `signoff/pending`. The steps of `make
signoff-jabbah-irc-c8` ran on this build as separate commands.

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

Figures are from the project's checks of run `relayout_checks_c8` (`make
DESIGN=jabbah_irc_c8 THREADS=4 signoff-checks` on the final layout) and
from the whole sign-off run `signoff_relayout_c8`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 2 tones per cycle | 2.00, symbols of a channel 416 cycles apart | sign-off bench (`workload`) |
| Latency, last tone in to last LLR out | at most 84 cycles | 79 in every bench run | sign-off bench |
| Cells | 133,931 standard cells and 10 SRAMs, the first synthesis (specification, Eight-channel configuration) | 133,927 standard cells and 10 SRAMs after synthesis, 14,181 registers | `make DESIGN=jabbah_irc_c8 synth`; sign-off size |
| Outline | 1.4:1 at 62% from the first synthesis, under 7 mm2 | 2701.44 x 1931.58 um, 5.218 mm2 | `make DESIGN=jabbah_irc_c8 check-floorplan` |
| Setup slack, slow corner, 5% derates | at least 0 | +0.579 ns (func); capture and shift +17.51 ns | sign-off slack |
| Hold slack, every corner | at least 0 | +0.092 ns (fast corner); +0.294 ns slow | sign-off slack |
| Clock insertion delay and skew, clk | at most 3.0 ns, at most 0.6 ns | 2.488 ns and 0.454 ns (own report, every sink, final layout, slow) | clock tree report |
| DRC, LVS, antennas, routing | clean | 0 DRC markers (862 rules, extra rules included; density is left to the density check below), LVS matched, 0 antenna, 0 router violations | sign-off drc, lvs, antenna, routing |
| Static IR drop | 3% per rail | 0.06% (0.72 mV) on VDD, 0.05% (0.64 mV) on VSS | sign-off ir |
| Equivalence, final netlist against RTL | proved | sign-off `equiv` passed; `make DESIGN=jabbah_irc_c8 equiv` proved (exit 0) with the gate copies merged back | sign-off equiv; `make equiv` |
| Coverage | 90% of lines and branches | 99.5% lines, 98.6% branches | sign-off coverage |
| Mutants | 85% of all, 70% of control | 96.7%, 100.0% (85.0% of control by the design's own bench alone); survivor 17 (the 512-word wrapper's read flag also set on writes) shown harmless by `make prove-sram-capture` (`make test-function`) | sign-off mutants |
| Idle power | at most 15% of full load (eight channels of 16-QAM, all colliding) | 5.59 mW, 6.5% of 85.74 mW (slow); 7.00 mW, 6.6% of 105.95 mW (typical) | power check |
| Two-QPSK power (`qpsk2`) | at most 40% of full load | 25.81 mW, 30.1% (slow); 31.96 mW, 30.2% (typical) | power check |
| Four-QPSK power (`qpsk4`) | reported beside two QPSK | 45.13 mW, 52.6% (slow); 55.83 mW, 52.7% (typical) | power check |
| Clock-gated flops | at least 92% | 94.08% (13,561 of 14,414 behind 331 gates) | gating share check |
| Scan | eight chains balanced within 1%, lockup latches between clk and hclk | 8 chains of 1,771 to 1,772 flops, two lockup latches, shift clean with either clock pin 3.0 ns late | scan shift check |
| Input pin capacitance, every model; port cell from its pin | at most 0.02 pF; at most 50 um | 0.0107 pF; 27.2 um (inputs), 33.7 um (outputs) | `make check-ports` |
| Setup slack with the metal fill | at least 0 | +0.580 ns with the fill grounded in sign-off's extraction, hold +0.093 ns | `make timing-fill` |
| Fill's timing cost | setup at most 0.1 ns, clock insertion and skew at most 0.02 ns | setup +0.001 ns; clk median +0.018 ns and latest +0.015 ns, skew +0.000 ns | `make fill-cost` |
| Metal density | the kit's density rules, TopMetal2's left to the chip | every rule met; Metal2 to Metal4 at 35.99%, 35.83% and 36.00% against the global minimum of 35% | density check |
| Models against the block in the wrapper | within 5 ps | within 4.89 ps (`hrdata[1]`) | `make handoff-wrapper` |
| Extraction agreement, worst 1,000 setup and hold ends | within 30 ps | not run on this layout (`make rc-compare` is not part of `make signoff`) | `make rc-compare` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (run `signoff_relayout_c8`) | sign-off run |

The power window of jabbah_irc_c8 is two of its 416-cycle rounds, 16.0 to
23.428 us of each run. `runs/checks.rst` (Eight-channel configuration)
describes the checks.

What `jabbah_irc_c8` misses or leaves open:

- `make release` has not been run on this layout.
- After a decoder stall that leaves data passes waiting, training passes
  queue behind each other, and a channel's first data symbol, exactly 416
  cycles after its LTF2, can be dropped (design review D1; the
  `backpressure`, `backlog_data` and `backlog_retrain` runs check it). The
  dropped symbol keeps its number and pilot polarities, and an LTF1 sent
  there leaves the channel untrained until it trains again.
- Mutant 17 (the 512-word wrapper's read flag also set on writes) survives
  in the sign-off command's count. `make prove-sram-capture` shows that it
  only reloads the value the flop holds (`runs/c8_bench.rst`).
- Mutant 92 (the `hclk` start-up wait count without its reset) is caught
  only by the extra bench run `hresetn_wait`, which does not count at a
  release.
- The bench runs take longer together than the sign-off command's
  guidance of 40 s.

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

Figures are from run `signoff_relayout` (`make signoff-run` on the final
layout of `make finish` in this checkout's build folder) and, for the
project's own checks, from run `relayout_checks` (`make signoff-checks` on the
same layout), unless a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 2 tones per cycle | 2.00 | sign-off bench |
| Latency, last tone in to last LLR out | at most 84 cycles | 79 in every bench run; 74 in every lane testbench case | sign-off bench; `make test-lane` |
| Cells | 137,569 standard cells and 10 SRAMs planned for two lanes (`doc/specification.rst`, Size) | 139,716 standard cells and 10 SRAMs after synthesis, 15,533 registers | `make synth`; sign-off size |
| Outline | 1.4:1, under 7 mm2, release 1.0's outline and pins | 3016.80 x 2154.60 um, 6.500 mm2, pins as in release 1.0 | sign-off goals and `frozen` |
| Setup slack, slow corner, 5% derates | at least 0 | +0.233 ns (func); capture and shift +17.37 ns | sign-off slack |
| Hold slack, every corner | at least 0 | +0.080 ns (fast corner); +0.276 ns slow | sign-off slack |
| Setup slack with the metal fill | at least 0 | +0.222 ns with the fill grounded in sign-off's extraction, hold +0.089 ns | `make timing-fill` |
| Fill's timing cost | setup at most 0.1 ns, clock insertion and skew at most 0.02 ns | setup +0.001 ns; clk median +0.018 ns and latest +0.017 ns, skew +0.002 ns; hclk median +0.001 ns | `make fill-cost` |
| Extraction agreement, worst end | within 30 ps | not run on this layout (`make rc-compare` is not part of `make signoff`); release 1.2: setup -0.5 ps, hold +1.6 ps, scan modes -29.7 ps (run `rc_compare_1_2b`) | `make rc-compare` |
| Input pin capacitance, every model; port cell from its pin | at most 0.02 pF; at most 50 um | 0.0141 pF; 42.9 um (inputs), 31.8 um (outputs) | `make check-ports` |
| Clock insertion delay, clk | at most 3.0 ns | 2.452 ns, final layout, slow corner | clock tree report |
| Clock skew, clk | at most 0.6 ns | 0.484 ns (own report, every sink); hclk 0.093 ns | clock tree report |
| Clock insertion medians against release 1.0 | within 0.1 ns | clk +0.018 / +0.044 ns, hclk +0.041 / +0.030 ns (slow / fast) | `make check-insertion` |
| Models against the block in the wrapper | within 5 ps | within 4.20 ps (`hrdata[1]`) | `make handoff-wrapper` |
| Clock pin slew, slew, capacitance, fanout | the libraries' limits; clock pins at most 0.150 ns | every item within its limit (28 of 28) | sign-off electrical, clocks |
| DRC, LVS, antennas, routing | clean | 0 DRC markers (862 rules, extra rules included; density is left to the density check below), LVS matched, 0 antenna, 0 router violations | sign-off drc, lvs, antenna, routing |
| Static IR drop | 3% per rail | 0.09% (1.07 mV) on VDD, 0.05% (0.65 mV) on VSS | sign-off ir |
| Equivalence, final netlist against RTL | proved | sign-off `equiv` passed; its netlist-to-RTL comparison rests 1,452 of 49,821 compare points on 20,000 random cycles | sign-off equiv, rtl |
| Coverage | 90% of lines and branches | 99.5% lines, 98.3% branches | sign-off coverage |
| Mutants | 85% of all, 70% of control | 96.7%, 100.0% (90.0% of control by the design's own bench alone); survivor 6 (the training kind bit where `raw` is set) undecided | sign-off mutants |
| Clock-gated flops | at least 92% | 93.67% (14,792 of 15,791 behind 430 gates) | gating share check |
| Full-load power | no rise over release 1.1 (94.69 mW slow, 116.93 mW typical) | 90.68 mW, 111.87 mW (release 1.2: 91.93 mW, 113.54 mW) | power check; `make check-power-1-1` |
| Idle power, four-QPSK power | 15%, 40% of full load, no rise in mW over release 1.1 | slow corner 6.65 mW (7.3%) and 28.84 mW (31.8%); typical corner 8.35 mW (7.5%) and 35.73 mW (31.9%); idle rises over release 1.1's 6.35 / 7.95 mW (miss, listed), four QPSK stays under its 29.51 / 36.57 mW | power check; `make check-power-1-1` |
| Control outputs known after reset | no X | all known in 3,231 `clk` and 1,442 `hclk` cycles | four-state check |
| Scan | eight chains balanced within 1%, lockup latches between clk and hclk | 8 chains of 1,940 to 1,941 flops, two lockup latches in the chain that holds the `hclk` flops, shift clean with either clock pin 3.0 ns late | scan shift check |
| Metal density | the kit's density rules, TopMetal2's left to the chip | every rule met; least 800 um window 26.00% (Metal4 and Metal5), Metal1 to Metal5 at 36.00% | density check |
| TopMetal2 | no shape (kept for the chip) | no TopMetal2 shape | TopMetal2 check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed (run `signoff_relayout`) | sign-off run |

What the run left out or did not prove, as it printed: LVS and DRC take
the kit's SRAMs as black boxes; sign-off's netlist-to-RTL comparison rests
on random cycles for 1,452 of its 49,821 compare points and compares only
with `scan_en` at 0; power activity comes from simulations without cell
delays, so glitch power is left out; the static IR drop assumes ideal
supplies at the TopMetal1 pins; and no extraction of sign-off sees the
metal fill, which `make timing-fill` extracts apart from sign-off and which
the ECO stage repairs on. Sign-off's DRC does not run the kit's density
rules, which the project's density check runs. The `lock` check compared
the locked testbench in run `signoff_relayout` itself.

## Hand-off views of jabbah_irc

`make handoff` builds the views of the final layout into `build/handoff`
and reads each of them back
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
over 5 ps on any port's arrival, setup or hold. On this layout every
model agreed within 4.20 ps (`hrdata[1]`, behind the `hclk` pin's two root buffers) (run `relayout_checks`); release 1.2's
agreed within 4.22 ps, and release 1.1's missed by up to 142 ps on its long
input nets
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
from the power check of run `relayout_checks`. Sign-off's own power check puts
the whole block, SRAMs included, at 193.70 mW over its 40 us workload
(195.56 mW in release 1.2, 198.25 mW in release 1.1, 214.10 mW in release
1.0).

| Figure | Workload (bench run) | Slow corner | Typical corner |
|---|---|---|---|
| Full load | `workload`: 16 channels of 16-QAM, all colliding | 90.68 mW | 111.87 mW |
| Idle | `idle`: every channel listening | 6.65 mW, 7.3% (limit 15%) | 8.35 mW, 7.5% |
| Four QPSK | `qpsk4`: four channels of QPSK, no collision, the rest listening | 28.84 mW, 31.8% (limit 40%) | 35.73 mW, 31.9% |

`make -f Makefile -f checks/checks.mk check-power-1-1` holds each figure
to release 1.1's (`checks/power_1_1.tsv`): full load and four QPSK are
under it, idle is over (see the open items above).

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
check and the equivalence of the layout's netlist with the RTL; for
`jabbah_irc` also the threshold test at a pass start (`make
test-threshold`, both configurations), the register unit testbench (`make
test-regs`) and the snapshot test after `hresetn` (`make
test-hresetn-wait`). Its two halves, `make test-jabbah-irc` and `make
test-jabbah-irc-c8`, each passed with an empty `HOME` on a clean clone of
commit 49d8eb6, at 4 threads, one after the other (29 and 35 minutes on a
loaded machine); `.ci/run` itself was last run whole on commit 3524b94.

Add `DESIGN=jabbah_irc_c8` to any flow or check target to build or check
the eight-channel configuration from `designs/jabbah_irc_c8.json` into
`build/jabbah_irc_c8` (`doc/floorplan.rst`, Eight-channel configuration).
Plain targets build `jabbah_irc` into `build/flow`. `make finish` builds a
configuration's final layout.

`make signoff` builds and signs off both configurations from a clean
checkout. For each it builds the final layout (`make finish`), runs the
whole sign-off run of `signoff/NAME.toml` and, beside it, the
configuration's own checks (`make signoff-checks`): flow, floorplan,
equivalence, clock tree, hand-off views and wrapper timing, own checks,
timing with fill and the fill's cost, each with its bad input, and the
reset runs. For `jabbah_irc` it first rebuilds release 1.0's layout into
`build/release_1_0` (`make release-1-0`), which the sign-off command's
`frozen` check and the drop-in checks read, and its checks add the drop-in
checks and the unit, assertion, threshold, register and snapshot tests of
the shared RTL. For `jabbah_irc_c8` it ends with the eight-channel
testbench's bad inputs (`make test-bench-c8-bad`). A project check that
fails passes there only while `signoff/pending` lists its key, with its
reason (`jabbah_irc_c8/KEY` for the derivative). Run it from a checkout
with the locked files beside it, so that the `lock` check compares them.
After a change that moves the main figures, run it with
`SIGNOFF_ARGS=--record` and commit `runs/signoff.csv`. `make release` runs
the sign-off command's release bars of both configurations on the layouts
that `make signoff` left. Run one whole sign-off run at a time: two side
by side need more memory than 48 GB.

The tree of an older release, such as `build/release_1_2/source`, holds
that release's own files and none of the locked files added since, such as
`signoff/jabbah_irc_c8.limits.toml`. Its own `make signoff` therefore
fails the `lock` check unless you copy today's locked files into it first,
and its `lock` check compares them only where the locked files lie beside
that tree.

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
