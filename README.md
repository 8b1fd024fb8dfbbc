# jabbah-irc

jabbah-irc is a two-antenna interference-rejection combining (IRC) receiver
for up to 16 concurrent 802.15.4g MR-OFDM Option 1 channels. It takes two
frequency-domain tones a cycle from the FFT engine, estimates each channel
and the noise-plus-interference covariance, detects collisions from the pilot
residuals, combines the two antennas with MMSE-IRC weights and sends 6-bit
max-log LLRs (BPSK, QPSK, 16-QAM) to the FEC decoder. It is one flat hard
macro, `jabbah_irc`, in IHP SG13G2 at 112 MHz with ten SRAMs.

![routed layout](doc/layout.png)

**Status: SIGNOFF PASS on the routed layout of the frozen RTL, with one
item of the project's own open.** The whole sign-off run (`full1`,
2026-12-24, on commit 6f51a1f, whose layout files equal those of ebc6897)
passed every check, in the func, capture and shift modes at the slow,
typical and fast corners. Open and listed in `signoff/pending`:

- the layout has no metal fill, and the kit's density rules, which
  sign-off's DRC does not run, fail on it (global Metal1 to Metal5 from
  11.2% to 32.7% against 35%, TopMetal1 15.7% and TopMetal2 0% against 25%).

After the freeze the RTL changed once, for design review S7: each data
symbol's pilots are now read at the head of its own pass, so training
interleaved with full-load data no longer delays later symbols. The bench,
coverage and mutants pass on it, and it has been synthesized, but the layout
and the layout figures below are still those of the frozen RTL
(`runs/pilot_schedule.rst`).

Record of the run and of the probes: `runs/signoff_first.rst`.

**RTL freeze: commit 941e9ba.** Its outline is 3039.84 x 2173.50 um
(6.607 mm2) at a starting utilization of 62.2% (141,500 cells after
synthesis, the ten SRAMs among them, and 15,822 registers). A later RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

Sign-off figures are from run `full1` unless a row names the pilot schedule
(`runs/pilot_schedule.rst`); figures of the project's own checks
are from `make own-checks` on the same layout (`runs/checks.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 2 tones per cycle | 2.00 | sign-off goals, bench |
| Latency, last tone in to last LLR out | at most 84 cycles | 79 in every bench run, `burst` (training interleaved at full load) included; 74 in every lane testbench case | sign-off bench; lane testbench |
| Cells | about 110,000 planned, 220,000 ceiling | 141,490 standard cells and 10 SRAMs after synthesis; 137,411 and 10 SRAMs for the pilot schedule (a9f54c9) | sign-off size; synthesis |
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
| Coverage | 90% of lines and branches | 98.35% lines, 96.66% branches (pilot schedule, a9f54c9) | sign-off coverage |
| Mutants | 85% of all, 70% of control | 96.7%, 85.0% (pilot schedule, a9f54c9) | sign-off mutants |
| Clock-gated flops | at least 92% | 94.54% (14,958 of 15,822) | gating share check, final layout |
| Idle power, four-QPSK power | 15%, 40% of full load | slow corner 8.4% and 32.4% of 93.83 mW; typical corner 8.5% and 32.5% of 116.38 mW (standard cells, routed SPEF, one 7 us window each) | power check, run `checks_slow_corner` |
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
final layout in `build/flow/final`. `make handoff` (or `make views`)
gathers the hand-off views in `build/handoff`: GDS, LEF abstract, netlist,
SPEF and Liberty at the slow and fast corners (each model written in a
session of its own) and the SDC of each mode, and reads each of them back
once (`runs/handoff_views.rst`).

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
