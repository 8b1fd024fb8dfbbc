#!/usr/bin/env python3
"""Reset cases for jabbah_irc"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bench_cases  # noqa: E402
from bench_cases import (BUS_BOUND, BUS_POLL, BUS_READ, BUS_WAIT, BUS_WRITE, CHANNELS, CTRL, FORGET, ID,  # noqa: E402
                         LLR_SHIFT, PAIRS, ROOT, STATUS, THRESHOLD, Case, bus, case_folder, data_plan, options,
                         sign_errors, training_plan)

OP_ALIGN = 6

# handshakes that a sweep step is aligned to
CONFIG_COPY, STATUS_SNAPSHOT = 0, 1

# ENABLE written by the first access after rst_n alone, above the clk cycle count and the hclk bit
CTRL_WRITTEN = 1 << 10

# offsets of the sweeps, in clk cycles after the handshake's request toggles
CLK_OFFSETS = 24
HCLK_OFFSETS = 32

# The eight-channel steps are shorter, so hclk's phase at each swept reset moves differently, and 24 offsets never
# hit state 0000011 of the status snapshot. 28 hit every state of both handshakes, and about 30 no longer fit the
# 16-bit word addresses of the case header.
EIGHT_CHANNEL_CLK_OFFSETS = 28

# written by the first access after a reset: LLR_SHIFT values away from the reset value 6
SHIFTS = [4, 5, 7, 3]


class ResetCase(Case):
    """A bench case with sweep alignment and resets followed by an access in their first cycle."""

    generator = "model/reset_cases.py"
    prefix = "reset"

    def _start(self, channel, kind, data, counted):
        # The block discards pairs before it checks the contract, so a pair 0 that breaks the spacing while
        # tones are discarded counts in DISCARDS with the rest of its symbol, and it starts nothing.
        crowded = self.cycle - self.last_start[channel] < self.spacing
        if crowded and not counted and not (self.enabled or self.unsure or self.dead):
            self.open = dict(channel=channel, kind=kind, next=1, pairs=[data], disposition="discard",
                             scheme=self.scheme[channel], bits=None)
            return
        super()._start(channel, kind, data, counted)

    def align(self, handshake, offset):
        assert self.open is None and not (self.dead or self.blocked or self.unsure), "align inside a symbol"
        self.stream.append(OP_ALIGN << 100 | (offset | handshake << 8) << 104)
        self.paused_at = self.cycle

    def reset_access(self, clk_cycles, hclk, llr_shift, ctrl=0):
        self.reset(clk_cycles, hclk)
        arg = clk_cycles | hclk << 8 | (CTRL_WRITTEN if ctrl else 0) | llr_shift << 12
        self.stream[-1] = bench_cases.OP_RESET << 100 | arg << 104
        self.set_config(llr_shift=llr_shift)
        if clk_cycles and not hclk:
            # The first access writes ENABLE, and its copy lands before any symbol that can be accepted.
            self.enabled = bool(ctrl)


def cut_symbol(case, channel, kind, at, action):
    """Drive one symbol and call action before its pair at."""
    pairs = case.pairs_of(channel, kind, colliding=False)
    for pair in range(PAIRS):
        if pair == at:
            action()
        case.drive(1, channel, kind, pair, pairs[pair])


def sweep_clk(channels=CHANNELS):
    """rst_n alone at each offset from each handshake's request."""
    case = ResetCase("sweep_clk", seed=31, interferer=[0.0, 0.0, 80.0, 80.0] + [0.0] * (channels - 4),
                     channels=channels)
    quiet = (8, 9) if channels == CHANNELS else (6, 7)
    trained = [2, 3]
    schemes = {2: 3, 3: 2}
    case.setup()
    case.mods(schemes)
    case.round(training_plan(case, trained, 1), slots=4)
    case.settle()
    case.round(training_plan(case, trained, 2), slots=4)
    offsets = CLK_OFFSETS if channels == CHANNELS else EIGHT_CHANNEL_CLK_OFFSETS
    step = 0
    for handshake in (CONFIG_COPY, STATUS_SNAPSHOT):
        for offset in range(offsets):
            shift = SHIFTS[step % len(SHIFTS)]
            step += 1

            # traffic, then rst_n at pair 46 of channel 3 while channel 2's LLRs leave
            case.settle()
            case.round(data_plan(case, [2], lambda c: c == 2), slots=3)
            case.align(handshake, offset)
            cut_symbol(case, 3, 3, 46, lambda: case.reset_access(4, False, shift, ctrl=0))

            # a type 0 symbol in the first cycle that the synchronizer lets through
            case.send(quiet[0], 0, case.tx[quiet[0]].training())
            case.pause(bus(BUS_POLL, STATUS, 1, 1))
            case.check()

            # ENABLE 0 written after rst_n has landed: an LTF1 is discarded
            case.training(quiet[1], 1)
            case.pause(bus(BUS_READ, CTRL, 0), bus(BUS_READ, LLR_SHIFT, shift), bus(BUS_WRITE, CTRL, 1),
                       bus(BUS_BOUND))
            case.enabled = True
            case.check()

            # retrain; the data passes use the LLR_SHIFT written after rst_n
            case.settle()
            case.mods(schemes)
            case.round(training_plan(case, trained, 1), slots=4)
            case.settle()
            case.round(training_plan(case, trained, 2), slots=4)
            case.settle()
            case.round(data_plan(case, trained, lambda c: c == 2), slots=4)
            case.check()
    case.end()
    return case


