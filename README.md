# jabbah-irc

jabbah-irc is a two-antenna interference-rejection combining (IRC) receiver
for up to 16 concurrent 802.15.4g MR-OFDM Option 1 channels. It takes two
frequency-domain tones a cycle from the FFT engine, estimates each channel
and the noise-plus-interference covariance, detects collisions from the pilot
residuals, combines the two antennas with MMSE-IRC weights and sends 6-bit
max-log LLRs (BPSK, QPSK, 16-QAM) to the FEC decoder. It is one flat hard
macro, `jabbah_irc`, in IHP SG13G2 at 112 MHz with ten SRAMs.

![placed layout](doc/layout_placed.png)

**Status: not signed off.** The design is synthesized, placed, clock-tree
built and routed at full size; the whole sign-off run and an X on the LLR sideband after reset
are still open and listed in `signoff/pending`.

## Targets and results

Figures from the flow run of 2026-12-24 on the RTL at commit 0e52adb
(synthesis, placement, clock tree and detailed routing in `build/flow`,
timed by the layout tool) and from the sign-off command's function checks
(run `fn2`). The whole sign-off run has not been made yet, so no figure
below is signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput | 2 tones per cycle | 2.00 | bench workload run |
| Latency, last tone in to last LLR out | at most 84 cycles | 80 (worst run); 86 seen in the lane unit bench with training interleaved at full load, open (review S7) | bench, all runs |
| Cells | about 110,000 planned, 220,000 ceiling | 141,273 after synthesis | synthesis report |
| Outline | under 7 mm2, 1.4:1, 62% | 3037.92 x 2173.50 um, 6.60 mm2, 62.1% | floorplan log, floorplan check |
| Setup slack, slow corner with 5% OCV | at least 0 | +0.208 ns (func), routed, layout tool's own extraction | flow check, CI run on commit a9461c2 |
| Hold slack, fast corner | at least 0 | +0.058 ns (func), routed | flow check, CI run on commit a9461c2 |
| Clock insertion delay, clk | at most 3.0 ns | 2.503 ns | clock tree report, slow corner |
| Clock skew, clk | at most 0.6 ns | 0.540 ns | clock tree report |
| Router DRC violations | 0 | 0 | flow check |
| Equivalence, routed netlist against RTL | proved | proved (exit 0) | equivalence run |
| Clock-gated flops | at least 92% | 94.54% (14,958 of 15,822) | gating share check, final layout |
| Idle power, four-QPSK power | 15%, 40% of full load | 7.7% and 32.0% of 113.99 mW, one 784-cycle window each | power check, routed SPEF, typical corner |
| Control outputs known after reset | no X | FAIL: four LLR sideband outputs unknown until the first beat | four-state check |
| Static IR drop | 3% per rail | 2.33% VDD, 1.65% VSS, estimate at placement with default activity | placement run |
| Sign-off | SIGNOFF PASS | not run in full; function checks pass (lock, design, bench, coverage, mutants) | sign-off run `fn2` |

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
`mutants` checks, the layout flow at full size as far as it goes, the early
sign-off of the constraints on the placed design, the floorplan check and
the equivalence of the layout's netlist with the RTL. `make signoff`
rebuilds everything and runs the whole sign-off.

The project needs, besides make and Python 3: the machine's `signoff`
command (sign-off), Verilator, OpenROAD, KLayout, and the synthesis,
layout, simulation and equivalence programs named in `tools/README.rst`,
with the IHP SG13G2 kit in `$PDK_ROOT`.
