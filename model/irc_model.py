"""jabbah-irc reference model"""

PAIRS = 52
DATA_TONES = 48
LLR_MAX = 31

# channels of jabbah_irc (jabbah_irc_c8 has 8) and SRAM words of each channel
CHANNELS = 16
CHANNEL_WORDS = 64

# pilot tones and their pairs in each lane
PILOT_TONES = (-38, -26, -14, -2, 2, 14, 26, 38)
PILOT_PAIRS = ((14, 26, 38, 50), (1, 13, 25, 37))


def tone_of(lane, pair):
    return -52 + pair if lane == 0 else 1 + pair


def rshift(value, shift):
    """Shift right, round to nearest with ties away from zero."""
    if shift <= 0:
        return value << -shift
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def bitlen(value):
    return int(value).bit_length()


def pn9(count, state=0x1FF):
    """Bits of x^9 + x^5 + 1, from an all-ones state."""
    bits = []
    for _ in range(count):
        bit = ((state >> 8) ^ (state >> 4)) & 1
        bits.append(bit)
        state = ((state << 1) | bit) & 0x1FF
    return bits, state


# long training signs, tone order -52..-1, 1..52
LTF_BITS, _ = pn9(104)


def ltf_sign(lane, pair):
    return 1 - 2 * LTF_BITS[lane * 52 + pair]


def pilot_index(lane, pair):
    """Index 0..3 of the pilot within the lane, or None for a data tone."""
    pairs = PILOT_PAIRS[lane]
    return pairs.index(pair) if pair in pairs else None


def nearest_pilot(lane, pair):
    """Nearest pilot by tone distance; a tie goes to the pilot nearer DC."""
    tone = tone_of(lane, pair)
    best = None
    for index, pilot_pair in enumerate(PILOT_PAIRS[lane]):
        pilot = tone_of(lane, pilot_pair)
        key = (abs(tone - pilot), abs(pilot))
        if best is None or key < best[0]:
            best = (key, index)
    return best[1]


def data_pairs(lane):
    return [p for p in range(PAIRS) if pilot_index(lane, p) is None]


def spacing(channels=CHANNELS):
    """Least cycles between the starts of two symbols of one channel."""
    return PAIRS * channels


def pilot_signs(state):
    """Eight pilot polarities of one data symbol, and the next state."""
    bits, state = pn9(8, state)
    return [1 - 2 * b for b in bits], state


