"""Bench cases for jabbah_irc_c8, written by model/bench_cases.py --channels 8"""

from bench_cases import (BORDERLINE, BUS_BOUND, BUS_POLL, BUS_READ, BUS_READY, BUS_SPECIAL, BUS_WAIT, BUS_WRITE,
                         CTRL, ERRORS, FLAG_LATENCY, FLAG_THROUGHPUT, FLAG_TOLERANT, FORGET, HCLK_RESET_CYCLES,
                         LLR_SHIFT, PAIRS, READY_HIGH, READY_LOW, READY_RANDOM, SLOT, SPECIAL_REGISTERS,
                         STATUS, STRONG, THRESHOLD, TRAINED, URGENCY_WATCH, WINDOW_END, WINDOW_START, Case, bus,
                         data_plan, fade, training_plan)
from signals import NotchedLink, pack_pair
import bench_cases

CHANNELS = 8
EVERYONE = list(range(CHANNELS))

# The reset sweep of jabbah_irc's bus scripts sends LTF1 on channels up to 15, so the eight-channel testbench runs
# a sweep of its own, which this stream operation starts.
OP_SWEEP = 7


def eight_channel_case(name, seed, **settings):
    return Case(name, seed, channels=CHANNELS, **settings)


def drive_pairs(case, channel, kind, pairs, first, last):
    for pair in range(first, last + 1):
        case.drive(1, channel, kind, pair, pairs[pair])


# runs

def workload():
    case = eight_channel_case("workload", seed=11, flags=FLAG_LATENCY | FLAG_THROUGHPUT, interferer=90.0)
    case.setup()
    case.mods({c: 3 for c in EVERYONE})
    case.mark(WINDOW_START)
    case.round(training_plan(case, EVERYONE, 1))
    case.round(training_plan(case, EVERYONE, 2))
    for _ in range(6):
        case.round(data_plan(case, EVERYONE, lambda c: True))
    case.mark(WINDOW_END)
    case.check()
    case.end()
    return case


def idle():
    case = eight_channel_case("idle", seed=12)
    case.setup()
    case.mods({c: 0 for c in EVERYONE})
    case.idle(1200)
    case.check()
    case.idle(1200)
    case.check()
    case.mods({5: 2})
    case.round(training_plan(case, [5], 1))
    case.round(training_plan(case, [5], 2))
    case.round(data_plan(case, [5]))
    case.round(data_plan(case, [5]), slots=6)
    case.check()
    case.end()
    return case


def qpsk(name, seed, active, listening):
    case = eight_channel_case(name, seed=seed)
    case.setup()
    case.mods({c: 2 for c in active})
    case.round(training_plan(case, active + listening, 1))
    case.round(training_plan(case, active + listening, 2))
    case.round(data_plan(case, active + listening))
    case.check()
    for _ in range(5):
        case.round(data_plan(case, active + listening))
    case.check()
    case.end()
    return case


def qpsk2():
    return qpsk("qpsk2", 21, [2, 5], [0, 7])


def qpsk4():
    return qpsk("qpsk4", 13, [1, 2, 5, 6], [0, 7])