def sweep_hclk(channels=CHANNELS):
    """hresetn alone at each offset from each handshake's request, with the clk domain running."""
    case = ResetCase("sweep_hclk", seed=32, interferer=[0.0, 0.0, 80.0, 80.0] + [0.0] * (channels - 4),
                     channels=channels)
    last = channels - 1
    case.setup()
    case.mods({0: 3, 1: 2, 2: 3, 3: 1})
    case.round(training_plan(case, range(4), 1), slots=4)
    case.settle()
    case.round(training_plan(case, range(4), 2), slots=4)
    step = 0
    for handshake in (CONFIG_COPY, STATUS_SNAPSHOT):
        for offset in range(HCLK_OFFSETS):
            shift = SHIFTS[step % len(SHIFTS)]
            step += 1

            # traffic, then hresetn at pair 20 of an LTF1 of the last channel, which is accepted
            case.settle()
            case.round(data_plan(case, range(4), lambda c: c >= 2), slots=4)
            case.align(handshake, offset)
            cut_symbol(case, last, 1, 20, lambda: case.reset_access(0, True, shift))

            # ENABLE 0 has landed: a data symbol of channel 0, too close to its last, is discarded and not an error
            case.idle(bench_cases.HCLK_RESET_CYCLES - (PAIRS - 20))
            case.data(0, keep_pn=True)
            case.check()
            case.pause(bus(BUS_READ, CTRL, 0), bus(BUS_READ, THRESHOLD, 0x60), bus(BUS_READ, LLR_SHIFT, shift),
                       bus(BUS_WRITE, CTRL, 1), bus(BUS_BOUND))
            case.enabled = True
    case.settle()
    case.round(data_plan(case, range(4), lambda c: c >= 2), slots=4)
    case.check()
    case.end()
    return case


# long rst_n: its length in clk cycles, the clk cycles from its start to a background ENABLE 0 write (None: only the
# write in the fifth hclk cycle after it), and the idle clk cycles from its end to the first LTF1
LONG_CLK_TRIALS = [(4, None, 14), (4, 3, 20), (12, 11, 26), (12, 4, 33), (20, None, 20), (20, 19, 14),
                   (20, 17, 40), (28, 27, 24), (28, 10, 30), (39, None, 26), (39, 38, 19), (39, 36, 36)]


def long_clk(channels=CHANNELS):
    """rst_n alone for up to 39 cycles with ENABLE 0 written during it or just after it, then LTF1 on every channel."""
    case = ResetCase("long_clk", seed=34, channels=channels)
    case.setup()
    for step, (length, write_at, gap) in enumerate(LONG_CLK_TRIALS):
        shift = SHIFTS[step % len(SHIFTS)]
        case.settle()
        case.reset_access(length, False, shift, ctrl=0)

        # The background write starts while rst_n is low, so its address phase falls during rst_n or at the first
        # or second hclk edge after it, ahead of the testbench's own accesses.
        if write_at is not None:
            case.async_script(bus(BUS_WAIT, data=write_at), bus(BUS_WRITE, CTRL, 0))

        # ENABLE 0 reaches the clk domain with the first copy, so every pair after rst_n is discarded, whether
        # before or after that copy lands
        case.unsure = 0
        case.idle(length + gap)
        for channel in range(channels):
            case.training(channel, 1)
        case.check()
        case.pause(bus(BUS_READ, CTRL, 0), bus(BUS_WRITE, CTRL, 1), bus(BUS_BOUND))
        case.enabled = True
    case.end()
    return case


