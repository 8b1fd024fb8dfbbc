# jabbah-irc

jabbah-irc is a two-antenna interference-rejection combining (IRC) receiver
for up to 16 concurrent 802.15.4g MR-OFDM Option 1 channels. It takes two
frequency-domain tones a cycle from the FFT engine, estimates each channel
and the noise-plus-interference covariance, detects collisions from the pilot
residuals, combines the two antennas with MMSE-IRC weights and sends 6-bit
max-log LLRs (BPSK, QPSK, 16-QAM) to the FEC decoder. It is one flat hard
macro, `jabbah_irc`, in IHP SG13G2 at 112 MHz with ten SRAMs.

![routed layout](doc/layout.png)

**Status: SIGNOFF PASS on the routed layout, with one item of the
project's own open.** The whole sign-off run (`full1`, 2026-12-24, on commit
6f51a1f, whose layout files equal those of ebc6897) passed every check, in
the func, capture and shift modes at the slow, typical and fast corners.
Open and listed in `signoff/pending`:

- latency can reach 86 cycles, over the 84-cycle bound, when training
  passes interleave with a saturated data stream (design review S7, lane
  unit bench); the bench's runs stay within 80.

The final GDS now carries metal fill on Metal1 to TopMetal1, and the kit's
density rules, which sign-off's DRC does not run, pass on it but for
TopMetal2, which is left to the chip's own fill. On the filled GDS LVS
passed, and DRC found no marker in the parts that finished before the run
was cut off, nor in the kit's metal and fill rules run by hand; a whole DRC
run with fill is still to be made. Timing was judged without the fill,
which no extraction sees.

Record of the run and of the probes: `runs/signoff_first.rst`; of the
fill: `runs/metal_fill.rst`.

**RTL freeze: commit 941e9ba.** Its outline is 3039.84 x 2173.50 um
(6.607 mm2) at a starting utilization of 62.2% (141,500 cells after
synthesis, the ten SRAMs among them, and 15,822 registers). A later RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

Sign-off figures are from run `full1`; figures of the project's own checks
are from `make own-checks` on the same layout (`runs/checks.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 2 tones per cycle | 2.00 | sign-off goals, bench |
| Latency, last tone in to last LLR out | at most 84 cycles | 80 (worst bench run); 86 in the lane unit bench with training interleaved at full load, open (review S7) | sign-off goals; lane unit bench |
| Cells | about 110,000 planned, 220,000 ceiling | 141,490 standard cells and 10 SRAMs after synthesis | sign-off size |
| Outline | under 7 mm2 | 3039.84 x 2173.50 um, 6.607 mm2, 62.2% at the floorplan | sign-off placement; floorplan check |
| Setup slack, slow corner, 5% derates | at least 0 | +0.090 ns (func); capture and shift +22.57 ns | sign-off slack |
| Hold slack, every corner | at least 0 | +0.027 ns (fast corner, shift); func +0.027 ns fast, +0.187 ns slow | sign-off slack |
| Clock insertion delay, clk | at most 3.0 ns | 2.365 ns, routed, slow corner | clock tree report on the final layout |
| Clock skew, clk | at most 0.6 ns | 0.329 ns (own report, every sink); 0.375 ns (sign-off) | clock tree report; sign-off clocks |
| Clock pin slew, typical corner | at most 0.150 ns | 0.085 ns (own report); 63 ps (sign-off) | clock tree report; sign-off clocks |
| DRC, LVS, antennas, routing | clean | 0 DRC, LVS matched, 0 antenna, 0 router violations | sign-off drc, lvs, antenna, routing |
| Metal density | the kit's density rules | with fill, Metal1 to Metal5 38.3% to 46.5% global and at least 30.3% in any 800 um window, TopMetal1 39.0%; TopMetal2 0%, left to the chip (TM2.c, the one marker) | kit's density rules run by hand on the filled GDS; density report |
| Static IR drop | 3% per rail | 0.077% (0.92 mV) | sign-off ir |
| Equivalence, final netlist against RTL | proved | passed; 1,925 of 50,688 compare points rest on 20,000 random cycles | sign-off equiv, rtl |
| Coverage | 90% of lines and branches | 99.49% lines, 98.41% branches | sign-off coverage |
| Mutants | 85% of all, 70% of control | 93.3%, 80.0% | sign-off mutants |
| Clock-gated flops | at least 92% | 94.54% (14,958 of 15,822) | gating share check, final layout |
| Idle power, four-QPSK power | 15%, 40% of full load | 8.5% and 32.5% of 116.38 mW (standard cells, routed SPEF, typical corner, one 7 us window each) | power check |
| Control outputs known after reset | no X | all known in 3,231 `clk` and 1,442 `hclk` cycles | four-state check |
| Scan | eight chains balanced within 1% | 8 x 1,977 flops, shift clean | scan shift check |
| TopMetal2 spacing | TM2.bR | no TopMetal2 shape | TopMetal2 check |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed; frozen, rebuilt, levels, faults and record not applicable) | sign-off run `full1` |

Sign-off's power figure, 195.68 mW, is the whole block with the SRAMs over
its own 40 us workload; the power check's figures are standard cells over
the windows of its own three runs.

What the run left out or did not prove, as it printed: the DRC deck did
not check density (run by hand on the filled GDS, see above; the kit's
antenna deck, made stricter, found nothing); LVS and DRC take the kit's SRAMs as black boxes; the
netlist-to-RTL comparison rests on random cycles for 1,925 of its 50,688
compare points and compares only with `scan_en` at 0; power activity comes
from a simulation without cell delays, so glitch power is left out; the
static IR drop assumes ideal supplies at the TopMetal1 pins; maximum and
minimum RC are the nominal extraction scaled by 1.12 and 0.88. Six mutants
survive and are argued, not proved, unobservable at the ports in
`tb/README.rst`.

## Using it

| Document | Contents |
|---|---|
| `doc/specification.rst` | data path, arithmetic, schedule, clocking, floorplan |
| `doc/interface.rst` | ports, formats, input contract, registers, resets, conflicts |
| `doc/floorplan.rst` | outline sizing, SRAM and pin placement, grid, flow targets |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `tb/README.rst` | the testbench's runs and what each checks |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/README.rst` | the programs behind each step, with versions |

The test command, run by CI on every landing, is

    make test

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks, the layout flow at full size through detailed routing
with its checks (constraints that match nothing, unconstrained endpoints,
macros, supplies, unrouted nets, router violations, slack), the early
sign-off of the constraints on the placed design, the floorplan check and
the equivalence of the layout's netlist with the RTL.

`make signoff` rebuilds every result from a clean checkout to GDS and the
hand-off views, runs the flow's checks, the clock tree report on the routed
layout at every corner, the project's own checks with their bad inputs
(`runs/checks.rst`) and the whole sign-off run. Run whole on a clean
clone of commit 32b3304, after continuous integration had built it through
detailed routing, it took 115 minutes on 8 threads, most of them in
sign-off's DRC, and ended SIGNOFF PASS with the same figures as `full1`,
`record` included (run `make_signoff`, `runs/signoff_first.rst`). `make finish` alone builds the
hand-off views in `build/flow/final`: GDS, LEF, Liberty at the slow and
fast corners (each written in a session of its own), netlist, SPEF and SDC.

The project needs, besides make and Python 3: the machine's `signoff`
command (sign-off), Verilator, OpenROAD, KLayout, and the synthesis,
layout, simulation and equivalence programs named in `tools/README.rst`,
with the IHP SG13G2 kit in `$PDK_ROOT`.