def mixed():
    case = eight_channel_case("mixed", seed=14, interferer=[0.0] * 4 + STRONG[:2] + BORDERLINE[1:3])
    case.sign_check = True
    early, late = list(range(6)), [6, 7]
    case.setup()
    case.mods({c: 1 + (c + 1) % 3 for c in EVERYONE})
    case.round(training_plan(case, early, 1))
    case.round(training_plan(case, early, 2))
    onset = lambda round_index: (lambda c: c >= 4 and round_index >= 1)

    # round 1: channels 6 and 7 start their preambles between the others' data,
    # and updates for channels 0 to 2 arrive in other channels' slots
    updates = {(c + 3, 20): (c, 1 + (c + 2) % 3) for c in range(3)}
    plan = data_plan(case, early, onset(0))
    plan.update(training_plan(case, late, 1))
    case.round(plan, mods=updates)

    # round 2: collision onset, channel 0 updated in its own pair 0, channel 1 at
    # its pair 20, and channel 2 starts a new packet
    plan = data_plan(case, early, onset(1))
    plan.update(training_plan(case, late, 2))
    plan[2] = lambda: case.training(2, 1)
    plan[0] = lambda: case.data(0, mods={0: (0, 1)})
    plan[1] = lambda: case.data(1, mods={20: (1, 2)})
    case.round(plan, mods={(6, 5): (3, 0)})

    # round 3: channel 3 listening, back to QPSK for round 4
    plan = data_plan(case, EVERYONE, onset(2))
    plan[2] = lambda: case.training(2, 2)
    case.round(plan, mods={(5, 30): (3, 2), (6, 3): (7, 1)})
    case.check()
    for index in (3, 4):
        case.round(data_plan(case, EVERYONE, onset(index)))
    case.check()

    # rounds 6 and 7: the strong interferers of channels 4 and 5 fall to a fifth and still set the flags
    fade(case, [4, 5], 0.2)
    for index in (5, 6):
        case.round(data_plan(case, EVERYONE, onset(index)))
    case.check()
    case.end()
    return case


def burst():
    case = eight_channel_case("burst", seed=19, interferer=90.0)
    even, odd = EVERYONE[0::2], EVERYONE[1::2]
    case.setup()
    case.mods({c: 1 + c % 3 for c in EVERYONE})

    # channel 7 trains alone, then seven LTF2 run back to back ahead of its data symbol
    case.round(training_plan(case, EVERYONE, 1))
    case.round(training_plan(case, [7], 2))
    plan = training_plan(case, EVERYONE[:7], 2)
    plan[7] = lambda: case.data(7, True)
    case.round(plan)
    case.check()

    # full load, then LTF1 and LTF2 of the odd channels between the even channels' data for whole rounds
    case.round(data_plan(case, EVERYONE, lambda c: c % 3 == 0))
    for kind in (1, 2):
        plan = data_plan(case, even, lambda c: c % 4 == 0)
        plan.update(training_plan(case, odd, kind))
        case.round(plan)
    case.round(data_plan(case, EVERYONE, lambda c: c % 2 == 1))
    case.check()

    # the burst again on trained channels, with every data symbol colliding
    for kind in (1, 2):
        plan = training_plan(case, EVERYONE[:7], kind)
        plan[7] = lambda: case.data(7, True)
        case.round(plan)
    case.round(data_plan(case, EVERYONE, lambda c: True))
    case.check()
    case.end()
    return case


def backpressure():
    case = eight_channel_case("backpressure", seed=15, flags=FLAG_TOLERANT)
    early, late = list(range(6)), [6, 7]
    case.setup()
    case.mods({c: (2, 3, 1)[c % 3] for c in EVERYONE})
    case.round(training_plan(case, early, 1))
    case.round(training_plan(case, early, 2))
    case.round(data_plan(case, early))

    # long stall, with the late channels training inside it
    case.mark(READY_LOW)
    plan = data_plan(case, early)
    plan.update(training_plan(case, late, 1))
    case.round(plan)

    # channel 1's LTF1 meets its own held data pass and is dropped, so the channel stays untrained
    plan = data_plan(case, [c for c in early if c != 1])
    plan.update(training_plan(case, late, 2))
    case.pending.add(1)
    plan[1] = lambda: case.training(1, 1)
    case.round(plan)
    case.async_script(bus(BUS_WAIT, data=300), bus(BUS_READ, TRAINED, 0xFD), bus(BUS_READY, data=READY_RANDOM))

    for _ in range(4):
        case.round(data_plan(case, EVERYONE))
    case.mark(READY_HIGH)
    case.round(data_plan(case, EVERYONE))

    # A stall queues the data passes of channels 2 to 5. Channel 1's LTF1 then arrives while they flow, so its pass
    # waits behind them until it turns urgent.
    case.mark(READY_LOW)
    case.round(data_plan(case, range(2, 6)), slots=6)
    case.mark(READY_HIGH)
    case.mark(URGENCY_WATCH)
    case.round({0: lambda: case.training(1, 1)}, slots=1)
    case.settle()
    case.round({1: lambda: case.training(1, 2)}, slots=2)
    case.settle()
    case.round(data_plan(case, range(4)), slots=4)

    # Design review D1: a stall leaves the data passes of channels 0 to 3 waiting, then channels 4 to 7 send LTF1
    # and LTF2 back to back between the data. Each training pass waits behind the one before it, so channel 7's
    # LTF2 pass is still pending when its first data symbol arrives exactly one spacing later, and that symbol is
    # dropped but numbered.
    def release_then(channel):
        case.mark(READY_HIGH)
        case.training(channel, 1)

    case.settle()
    case.mark(READY_LOW)
    plan = data_plan(case, range(4))
    plan.update(training_plan(case, range(5, 8), 1))
    plan[4] = lambda: release_then(4)
    case.round(plan)
    plan = data_plan(case, range(4))
    plan.update(training_plan(case, range(4, 8), 2))
    case.round(plan)
    case.pending.add(7)
    plan = data_plan(case, range(4))
    plan[7] = lambda: case.data(7)
    case.round(plan)

    # once the lanes have drained, channel 7's next data symbol is its second
    case.idle(case.spacing)
    case.round(data_plan(case, EVERYONE))
    case.settle()
    case.check()
    case.end()
    return case


