"""Bit-exact transaction model of emporia_eq."""

from tables import ATAN, GAIN, LOG, LOSS, RECIP, RECIP9, SIN


# Integer helpers

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def satu(value, bits):
    return max(0, min((1 << bits) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def msb(value):
    return value.bit_length() - 1


def lg(value):
    position = msb(value)
    if position >= 4:
        fraction = (value >> (position - 4)) & 0xF
    else:
        fraction = (value << (4 - position)) & 0xF
    return 16 * position + LOG[fraction]


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cscale(real, a):
    return (real * a[0], real * a[1])


# Tone word fields

def tone_samples(tone):
    """Return (y0, y1), the complex samples of chains 0 and 1 of tone word bits 47:0."""
    y0 = (signed(tone >> 36, 12), signed(tone >> 24, 12))
    y1 = (signed(tone >> 12, 12), signed(tone, 12))
    return y0, y1


def pack_tone(y0, y1):
    fields = (y0[0], y0[1], y1[0], y1[1])
    word = 0
    for field in fields:
        word = (word << 12) | (field & 0xFFF)
    return word


# Training sequence

def training_signs(seed, count):
    """Return L_t for t = 0 .. count-1 as +1 or -1."""
    state = seed & 0x7F
    signs = []
    for _ in range(count):
        bit = ((state >> 6) ^ (state >> 3)) & 1
        signs.append(-1 if bit else 1)
        state = ((state << 1) | bit) & 0x7F
    return signs


# Weights

def weights(ltf1, ltf2, negate, blank1, blank2, noise_var):
    """Weight word of one tone from its LTF1 and LTF2 tone words (bits 47:0)."""
    v = noise_var if noise_var else 1
    sign = -1 if negate else 1

    # blanking compensation
    first = tone_samples(ltf1)
    second = tone_samples(ltf2)
    gain1 = GAIN[blank1]
    gain2 = GAIN[blank2]
    first = [tuple(sat((part * gain1) >> 12, 13) for part in y) for y in first]
    second = [tuple(sat((part * gain2) >> 12, 13) for part in y) for y in second]

    # channel, h[r][s]
    h = [[cscale(sign, csub(first[r], second[r])), cscale(sign, cadd(first[r], second[r]))]
         for r in range(2)]

    # Gram matrix
    def power(a):
        return a[0] * a[0] + a[1] * a[1]

    g00 = satu(((power(h[0][0]) + power(h[1][0])) >> 12) + v, 17)
    g11 = satu(((power(h[0][1]) + power(h[1][1])) >> 12) + v, 17)
    cross = cadd(cmul(conj(h[0][0]), h[0][1]), cmul(conj(h[1][0]), h[1][1]))
    g01 = tuple(sat(part >> 12, 17) for part in cross)

    det = g00 * g11 - g01[0] * g01[0] - g01[1] * g01[1]
    if det <= 0:
        return 0

    # adjugate times conjugate channel, a[s][r]
    a = [
        [csub(cscale(g11, conj(h[r][0])), cmul(g01, conj(h[r][1]))) for r in range(2)],
        [csub(cscale(g00, conj(h[r][1])), cmul(conj(g01), conj(h[r][0]))) for r in range(2)],
    ]

    # reciprocal and scaling
    p = msb(det)
    index = (det >> (p - 8)) if p >= 8 else (det << (8 - p))
    reciprocal = RECIP[index & 0xFF]
    word = 0
    position = 0
    for s in range(2):
        for r in range(2):
            for part in a[s][r]:
                value = sat((part * reciprocal) >> (p + 4), 14)
                word |= (value & 0x3FFF) << position
                position += 14

    # SNR figures
    snr0 = min(max(lg(det) - lg(v) - lg(g11), 0), 255)
    snr1 = min(max(lg(det) - lg(v) - lg(g00), 0), 255)
    word |= snr0 << 112
    word |= snr1 << 120
    return word


def weight_parts(word):
    """Split a weight word into w[s][r] complex pairs and (SNR0, SNR1)."""
    w = [[None, None], [None, None]]
    position = 0
    for s in range(2):
        for r in range(2):
            w[s][r] = (signed(word >> position, 14), signed(word >> (position + 14), 14))
            position += 28
    return w, ((word >> 112) & 0xFF, (word >> 120) & 0xFF)


def stream_weights(word, stream):
    """The 56-bit slice of a weight word that one stream uses."""
    return (word >> (56 * stream)) & ((1 << 56) - 1)


# Equalizer

def equalize(stream_word, tone):
    """x' of one stream: sat_18((w_s0 * y0 + w_s1 * y1) >> 6)."""
    w0 = (signed(stream_word, 14), signed(stream_word >> 14, 14))
    w1 = (signed(stream_word >> 28, 14), signed(stream_word >> 42, 14))
    y0, y1 = tone_samples(tone)
    x = cadd(cmul(w0, y0), cmul(w1, y1))
    return (sat(x[0] >> 6, 18), sat(x[1] >> 6, 18))


# Angles

def atan2(x, y):
    """Angle of (x, y) in 1/65536 of a turn."""
    ax = abs(x)
    ay = abs(y)
    swapped = ay > ax
    u, v = (ay, ax) if swapped else (ax, ay)
    if u == 0:
        return 0

    p = msb(u)
    if p >= 8:
        un = u >> (p - 8)
        vn = v >> (p - 8)
    else:
        un = u << (8 - p)
        vn = v << (8 - p)

    ratio = min((vn * RECIP9[un - 256]) >> 8, 256)
    angle = ATAN[ratio]
    if swapped:
        angle = 16384 - angle

    if x >= 0 and y >= 0:
        return angle
    if x < 0 and y >= 0:
        return 32768 - angle
    if x < 0:
        return 32768 + angle
    return (65536 - angle) % 65536


def sincos(theta):
    """Return (sin, cos) of a 16-bit angle, each a signed 13-bit value."""
    a = (theta & 0xFFFF) >> 6
    quadrant = a >> 8
    i = a & 0xFF
    if quadrant == 0:
        return SIN[i], SIN[255 - i]
    if quadrant == 1:
        return SIN[255 - i], -SIN[i]
    if quadrant == 2:
        return -SIN[i], -SIN[255 - i]
    return -SIN[255 - i], SIN[i]


# Lane

def lane_point(stream_word, tone, phase, slope, offset, gain, zero=False):
    """One equalized, rotated and scaled point (re, im), each signed 16 bits.

    phase is unsigned 16 bits, slope is signed (a 16-bit value is read as two's
    complement), offset is t - N/2 and gain is GAIN[b].
    """
    if zero:
        return (0, 0)
    x = equalize(stream_word, tone)
    theta = (phase + ((signed(slope, 16) * offset) >> 8)) & 0xFFFF
    sine, cosine = sincos(theta)
    c = (cosine * gain) >> 12
    sn = (sine * gain) >> 12
    re = x[0] * c + x[1] * sn
    im = x[1] * c - x[0] * sn
    return (sat(re >> 12, 16), sat(im >> 12, 16))


# Pilot tracker

def pilot_estimate(sum_lower, sum_upper, slope_scale):
    """Measured phase and slope (phi_m unsigned, delta_m signed) from the group sums."""
    total = cadd(sum_lower, sum_upper)
    phase = atan2(total[0], total[1])
    lower = (sum_lower[0] >> 6, sum_lower[1] >> 6)
    upper = (sum_upper[0] >> 6, sum_upper[1] >> 6)
    cross = cmul(upper, conj(lower))
    spread = signed(atan2(cross[0], cross[1]), 16)
    slope = sat((spread * slope_scale) >> 16, 16)
    return phase, slope


class LoopState:
    """Second-order loop state: predicted phase and slope and their rates."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.phase_predicted = 0
        self.phase_rate = 0
        self.slope_predicted = 0
        self.slope_rate = 0

    def as_tuple(self):
        return (self.phase_predicted, self.phase_rate, self.slope_predicted, self.slope_rate)


def loop_step(state, phase_measured, slope_measured, blank, coast, kp, ki):
    """Advance the loop at a data symbol's close and return its (phi, delta).

    coast is the caller's decision (b above COAST_LIMIT, wrong length or
    untrained). phi is unsigned 16 bits, delta signed.
    """
    if coast:
        phase = state.phase_predicted
        slope = state.slope_predicted
        state.phase_predicted = (state.phase_predicted + state.phase_rate) & 0xFFFF
        state.slope_predicted = sat(state.slope_predicted + state.slope_rate, 16)
        return phase, slope

    weight = 256 - blank

    error = signed(phase_measured - state.phase_predicted, 16)
    error_weighted = (error * weight) >> 8
    phase = (state.phase_predicted + (error_weighted >> kp)) & 0xFFFF
    state.phase_rate = sat(state.phase_rate + (error_weighted >> ki), 16)
    state.phase_predicted = (phase + state.phase_rate) & 0xFFFF

    slope_error = slope_measured - state.slope_predicted
    slope_error_weighted = (slope_error * weight) >> 8
    slope = sat(state.slope_predicted + (slope_error_weighted >> kp), 16)
    state.slope_rate = sat(state.slope_rate + (slope_error_weighted >> ki), 16)
    state.slope_predicted = sat(slope + state.slope_rate, 16)
    return phase, slope


class PilotTracker:
    """Event-level model of eq_pilot_tracker."""

    def __init__(self):
        self.loop = LoopState()
        self.sum_lower = (0, 0)
        self.sum_upper = (0, 0)
        self.pilot_taken = False

    def packet_start(self):
        self.loop.clear()
        self.pilot_taken = False

    def event(self, start, pilot, upper, sign, weight_word, tone):
        if start:
            self.sum_lower = (0, 0)
            self.sum_upper = (0, 0)

        # A pilot right after a taken pilot is ignored, in event order.
        taken = pilot and not self.pilot_taken
        self.pilot_taken = taken
        if not taken:
            return
        total = (0, 0)
        for stream in range(2):
            x = equalize(stream_weights(weight_word, stream), tone)
            total = csub(total, x) if (sign >> stream) & 1 else cadd(total, x)
        if upper:
            self.sum_upper = cadd(self.sum_upper, total)
        else:
            self.sum_lower = cadd(self.sum_lower, total)

    def close(self, coast, blank, kp, ki, slope_scale, coast_limit):
        """Return (corr_phase, corr_slope) as 16-bit unsigned words."""
        phase_measured, slope_measured = pilot_estimate(self.sum_lower, self.sum_upper, slope_scale)
        coast = coast or blank > coast_limit
        phase, slope = loop_step(self.loop, phase_measured, slope_measured, blank, coast, kp, ki)
        return phase, slope & 0xFFFF


# Configuration registers

REGISTER_RESET = {
    0x00: 2048,
    0x01: 1,
    0x02: 1,
    0x03: 0,
    0x04: 0x804008,
    0x05: 0x40000041,
    0x06: 0,
}
REGISTER_RESET.update({0x10 + i: 64 + 128 * i for i in range(16)})

REGISTER_MASK = {
    0x00: 0xFFF,
    0x01: 0xFFF,
    0x02: 0xFFFF,
    0x03: 0xFFFFFFFF,
    0x04: 0xFFFFFF,
    0x05: 0xFFFFFFFF,
    0x06: 0x7F,
}
REGISTER_MASK.update({0x10 + i: 0x7FF for i in range(16)})


class Config:
    """Decoded view of one copy of the registers."""

    def __init__(self, registers):
        n = registers[0x00]
        self.tone_count = n if 16 <= n <= 2048 and n % 8 == 0 else 2048
        distance = registers[0x01]
        self.distance = min(max(distance, 1), self.tone_count)
        self.noise_var = registers[0x02] or 1
        self.pilot_sign = registers[0x03]
        thresholds = registers[0x04]
        self.weak_limit = thresholds & 0x7F
        self.blank_limit = (thresholds >> 8) & 0xFF
        self.coast_limit = (thresholds >> 16) & 0xFF
        loop = registers[0x05]
        self.kp = loop & 0xF
        self.ki = (loop >> 4) & 0xF
        self.slope_scale = (loop >> 16) & 0xFFFF
        self.ltf_seed = registers[0x06]
        self.pilot_tones = [registers[0x10 + i] for i in range(16)]

        # A tone at two pilot positions counts once, as the lower-numbered pilot.
        self.pilot_index = {}
        for i, tone in enumerate(self.pilot_tones):
            if tone < self.tone_count and tone not in self.pilot_index:
                self.pilot_index[tone] = i


def readout_order(tone_count, distance):
    return [t for offset in range(distance) for t in range(offset, tone_count, distance)]


def reliability(snr, blank, weak_limit):
    rel = max(snr - LOSS[blank], 0) >> 1
    return rel, int(rel < weak_limit)


def pack_beat(point0, point1, rel0, weak0, rel1, weak1, first, last, error, untrained, pilot, number,
              lost=0):
    fields = [
        (point0[0] & 0xFFFF, 16), (point0[1] & 0xFFFF, 16),
        (point1[0] & 0xFFFF, 16), (point1[1] & 0xFFFF, 16),
        (rel0, 7), (weak0, 1), (rel1, 7), (weak1, 1),
        (first, 1), (last, 1), (lost, 1), (error, 1), (untrained, 1), (pilot, 1),
        (number & 0xF, 4),
    ]
    beat = 0
    for value, bits in fields:
        beat = (beat << bits) | value
    return beat


def unpack_beat(beat):
    def point(position):
        return (signed(beat >> (position + 16), 16), signed(beat >> position, 16))

    return {
        "point0": point(58),
        "point1": point(26),
        "rel0": (beat >> 19) & 0x7F,
        "weak0": (beat >> 18) & 1,
        "rel1": (beat >> 11) & 0x7F,
        "weak1": (beat >> 10) & 1,
        "first": (beat >> 9) & 1,
        "last": (beat >> 8) & 1,
        "lost": (beat >> 7) & 1,
        "error": (beat >> 6) & 1,
        "untrained": (beat >> 5) & 1,
        "pilot": (beat >> 4) & 1,
        "number": beat & 0xF,
    }


# Block

DATA, LTF1, LTF2, RESERVED = 0, 1, 2, 3


class Symbol:
    def __init__(self, kind, blank, config, number):
        self.kind = kind
        self.blank = blank
        self.config = config
        self.number = number
        self.tones = {}
        self.count = 0
        self.right_length = False


class EmporiaEq:
    """Transaction model: feed input words and resets, collect beats in leaving order."""

    def __init__(self):
        self.weight_bank = [0] * 2048
        self.reset()
        self.symbols = []

    def reset(self):
        self.shadow = dict(REGISTER_RESET)
        self.active = Config(self.shadow)
        self.open = None
        self.trained = False
        self.ltf1 = None
        self.ltf1_held = False
        self.data_since_ltf1 = False
        self.next_number = 0
        self.tracker = PilotTracker()
        self.beats = []
        self.symbols = []

    # Input link

    def word(self, word):
        kind = (word >> 70) & 3
        if kind == 1:
            address = (word >> 64) & 0x3F
            if address in REGISTER_MASK:
                self.shadow[address] = word & REGISTER_MASK[address]
        elif kind == 0:
            self.tone(word)

    def tone(self, word):
        if (word >> 69) & 1:
            if self.open is not None:
                self.close(right_length=False)
            self.start((word >> 66) & 3, (word >> 58) & 0xFF)
        symbol = self.open
        if symbol is None:
            return

        index = symbol.count
        symbol.count += 1
        samples = word & ((1 << 48) - 1)
        self.accept(symbol, index, samples)

        end = (word >> 68) & 1
        last = symbol.config.tone_count - 1
        if end or index == last:
            self.close(right_length=bool(end) and index == last)

    # Framing

    def start(self, kind, blank):
        if kind == LTF1:
            self.active = Config(self.shadow)
            self.tracker.packet_start()
            self.trained = False
            self.next_number = 0
            self.data_since_ltf1 = False
        config = self.active

        number = None
        if kind == DATA:
            number = self.next_number
            self.next_number = (self.next_number + 1) % 16
            self.data_since_ltf1 = True
        elif kind == LTF2:
            self.trained = False
            self.signs = training_signs(config.ltf_seed, config.tone_count)
        self.open = Symbol(kind, blank, config, number)
        if kind == LTF1:
            self.ltf1 = self.open
            self.ltf1_held = True

    def accept(self, symbol, index, samples):
        config = symbol.config
        if symbol.kind == LTF1:
            symbol.tones[index] = samples
        elif symbol.kind == LTF2:
            first = self.ltf1.tones.get(index, 0) if self.ltf1 else 0
            blank1 = self.ltf1.blank if self.ltf1 else 0
            self.weight_bank[index] = weights(first, samples, self.signs[index] < 0, blank1,
                                              symbol.blank, config.noise_var)
        elif symbol.kind == DATA:
            symbol.tones[index] = samples
            pilot = config.pilot_index.get(index)
            sign = 0
            if pilot is not None:
                sign = ((config.pilot_sign >> pilot) & 1) | (((config.pilot_sign >> (16 + pilot)) & 1) << 1)
            self.tracker.event(index == 0, pilot is not None, pilot is not None and pilot >= 8, sign,
                               self.weight_bank[index], samples)

    def close(self, right_length):
        symbol = self.open
        self.open = None
        symbol.right_length = right_length
        if symbol.kind == LTF1:
            return
        if symbol.kind == LTF2:
            ltf1 = self.ltf1
            self.trained = (
                self.ltf1_held and ltf1.right_length and right_length and not self.data_since_ltf1
                and ltf1.blank <= symbol.config.blank_limit and symbol.blank <= symbol.config.blank_limit
            )
            self.ltf1_held = False
            return
        if symbol.kind == DATA:
            self.finish_data(symbol)

    # Data symbol

    def finish_data(self, symbol):
        config = symbol.config
        coast = not symbol.right_length or not self.trained
        phase, slope = self.tracker.close(coast, symbol.blank, config.kp, config.ki, config.slope_scale,
                                          config.coast_limit)
        symbol.phase = phase
        symbol.slope = signed(slope, 16)
        symbol.trained = self.trained
        self.symbols.append(symbol)

        n = config.tone_count
        order = readout_order(n, config.distance)
        for position, t in enumerate(order):
            self.beats.append(self.beat(symbol, t, position))

    def beat(self, symbol, t, position):
        config = symbol.config
        word = self.weight_bank[t]
        n = config.tone_count
        gain = GAIN[symbol.blank]
        points = [(0, 0), (0, 0)]
        if symbol.trained and t in symbol.tones:
            points = [lane_point(stream_weights(word, s), symbol.tones[t], symbol.phase, symbol.slope, t - n // 2,
                                 gain)
                      for s in range(2)]
        if symbol.trained and symbol.right_length:
            _, snr = weight_parts(word)
            rel0, weak0 = reliability(snr[0], symbol.blank, config.weak_limit)
            rel1, weak1 = reliability(snr[1], symbol.blank, config.weak_limit)
        else:
            rel0, weak0, rel1, weak1 = 0, 1, 0, 1
        return pack_beat(
            points[0], points[1], rel0, weak0, rel1, weak1,
            int(position == 0), int(position == n - 1),
            int(not symbol.right_length), int(not symbol.trained),
            int(t in config.pilot_index), symbol.number)