def random_start(channels=CHANNELS):
    """Exact traffic after the resets of the power-on sequence, then each reset again in traffic."""
    config = dict(threshold=0x58, forget=2, llr_shift=5)

    # Eight channels carry traffic, half of them colliding, and two others take the symbols cut by a reset.
    # With eight channels in all, six carry traffic.
    if channels == CHANNELS:
        traffic, quiet, colliding = range(8), (9, 15), 4
        levels = [0.0] * 4 + [90.0] * 2 + [6.0, 7.0] + [0.0] * 8
    else:
        traffic, quiet, colliding = range(6), (6, 7), 2
        levels = [0.0] * 2 + [90.0] * 2 + [6.0, 7.0] + [0.0] * 2
    case = ResetCase("random_start", seed=33, interferer=levels, channels=channels)
    slots = len(traffic)
    schemes = {c: (1, 2, 3, 3)[(c + 4 - colliding) % 4] for c in traffic}
    reconfigure = [bus(BUS_WRITE, THRESHOLD, config["threshold"]), bus(BUS_WRITE, FORGET, config["forget"]),
                   bus(BUS_WRITE, LLR_SHIFT, config["llr_shift"]), bus(BUS_WRITE, CTRL, 1), bus(BUS_BOUND)]

    def train_and_run(rounds):
        case.settle()
        case.mods(schemes)
        case.round(training_plan(case, traffic, 1), slots=slots)
        case.settle()
        case.round(training_plan(case, traffic, 2), slots=slots)
        for _ in range(rounds):
            case.settle()
            case.round(data_plan(case, traffic, lambda c: c >= colliding), slots=slots)
        case.check()

    # reset values and cleared counters after the power-on resets
    case.pause(bus(BUS_READ, ID, 0x4A495243), bus(BUS_READ, CTRL, 0), bus(BUS_READ, THRESHOLD, 0x60),
               bus(BUS_READ, FORGET, 3), bus(BUS_READ, LLR_SHIFT, 6))
    case.check()
    case.set_config(**config)
    case.pause(*reconfigure)
    case.enabled = True
    train_and_run(2)

    # rst_n alone inside a data symbol
    case.settle()
    case.round(data_plan(case, range(3), lambda c: False), slots=3)
    cut_symbol(case, 3, 3, 46, lambda: case.reset_access(4, False, config["llr_shift"], ctrl=1))
    case.send(quiet[0], 0, case.tx[quiet[0]].training())
    case.pause(bus(BUS_POLL, STATUS, 1, 1))
    case.check()
    train_and_run(1)

    # hresetn alone inside an LTF1
    case.settle()
    case.round(data_plan(case, range(4), lambda c: False), slots=4)
    cut_symbol(case, quiet[1], 1, 20, lambda: case.reset_access(0, True, config["llr_shift"]))
    case.idle(bench_cases.HCLK_RESET_CYCLES)
    case.set_config(**config)
    case.pause(*reconfigure)
    case.enabled = True
    case.settle()
    case.round(data_plan(case, traffic, lambda c: c >= colliding), slots=slots)
    case.check()

    # both resets inside a data symbol
    case.settle()
    case.round(data_plan(case, range(3), lambda c: False), slots=3)
    cut_symbol(case, 3, 3, 46, lambda: case.reset_access(4, True, 6))
    case.idle(bench_cases.HCLK_RESET_CYCLES)
    case.set_config(**config)
    case.pause(*reconfigure)
    case.enabled = True
    train_and_run(1)
    case.end()
    return case


RUNS = [sweep_clk, sweep_hclk, random_start, long_clk]


def main():
    chosen = options(__doc__)
    folder = chosen.out or case_folder(chosen.channels)
    os.makedirs(folder, exist_ok=True)
    for build in RUNS:
        if chosen.runs and build.__name__ not in chosen.runs:
            continue
        case = build(chosen.channels)
        path = case.write(folder)
        flagged = sum(record["flag"] for record in case.records)
        wrong = sign_errors(case)
        print("%-13s %6d cycles %4d data symbols %3d flagged %3d checks -> %s" % (
            case.name, case.cycle, len(case.records), flagged, len(case.checks), os.path.relpath(path, ROOT)))
        assert not wrong, "%s: the model's own LLR signs disagree with %d transmitted bits" % (case.name, wrong)


if __name__ == "__main__":
    main()