def backlog(name, seed, last):
    """Design review D1 on four trained channels, with last(case) driving channel 7 in slot 7 of the last round."""
    case = eight_channel_case(name, seed=seed)
    early, late = list(range(4)), list(range(4, 8))
    case.setup()
    case.mods({c: 1 + c % 3 for c in early})
    case.round(training_plan(case, early, 1))
    case.round(training_plan(case, early, 2))
    case.round(data_plan(case, early))
    case.check()

    # hold llr_ready low from slot 0 to the first cycle of slot 4, so that the data passes of channels 0 to 3 wait
    def release_then(channel):
        case.mark(READY_HIGH)
        case.training(channel, 1)

    case.held = True
    case.mark(READY_LOW)
    plan = data_plan(case, early)
    plan.update(training_plan(case, late, 1))
    plan[4] = lambda: release_then(4)
    case.round(plan)

    # each late channel sets its scheme during its own LTF2
    plan = data_plan(case, early)
    for c in late:
        plan[c] = lambda c=c: case.training(c, 2, mods={20: (c, 1 + c % 3)})
    case.round(plan)

    # channel 7's LTF2 pass is still pending at slot 7, exactly one spacing after the LTF2
    case.pending.add(7)
    plan = data_plan(case, early)
    plan[7] = lambda: last(case)
    case.round(plan)
    case.held = False
    return case


def backlog_data():
    """The symbol at one spacing is dropped, and the next one leaves as number 1 with the pilots of number 1."""
    case = backlog("backlog_data", 23, lambda case: case.data(7))
    case.idle(case.spacing)
    for _ in range(2):
        case.round(data_plan(case, EVERYONE))
    case.check()
    case.end()
    return case


def backlog_retrain():
    """An LTF1 dropped behind the pending LTF2 pass leaves channel 7 untrained, so the new packet is dropped."""
    case = backlog("backlog_retrain", 24, lambda case: case.training(7, 1))
    plan = data_plan(case, range(4))
    plan[7] = lambda: case.training(7, 2)
    case.round(plan)
    case.check()
    for _ in range(2):
        case.round(data_plan(case, EVERYONE))
    case.check()
    case.end()
    return case


