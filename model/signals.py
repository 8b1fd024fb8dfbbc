"""Test signals for jabbah-irc: preambles, data symbols and interferers"""

import math
import random

from irc_model import (PAIRS, PILOT_PAIRS, data_pairs, ltf_sign, pilot_index,
                       pilot_signs, tone_of)

FULL_SCALE = 511


def quantise(value):
    return max(-FULL_SCALE, min(FULL_SCALE, int(round(value))))


class Link:
    """One transmitter seen by both antennas: a smooth channel across the band."""

    def __init__(self, rng, amplitude, taps=3):
        self.gains = []
        for _ in range(2):
            paths = []
            for tap in range(taps):
                scale = amplitude * math.exp(-tap) / math.sqrt(2)
                paths.append((complex(rng.gauss(0, scale), rng.gauss(0, scale)), rng.uniform(0, 1.0)))
            self.gains.append(paths)

    def response(self, antenna, tone):
        total = 0j
        for gain, delay in self.gains[antenna]:
            total += gain * complex(math.cos(2 * math.pi * delay * tone / 128),
                                    -math.sin(2 * math.pi * delay * tone / 128))
        return total


class NotchedLink(Link):
    """An interferer of two paths whose response falls to zero at one tone and every period tones from it."""

    def __init__(self, rng, amplitude, zero, period):
        delay = 128 / period
        turn = complex(math.cos(2 * math.pi * delay * zero / 128), math.sin(2 * math.pi * delay * zero / 128))
        self.gains = []
        for _ in range(2):
            first = complex(rng.gauss(0, 1), rng.gauss(0, 1))
            first *= amplitude / 2 / abs(first)
            self.gains.append([(first, 0.0), (-first * turn, delay)])


def constellation(scheme, bits):
    if scheme == 1:
        return complex(1 - 2 * bits[0], 0)
    if scheme == 2:
        return complex(1 - 2 * bits[0], 1 - 2 * bits[1]) / math.sqrt(2)
    re = (1 - 2 * bits[0]) * (1 + 2 * bits[1])
    im = (1 - 2 * bits[2]) * (1 + 2 * bits[3])
    return complex(re, im) / math.sqrt(10)


class Transmitter:
    """A channel's wanted signal, with noise and an optional interferer."""

    def __init__(self, rng, amplitude=150.0, noise=3.0, interferer=0.0):
        self.rng = rng
        self.link = Link(rng, amplitude)
        self.noise = noise
        self.interferer_level = interferer
        self.interferer = Link(rng, interferer) if interferer else None
        self.pn_state = 0x1FF

    def _receive(self, lane, pair, symbol, interfering):
        tone = tone_of(lane, pair)
        values = []
        for antenna in range(2):
            sample = self.link.response(antenna, tone) * symbol
            if interfering and self.interferer:
                sample += self.interferer.response(antenna, tone) * interfering
            sample += complex(self.rng.gauss(0, self.noise), self.rng.gauss(0, self.noise))
            values += [quantise(sample.real), quantise(sample.imag)]
        return tuple(values)

    def training(self):
        tones = [[None] * PAIRS for _ in range(2)]
        for lane in range(2):
            for pair in range(PAIRS):
                tones[lane][pair] = self._receive(lane, pair, ltf_sign(lane, pair), 0)
        self.pn_state = 0x1FF
        return tones

    def data(self, scheme, colliding):
        signs, self.pn_state = pilot_signs(self.pn_state)
        tones = [[None] * PAIRS for _ in range(2)]
        bits = [[], []]
        for lane in range(2):
            for pair in range(PAIRS):
                interfering = 0
                if colliding:
                    interfering = complex(self.rng.choice((-1, 1)), self.rng.choice((-1, 1))) / math.sqrt(2)
                index = pilot_index(lane, pair)
                if index is not None:
                    symbol = signs[lane * 4 + index]
                else:
                    tone_bits = [self.rng.randrange(2) for _ in range(4)]
                    if scheme == 1:
                        tone_bits[1:] = [0, 0, 0]
                    elif scheme == 2:
                        tone_bits[2:] = [0, 0]
                    bits[lane].append(tone_bits)
                    symbol = constellation(scheme, tone_bits)
                tones[lane][pair] = self._receive(lane, pair, symbol, interfering)
        return tones, bits


def pack_pair(lane0, lane1):
    word = 0
    for index, value in enumerate(tuple(lane0) + tuple(lane1)):
        word |= (value & 0x3FF) << (10 * index)
    return word


__all__ = ["Transmitter", "pack_pair", "data_pairs", "PILOT_PAIRS"]