# reciprocal seed table: 2^16 / (1 + (i + 0.5) / 64), rounded
RECIP_SEED = [((1 << 24) // (129 + 2 * i) + 1) >> 1 for i in range(64)]


def reciprocal(det):
    """Normalised reciprocal of a positive det: (r1, e), 1/det ~ r1 * 2^-(16+e)."""
    e = bitlen(det) - 1
    if e <= 15:
        mant = det << (15 - e)
    else:
        mant = min(rshift(det, e - 15), 65535)
    seed = RECIP_SEED[(mant >> 9) & 63]
    product = rshift(mant * seed, 15)
    correction = (1 << 17) - product
    r1 = min(rshift(seed * correction, 16), 65535)
    return r1, e


def cmul_conj(a_re, a_im, b_re, b_im):
    """a * conj(b)"""
    return a_re * b_re + a_im * b_im, a_im * b_re - a_re * b_im


def outer(v, beta):
    """v v^H + beta I as (r11, r22, r12 re, r12 im); v = (v0r, v0i, v1r, v1i)."""
    v0r, v0i, v1r, v1i = v
    r12r, r12i = cmul_conj(v0r, v0i, v1r, v1i)
    return [v0r * v0r + v0i * v0i + beta, v1r * v1r + v1i * v1i + beta, r12r, r12i]


def ant_power(v):
    return v[0] * v[0] + v[1] * v[1], v[2] * v[2] + v[3] * v[3]


def collision_flag(energy, baseline, threshold):
    """energy: pilot residual energy of both lanes; baseline: LTF2 sum."""
    return energy * 208 > baseline * threshold


def beta_of(baseline):
    return rshift(baseline * 315, 15)


def choose_exponent(raw, flag, peak, pilot_peak, beta, old_exponent):
    if not raw and not flag:
        return old_exponent
    bound = peak + beta if raw else peak
    if flag:
        bound = max(bound, pilot_peak + beta)
    return max(0, bitlen(bound) - 15)


def update_tone(stored, raw, flag, old_exponent, exponent, beta, residual, forget):
    """Covariance of one data tone: (fields written, wide values)."""
    if raw:
        wide = outer(stored, beta)
    else:
        wide = [f << old_exponent for f in stored]
    if flag:
        target = outer(residual, beta)
        wide = [w + rshift(t - w, forget) for w, t in zip(wide, target)]
    fields = [saturate(rshift(w, exponent), 16) for w in wide]
    return fields


def weight_tone(fields, exponent, beta, h, y, scheme, llr_shift):
    """Weights, SINR scaling and demapping of one data tone: four LLRs."""
    f11, f22, f12r, f12i = fields
    h0r, h0i, h1r, h1i = h
    y0r, y0i, y1r, y1i = y

    # determinant with the diagonal-load floor
    det = f11 * f22 - f12r * f12r - f12i * f12i
    floor = rshift(beta * (((f11 + f22) << exponent) - beta), 2 * exponent)
    det = max(det, floor, 1)

    # g = adj(R) h
    g0r = f22 * h0r - (f12r * h1r - f12i * h1i)
    g0i = f22 * h0i - (f12r * h1i + f12i * h1r)
    g1r = f11 * h1r - (f12r * h0r + f12i * h0i)
    g1i = f11 * h1i - (f12r * h0i - f12i * h0r)
    peak = max(abs(g0r), abs(g0i), abs(g1r), abs(g1i))
    q = max(0, bitlen(peak) - 15)
    g0r, g0i, g1r, g1i = [saturate(rshift(g, q), 16) for g in (g0r, g0i, g1r, g1i)]

    # s = h^H g and z = g^H y
    s = h0r * g0r + h0i * g0i + h1r * g1r + h1i * g1i
    s = max(s, 0)
    zr = g0r * y0r + g0i * y0i + g1r * y1r + g1i * y1i
    zi = g0r * y0i - g0i * y0r + g1r * y1i - g1i * y1r

    r1, e = reciprocal(det)
    bound = rshift(s * 81, 7)

    if scheme == 1:
        values = [zr]
    elif scheme == 2:
        values = [zr, zi]
    else:
        values = []
        for z in (zr, zi):
            if abs(z) <= bound:
                values.append(z)
            else:
                values.append(2 * z - (bound if z > 0 else -bound))
            values.append(bound - abs(z))
    # The fields hold R >> x, so adj(F) / det(F) is 2^x R^-1 and x is shifted out with the rest. A shift at or
    # past the product width leaves 0, as rshift gives for any |v r1| < 2^44.
    shift = 16 + e - q + llr_shift + exponent
    llrs = [max(-LLR_MAX, min(LLR_MAX, rshift(v * r1, shift))) for v in values]
    return llrs + [0] * (4 - len(llrs))


class ChannelState:
    def __init__(self):
        self.trained = False
        self.ltf1_valid = False
        self.raw = False
        self.scheme = 0
        self.symbol = 0
        self.pn_state = 0x1FF
        self.baseline = 0
        self.beta = 0
        self.flag = False
        self.exponent = [0, 0]
        self.peak = [0, 0]


class Model:
    """Symbol-level model of the block: memories, channel state and passes.

    Each call to symbol() is one channel-symbol as the block accepts it, in
    acceptance order; passes are taken to complete before the next symbol of
    the same channel, as the drop rule guarantees.
    """

    def __init__(self, threshold=0x60, forget=3, llr_shift=6, channel_count=CHANNELS):
        self.threshold = threshold
        self.forget = forget
        self.llr_shift = llr_shift
        self.channel_count = channel_count
        self.spacing = spacing(channel_count)
        depth = channel_count * CHANNEL_WORDS
        self.channels = [ChannelState() for _ in range(channel_count)]
        self.chan_mem = [[[0] * 4 for _ in range(depth)] for _ in range(2)]
        self.cov_mem = [[[0] * 4 for _ in range(depth)] for _ in range(2)]
        self.counts = dict(symbols=0, collisions=0, drops=0)

    def exists(self, channel):
        """A tone pair or modulation update of another channel breaks the contract or is ignored."""
        return 0 <= channel < self.channel_count

    def set_scheme(self, channel, scheme):
        if self.exists(channel):
            self.channels[channel].scheme = scheme

    def trained_bits(self):
        """TRAINED as read over AHB-Lite: bits of channels that do not exist read 0."""
        return sum(1 << c for c, state in enumerate(self.channels) if state.trained)

    def collision_bits(self):
        return sum(1 << c for c, state in enumerate(self.channels) if state.flag)

    def symbol(self, channel, kind, tones):
        """tones[lane][pair] = (a0r, a0i, a1r, a1i). Returns the data symbol's
        LLR beats, or None for a symbol with no output."""
        assert self.exists(channel), "channel %d of %d" % (channel, self.channel_count)
        state = self.channels[channel]
        if kind == 1:
            return self._ltf1(channel, state, tones)
        if kind == 2:
            return self._ltf2(channel, state, tones)
        if kind == 3:
            return self._data(channel, state, tones)
        return None

    def _ltf1(self, channel, state, tones):
        state.trained = False
        state.ltf1_valid = True
        self.counts["symbols"] += 1
        for lane in range(2):
            for pair in range(PAIRS):
                sign = ltf_sign(lane, pair)
                self.cov_mem[lane][channel * CHANNEL_WORDS + pair] = [sign * v for v in tones[lane][pair]]
        return None

    def _ltf2(self, channel, state, tones):
        if not state.ltf1_valid:
            self.counts["drops"] += 1
            return None
        self.counts["symbols"] += 1
        total = 0
        peaks = [0, 0]
        for lane in range(2):
            for pair in range(PAIRS):
                address = channel * CHANNEL_WORDS + pair
                sign = ltf_sign(lane, pair)
                first = self.cov_mem[lane][address]
                second = [sign * v for v in tones[lane][pair]]
                h = [rshift(a + b, 1) for a, b in zip(first, second)]
                d = [rshift(a - b, 1) for a, b in zip(first, second)]
                self.chan_mem[lane][address] = h
                self.cov_mem[lane][address] = d
                p0, p1 = ant_power(d)
                total += p0 + p1
                peaks[lane] = max(peaks[lane], p0, p1)
        state.baseline = total
        state.beta = beta_of(total)
        state.peak = peaks
        state.exponent = [0, 0]
        state.raw = True
        state.trained = True
        state.ltf1_valid = False
        state.symbol = 0
        state.pn_state = 0x1FF
        return None

    def skip(self, channel):
        """A data symbol dropped behind its channel's pending pass still takes a number and eight pilot polarities."""
        state = self.channels[channel]
        if state.trained:
            _, state.pn_state = pilot_signs(state.pn_state)
            state.symbol = (state.symbol + 1) & 0xFF

    def _data(self, channel, state, tones):
        if not state.trained:
            self.counts["drops"] += 1
            return None
        number = state.symbol
        signs, state.pn_state = pilot_signs(state.pn_state)
        state.symbol = (state.symbol + 1) & 0xFF
        if state.scheme == 0:
            return None
        self.counts["symbols"] += 1

        # pilot residuals and energy
        residuals = [[None] * 4, [None] * 4]
        pilot_peak = [0, 0]
        energy = 0
        for lane in range(2):
            for index, pair in enumerate(PILOT_PAIRS[lane]):
                sign = signs[lane * 4 + index]
                h = self.chan_mem[lane][channel * CHANNEL_WORDS + pair]
                e = [y - sign * c for y, c in zip(tones[lane][pair], h)]
                residuals[lane][index] = e
                p0, p1 = ant_power(e)
                energy += p0 + p1
                pilot_peak[lane] = max(pilot_peak[lane], p0, p1)
        flag = collision_flag(energy, state.baseline, self.threshold)
        state.flag = flag
        if flag:
            self.counts["collisions"] += 1

        # pass
        llrs = [[], []]
        raw = state.raw
        for lane in range(2):
            old = state.exponent[lane]
            exponent = choose_exponent(raw, flag, state.peak[lane], pilot_peak[lane], state.beta, old)
            write = raw or flag
            written_peak = 0
            for pair in data_pairs(lane):
                address = channel * CHANNEL_WORDS + pair
                stored = self.cov_mem[lane][address]
                residual = residuals[lane][nearest_pilot(lane, pair)]
                if write:
                    fields = update_tone(stored, raw, flag, old, exponent, state.beta, residual, self.forget)
                    self.cov_mem[lane][address] = fields
                    written_peak = max(written_peak, max(abs(f) for f in fields) << exponent)
                else:
                    fields = stored
                tone = weight_tone(fields, exponent, state.beta, self.chan_mem[lane][address],
                                   tones[lane][pair], state.scheme, self.llr_shift)
                llrs[lane].append(tone)
            if write:
                state.peak[lane] = written_peak
                state.exponent[lane] = exponent
        state.raw = False
        return dict(channel=channel, scheme=state.scheme, symbol=number, flag=flag, llrs=llrs)


def pack_tone(llrs):
    word = 0
    for j, value in enumerate(llrs):
        word |= (value & 0x3F) << (6 * j)
    return word


def pack_beat(lane0, lane1):
    return pack_tone(lane0) | (pack_tone(lane1) << 24)