def contract():
    case = eight_channel_case("contract", seed=16, interferer=[0.0, 0.0, 60.0, 7.0] + [0.0] * 4)
    normal = [0, 1, 2, 3]
    colliding = lambda c: c in (2, 3)
    case.setup()
    case.mods({c: (2, 3)[c % 2] for c in EVERYONE})

    def gap_after(channel, kind, last_pair, resume=False):
        pairs = case.pairs_of(channel, kind)
        drive_pairs(case, channel, kind, pairs, 0, last_pair)
        if resume:
            case.drive()
            drive_pairs(case, channel, kind, pairs, last_pair + 1, PAIRS - 2)

    def taken_over(channel, kind, last_pair, other, other_pair):
        """Pairs of a symbol up to last_pair, then the rest of the slot from another channel, from other_pair on."""
        pairs = case.pairs_of(channel, kind)
        drive_pairs(case, channel, kind, pairs, 0, last_pair)
        drive_pairs(case, other, kind, pairs, other_pair, other_pair + PAIRS - 2 - last_pair)

    # round 1: LTF1 of channel 4 broken by a one-cycle gap, so that it never trains here; a good type 0 symbol
    plan = training_plan(case, normal + [6, 7], 1)
    plan[4] = lambda: gap_after(4, 1, 29, resume=True)
    plan[5] = lambda: case.send(5, 0, case.tx[5].training())
    case.round(plan)
    case.check()

    # round 2: LTF2 of channel 4 without its LTF1 is dropped; a type 0 symbol broken by a gap
    plan = training_plan(case, normal + [4, 6, 7], 2)
    plan[5] = lambda: gap_after(5, 0, 39)
    case.round(plan)
    case.check()

    # round 3: a whole data symbol of channel 13, which the block lacks, and updates of channels 9 and 10 ahead of
    # channel 1's and channel 2's data, which it ignores
    plan = data_plan(case, normal + [4, 6, 7], colliding)
    plan[5] = lambda: drive_pairs(case, 13, 3, case.pairs_of(5, 3), 0, PAIRS - 1)
    case.round(plan, mods={(0, 40): (9, 1), (1, 30): (10, 3)})
    case.check()

    # Round 4: channels 8 to 15 where a block that dropped bit 3 would see channels 1, 3, 4, 6 and 7. A whole LTF1
    # of channel 9 in the slot of channel 1, which sends nothing and stays trained, an update of channel 11 in
    # channel 3's pair 0, a pair 0 of channel 12 alone, a stray pair, a type change, channel 14 taking over channel
    # 6's symbol at its next pair and a pair 0 of channel 15 in the middle of channel 7's symbol.
    def alone():
        case.drive(1, 12, 1, 0, case.pairs_of(4, 1)[0])
        case.idle(20)
        case.drive(1, 4, 3, 17, case.pairs_of(4, 3)[17])

    def type_change():
        pairs = case.pairs_of(5, 0)
        drive_pairs(case, 5, 0, pairs, 0, 29)
        case.drive(1, 5, 1, 30, pairs[30])

    plan = data_plan(case, normal, colliding)
    plan[1] = lambda: drive_pairs(case, 9, 1, case.pairs_of(1, 1), 0, PAIRS - 1)
    plan[3] = lambda: case.data(3, True, mods={0: (11, 1)})
    plan[4] = alone
    plan[5] = type_change
    plan[6] = lambda: taken_over(6, 3, 19, 14, 20)
    plan[7] = lambda: taken_over(7, 3, 25, 15, 0)
    case.round(plan)
    case.check()

    # round 5: channels 6 and 7 retrain; a wrong channel in the middle of a type 0 symbol
    def wrong_channel():
        pairs = case.pairs_of(5, 0)
        drive_pairs(case, 5, 0, pairs, 0, 19)
        case.drive(1, 4, 0, 20, pairs[20])

    plan = data_plan(case, normal, colliding)
    plan.update(training_plan(case, [6, 7], 1))
    plan[5] = wrong_channel
    case.round(plan)
    case.check()

    # round 6: LTF2 of channels 6 and 7, two pairs of a type 0 symbol swapped
    def out_of_order():
        pairs = case.pairs_of(5, 0)
        for pair in list(range(10)) + [11, 10] + list(range(12, PAIRS)):
            case.drive(1, 5, 0, pair, pairs[pair])

    plan = data_plan(case, normal, colliding)
    plan.update(training_plan(case, [6, 7], 2))
    plan[5] = out_of_order
    case.round(plan)
    case.check()

    # round 7: a pair 0 of channel 7 cuts channel 6's data symbol and starts its own, which must come out
    def cut_by_next():
        pairs = case.pairs_of(6, 3)
        case.idle(SLOT - 26)
        drive_pairs(case, 6, 3, pairs, 0, 25)
        case.data(7)

    plan = data_plan(case, normal, colliding)
    plan[6] = cut_by_next
    case.round(plan)
    case.check()

    # Round 8: a stall queues the data passes of channels 0 to 3, and channel 4's LTF1 arrives as they start to
    # flow, so its pass waits behind them until it turns urgent. Their latency is not bounded.
    case.held = True
    case.mark(READY_LOW)
    case.round(data_plan(case, normal, colliding), slots=4)
    case.held = False
    case.mark(READY_HIGH)
    case.mark(URGENCY_WATCH)
    ltf1 = case.cycle
    case.training(4, 1)

    # channel 4's LTF2 starts exactly one spacing after its LTF1 and must be accepted, then channel 6 retrains
    case.idle(ltf1 + case.spacing - case.cycle)
    case.training(4, 2)
    case.training(6, 1)
    case.data(7)
    case.settle()
    case.check()

    # round 10: channel 4 carries data after training at the spacing
    plan = data_plan(case, normal + [4, 7], colliding)
    plan.update(training_plan(case, [6], 2))
    case.round(plan)
    case.check()

    # Rounds 11 and 12: channel 3 starts one cycle short of the spacing, in channel 2's slot, and is refused.
    # Keep both of its starts in one stretch of stream without a check, because a check holds the stream while clk
    # runs on and would make the two starts legal at the ports. Channel 4 follows at exactly the spacing.
    def early():
        case.idle(SLOT - 1)
        pairs = case.pairs_of(3, 3, colliding=True)
        drive_pairs(case, 3, 3, pairs, 0, PAIRS - 1)

    case.round(data_plan(case, normal + [4, 6, 7], colliding))
    plan = data_plan(case, [0, 1, 4, 6, 7], colliding)
    plan[2] = early
    case.round(plan)
    case.check()

    case.round(data_plan(case, normal + [4, 6, 7], colliding))
    case.check()
    case.end()
    return case


def reset_clk():
    case = eight_channel_case("reset_clk", seed=17, interferer=[0.0] * 4 + [80.0] * 2 + BORDERLINE[1:3], threshold=0x50,
                 forget=2, llr_shift=5)
    case.setup()
    schemes = {c: (3, 2, 1, 3)[c % 4] for c in EVERYONE}
    case.mods(schemes)
    case.round(training_plan(case, EVERYONE, 1))
    case.round(training_plan(case, EVERYONE, 2))
    case.round(data_plan(case, EVERYONE, lambda c: c >= 4))
    case.check()

    # reset inside channel 3's symbol while channel 2's LLRs leave
    case.round(data_plan(case, range(3)), slots=3)
    pairs = case.pairs_of(3, 3)
    for pair in range(PAIRS):
        if pair == 46:
            case.reset(4)
        case.drive(1, 3, 3, pair, pairs[pair])
    case.send(4, 0, case.tx[4].training())
    case.pause(bus(BUS_POLL, STATUS, 1, 1))
    case.check()

    # channels 6 and 7 send LTF2 first: their LTF1 from before rst_n no longer counts
    case.settle()
    case.mods(schemes)
    first, last = list(range(6)), [6, 7]
    plan = training_plan(case, first, 1)
    plan.update(training_plan(case, last, 2))
    case.round(plan)
    plan = training_plan(case, first, 2)
    plan.update(training_plan(case, last, 1))
    case.round(plan)
    plan = data_plan(case, first, lambda c: c >= 4)
    plan.update(training_plan(case, last, 2))
    case.round(plan)
    for _ in range(2):
        case.round(data_plan(case, EVERYONE, lambda c: c >= 4))
    case.check()
    case.end()
    return case


def reset_hclk():
    case = eight_channel_case("reset_hclk", seed=18, interferer=[0.0] * 4 + [80.0] * 2 + BORDERLINE[1:3])
    case.setup()
    case.mods({c: (2, 3)[c % 2] for c in EVERYONE})
    case.round(training_plan(case, EVERYONE, 1))
    case.round(training_plan(case, EVERYONE, 2))
    case.round(data_plan(case, EVERYONE, lambda c: c >= 4))
    case.check()

    # hresetn inside channel 5's symbol; the seven symbols after ENABLE 0 has landed are discarded
    case.round(data_plan(case, range(5), lambda c: c >= 4), slots=5)
    tones, bits = case.tx[5].data(case.scheme[5], True)
    case.next_bits = bits
    for pair in range(PAIRS):
        if pair == 10:
            case.reset(0, hclk=True)
        case.drive(1, 5, 3, pair, pack_pair(tones[0][pair], tones[1][pair]))
    case.next_bits = None
    case.idle(HCLK_RESET_CYCLES - 41)
    for channel in [6, 7, 0, 1, 2, 3, 4]:
        case.data(channel, channel >= 4, keep_pn=True)
    case.check()

    case.pause(bus(BUS_READ, CTRL, 0), bus(BUS_READ, THRESHOLD, 0x60), bus(BUS_READ, FORGET, 3),
               bus(BUS_READ, LLR_SHIFT, 6), bus(BUS_WRITE, CTRL, 1), bus(BUS_BOUND))
    case.enabled = True
    case.settle()
    for _ in range(3):
        case.round(data_plan(case, EVERYONE, lambda c: c >= 4))
    case.check()
    case.end()
    return case


def reset_both():
    config = dict(threshold=0x58, forget=2, llr_shift=5)
    case = eight_channel_case("reset_both", seed=19, interferer=[0.0] * 5 + [75.0] + BORDERLINE[2:], **config)
    schemes = {c: (1, 2, 3)[c % 3] for c in EVERYONE}
    reconfigure = [bus(BUS_READ, CTRL, 0), bus(BUS_WRITE, THRESHOLD, config["threshold"]),
                   bus(BUS_WRITE, FORGET, config["forget"]), bus(BUS_WRITE, LLR_SHIFT, config["llr_shift"]),
                   bus(BUS_WRITE, CTRL, 1), bus(BUS_BOUND)]

    case.stream.append(OP_SWEEP << 100)
    case.pause(*reconfigure[1:])
    case.enabled = True
    case.mods(schemes)
    case.round(training_plan(case, EVERYONE, 1))
    case.round(training_plan(case, EVERYONE, 2))

    def cut(channel, kind, at):
        def action():
            pairs = case.pairs_of(channel, kind)
            for pair in range(PAIRS):
                if pair == at:
                    case.reset(4, hclk=True)
                if pair >= at + 6:
                    break
                case.drive(1, channel, kind, pair, pairs[pair])
        return action

    # both resets inside a data round, then inside a training round
    slot = case.rng.randrange(2, 6)
    at = case.rng.randrange(10, 46)
    plan = data_plan(case, range(slot), lambda c: c >= 5)
    plan[slot] = cut(slot, 3, at)
    case.round(plan)
    case.set_config(**config)
    case.pause(*reconfigure)
    case.enabled = True
    case.check()

    case.settle()
    case.mods(schemes)
    case.round(training_plan(case, EVERYONE, 1))
    slot = case.rng.randrange(1, 7)
    plan = training_plan(case, range(slot), 2)
    plan[slot] = cut(slot, 2, 50 - 6)
    case.round(plan)
    case.set_config(**config)
    case.pause(*reconfigure)
    case.enabled = True
    case.check()

    case.settle()
    case.mods(schemes)
    case.round(training_plan(case, EVERYONE, 1))
    case.round(training_plan(case, EVERYONE, 2))
    for _ in range(3):
        case.round(data_plan(case, EVERYONE, lambda c: c >= 5))
    case.check()
    case.end()
    return case


def registers():
    case = eight_channel_case("registers", seed=20, interferer=[0.0, 0.0, 50.0, 90.0] + [0.0] * 4, threshold=0x40, forget=1,
                 llr_shift=4)
    case.pause(bus(BUS_SPECIAL, data=SPECIAL_REGISTERS), bus(BUS_WRITE, THRESHOLD, 0x40), bus(BUS_WRITE, FORGET, 1),
               bus(BUS_WRITE, LLR_SHIFT, 4), bus(BUS_READ, THRESHOLD, 0x40), bus(BUS_READ, FORGET, 1),
               bus(BUS_READ, LLR_SHIFT, 4), bus(BUS_WRITE, CTRL, 1), bus(BUS_BOUND))
    case.enabled = True
    channels = [0, 1, 2, 3]
    case.mods({0: 1, 1: 2, 2: 3, 3: 3})
    case.round(training_plan(case, channels, 1))
    case.round(training_plan(case, channels, 2))
    case.round(data_plan(case, channels, lambda c: c >= 2))
    case.check()

    # ENABLE crossing: a symbol one bound after the write is discarded, and so is a pair of channel 12, then a symbol
    # is taken
    case.pause(bus(BUS_WRITE, CTRL, 0), bus(BUS_BOUND))
    case.enabled = False
    case.training(4, 1)
    case.drive(1, 12, 1, 0, 0)
    case.pause(bus(BUS_WRITE, CTRL, 1), bus(BUS_BOUND))
    case.enabled = True
    case.training(5, 1)

    # a stray pair is visible one bound later
    case.drive(1, 6, 3, 33, 0)
    case.pause(bus(BUS_BOUND, data=1), bus(BUS_READ, ERRORS, 1), bus(BUS_READ, STATUS, 3))
    case.check()

    # new THRESHOLD, FORGET and LLR_SHIFT for the passes that follow
    case.pause(bus(BUS_WRITE, LLR_SHIFT, 7), bus(BUS_WRITE, THRESHOLD, 0xFF), bus(BUS_WRITE, FORGET, 5),
               bus(BUS_BOUND))
    case.set_config(threshold=0xFF, forget=5, llr_shift=7)
    case.settle()
    for _ in range(2):
        case.round(data_plan(case, channels, lambda c: c >= 2))
    case.check()
    case.pause(bus(BUS_WRITE, THRESHOLD, 0), bus(BUS_WRITE, LLR_SHIFT, 2), bus(BUS_BOUND))
    case.set_config(threshold=0, llr_shift=2)
    case.round(data_plan(case, channels, lambda c: c >= 2))
    case.check()
    case.end()
    return case


def spacing():
    return bench_cases.spacing(CHANNELS)


def peak():
    case = eight_channel_case("peak", seed=22, forget=1)

    # Every channel's interferer has a null at the last pilot of lane 0 and the last of lane 1, which the last data
    # tones of both lanes take their residual from, so those tones hold the smallest covariance of the pass. The
    # exponent after the fade must come from the largest field that a pass wrote over all its tones.
    for c in EVERYONE:
        case.tx[c].interferer = NotchedLink(case.rng, 250.0, -2, 40)
    case.setup()
    case.mods({c: 1 + c % 3 for c in EVERYONE})
    case.round(training_plan(case, EVERYONE, 1))
    case.round(training_plan(case, EVERYONE, 2))
    for _ in range(3):
        case.round(data_plan(case, EVERYONE, lambda c: True))
    case.check()

    # the interferers fall to a fifth and still set the flags
    fade(case, EVERYONE, 0.2)
    for _ in range(2):
        case.round(data_plan(case, EVERYONE, lambda c: True))
    case.check()
    case.end()
    return case


RUNS = [workload, idle, qpsk2, qpsk4, mixed, burst, backpressure, backlog_data, backlog_retrain, contract, reset_clk,
        reset_hclk, reset_both, registers, spacing, peak]
