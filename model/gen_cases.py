#!/usr/bin/env python3
"""Write the bench's stimulus and expected beats to tests/cases/."""

import sys
from pathlib import Path

import numpy as np

from emporia_eq_model import DATA, LTF1, LTF2, RESERVED, EmporiaEq, pack_tone, training_signs

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

SEND, RESET, LOCK_LOSS, SCAN, WAIT_BEATS, READY, END = 0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0xFF
SEPARATOR = "F" * 23

# A reset command returns in the cycle after the core reset has released, so a
# send with count 0 puts its word on the first edge that accepts it.
FIRST_EDGE_COUNT = 0

# Command lengths in clk_bb cycles up to the core reset release, for the
# cycle totals only
RESET_CYCLES = 8 + 4
LOCK_LOSS_CYCLES = 48 + 16 * 24 + 6
SCAN_CYCLES = 77 + 4
LATENCY_ESTIMATE = 30
HALF_MARGIN = 40
NEVER = 10 ** 9

REGISTER = {
    "TONE_COUNT": 0x00, "MAPPER_DISTANCE": 0x01, "NOISE_VAR": 0x02, "PILOT_SIGN": 0x03,
    "THRESHOLDS": 0x04, "LOOP": 0x05, "LTF_SEED": 0x06,
}


# Words

def tone_word(y0, y1, start=False, end=False, kind=DATA, blank=0):
    return (int(start) << 69) | (int(end) << 68) | (kind << 66) | (blank << 58) | pack_tone(y0, y1)


def config_word(address, value):
    if isinstance(address, str):
        address = REGISTER[address]
    return (1 << 70) | (address << 64) | (value & 0xFFFFFFFF)


def pilot_words(positions):
    return [config_word(0x10 + i, tone) for i, tone in enumerate(positions)]


def loop_value(kp, ki, slope_scale):
    return (slope_scale << 16) | (ki << 4) | kp


def thresholds_value(weak_limit, blank_limit, coast_limit):
    return (coast_limit << 16) | (blank_limit << 8) | weak_limit


def slope_scale_for(positions):
    lower = np.mean(positions[:8])
    upper = np.mean(positions[8:])
    return min(int(round(2 ** 24 / (upper - lower))), 0xFFFF)


# Signals

class Radio:
    """A 2x2 channel smooth over the tones, and the symbols sent through it."""

    def __init__(self, seed, tone_count, amplitude=600, noise=6.0, taps=4):
        self.rng = np.random.default_rng(seed)
        self.tone_count = tone_count
        self.amplitude = amplitude
        self.noise = noise
        coefficients = (self.rng.normal(size=(taps, 2, 2)) + 1j * self.rng.normal(size=(taps, 2, 2)))
        coefficients *= np.exp(-np.arange(taps) / 1.5)[:, None, None]
        coefficients /= np.sqrt(np.sum(np.abs(coefficients) ** 2, axis=0) * 2)
        tones = np.arange(tone_count)
        phase = np.exp(-2j * np.pi * np.outer(tones, np.arange(taps)) * 6 / tone_count)
        self.channel = np.einsum("tk,krs->trs", phase, coefficients)

    def quantize(self, values):
        real = np.clip(np.round(values.real), -2048, 2047).astype(int)
        imag = np.clip(np.round(values.imag), -2048, 2047).astype(int)
        return real, imag

    def samples(self, received):
        received = received + self.noise * (self.rng.normal(size=received.shape)
                                             + 1j * self.rng.normal(size=received.shape))
        real, imag = self.quantize(received)
        return [((int(real[t, 0]), int(imag[t, 0])), (int(real[t, 1]), int(imag[t, 1])))
                for t in range(received.shape[0])]

    def training(self, seed, blank1=0, blank2=0):
        # The weight unit takes stream 0 from the difference of the two LTFs and
        # stream 1 from their sum, so stream 0 is sent as +L and -L and stream 1
        # as +L twice.
        signs = np.array(training_signs(seed, self.tone_count))[:, None]
        h0 = self.channel[:, :, 0]
        h1 = self.channel[:, :, 1]
        first = self.amplitude * signs * (h0 + h1) * (1 - blank1 / 256)
        second = self.amplitude * signs * (h1 - h0) * (1 - blank2 / 256)
        return self.samples(first), self.samples(second)

    def qam(self):
        levels = np.array([-7, -5, -3, -1, 1, 3, 5, 7]) / np.sqrt(42)
        return (self.rng.choice(levels, size=(self.tone_count, 2))
                + 1j * self.rng.choice(levels, size=(self.tone_count, 2)))

    def data(self, pilots=(), pilot_sign=0, phase=0.0, slope=0.0, blank=0):
        """A data symbol. phase is in turns, slope in 2^-24 turn per tone."""
        points = self.qam()
        for i, tone in enumerate(pilots):
            if tone < self.tone_count:
                points[tone, 0] = -1 if (pilot_sign >> i) & 1 else 1
                points[tone, 1] = -1 if (pilot_sign >> (16 + i)) & 1 else 1
        offset = np.arange(self.tone_count) - self.tone_count // 2
        rotation = np.exp(2j * np.pi * (phase + slope / 2 ** 24 * offset))
        received = np.einsum("trs,ts->tr", self.channel, points) * rotation[:, None]
        return self.samples(self.amplitude * received * (1 - blank / 256))


# Stimulus

class Case:
    def __init__(self, name, ready_rate=1.0):
        self.name = name
        self.model = EmporiaEq()
        self.commands = []
        self.expected = []
        self.cycle = 0
        self.ready = True
        self.ready_rate = ready_rate
        self.ready_changes = []
        self.closed = []
        self.segment_start = 0
        self.allowed_drops = 0

    def command(self, code, at, word=0):
        at = self.cycle if at is None else at
        count = at - self.cycle
        if not 0 <= count <= 0xFFFF:
            raise ValueError(f"{self.name}: idle count {count} at cycle {at}")
        self.commands.append((code, count, word))
        return at

    def send(self, word, at=None):
        at = self.command(SEND, at, word)
        self.cycle = at + 1
        ltf1_held = self.model.ltf1_held
        self.model.word(word)
        new_beats = self.model.beats[:]
        self.model.beats.clear()
        self.expected += [f"{beat:023X}" for beat in new_beats]
        if new_beats:
            self.closed.append((at, len(new_beats)))

        is_tone = (word >> 70) & 3 == 0
        if is_tone and (word >> 69) & 1:
            kind = (word >> 66) & 3
            if kind in (DATA, LTF1):
                itself = kind == DATA and self.model.open is None
                self.check_half(at, ltf1_held, self.closed[:-1] if itself else self.closed)
            if kind == LTF2:
                self.check_weights(at)
        return at

    def burst(self, words, at=None):
        first = self.send(words[0], at)
        for word in words[1:]:
            self.send(word)
        return first

    def symbol(self, samples, kind=DATA, blank=0, at=None, end=True, inserts=None):
        """Send one symbol as a burst; inserts maps a tone index to words sent before it."""
        inserts = inserts or {}
        start = None
        for t, (y0, y1) in enumerate(samples):
            for item in inserts.get(t, []):
                if callable(item):
                    item()
                else:
                    self.send(item, at if start is None else None)
                at = None
            word = tone_word(y0, y1, start=(t == 0), end=(end and t == len(samples) - 1),
                             kind=kind, blank=blank)
            sent = self.send(word, at if start is None else None)
            start = sent if start is None else start
        return start

    def set_ready(self, level, at=None):
        at = self.command(READY, at, int(level))
        self.cycle = at + 1
        self.ready_changes.append((at, level))
        self.ready = level

    def abandon(self):
        self.model.reset()
        self.expected.append(SEPARATOR)
        self.closed = []

    def reset(self, at=None):
        at = self.command(RESET, at)
        self.cycle = at + RESET_CYCLES
        self.abandon()

    def lock_loss(self, at=None):
        at = self.command(LOCK_LOSS, at)
        self.cycle = at + LOCK_LOSS_CYCLES
        self.abandon()

    def scan_pulse(self, at=None):
        at = self.command(SCAN, at)
        self.cycle = at + SCAN_CYCLES
        self.abandon()

    def wait_beats(self, count=0):
        self.commands.append((WAIT_BEATS, count, 0))
        self.cycle = self.drain_time() + count
        self.closed = []

    def end(self):
        self.wait_beats(0)
        self.commands.append((END, 0, 0))

    # Egress timing estimate, for the cycle totals

    def ready_at(self, cycle):
        level = True
        for change, value in self.ready_changes:
            if change <= cycle:
                level = value
        return level

    def leave(self, first, beats):
        """Cycle after the last of the beats has left, or NEVER while out_ready stays low."""
        last_change = self.ready_changes[-1][0] if self.ready_changes else 0
        cycle = first
        while beats > 0:
            if self.ready_at(cycle):
                beats -= self.ready_rate
            elif cycle > last_change:
                return NEVER
            cycle += 1
        return cycle

    def leave_times(self, closed=None):
        free = 0
        times = []
        for close, beats in self.closed if closed is None else closed:
            free = self.leave(max(close + LATENCY_ESTIMATE, free), beats)
            times.append(free)
        return times

    def drain_time(self):
        done = max(self.leave_times() + [self.cycle])
        if done >= NEVER:
            raise ValueError(f"{self.name}: waiting for beats with out_ready low")
        return done

    def check_half(self, at, ltf1_held, closed):
        """A stored symbol starting at cycle at must find a free half."""
        busy = int(ltf1_held)
        busy += sum(1 for done in self.leave_times(closed) if done + HALF_MARGIN > at)
        if busy >= 2:
            if self.allowed_drops == 0:
                raise ValueError(f"{self.name}: symbol at cycle {at} finds no free half")
            self.allowed_drops -= 1

    def check_weights(self, at):
        """Every data symbol must have left before the next LTF2 opens."""
        if any(done + HALF_MARGIN > at for done in self.leave_times()):
            raise ValueError(f"{self.name}: LTF2 at cycle {at} opens while data is still leaving")

    # Output

    def write(self, directory, plusargs=""):
        stim = [f"{code:02X}{count:04X}{word:018X}" for code, count, word in self.commands]
        (directory / f"{self.name}.stim.hex").write_text("\n".join(stim) + "\n")
        (directory / f"{self.name}.exp.hex").write_text("\n".join(self.expected) + "\n")
        beats = sum(1 for line in self.expected if line != SEPARATOR)
        (directory / f"{self.name}.cfg").write_text(
            f"plusargs = {plusargs}\ncycles_estimate = {self.cycle}\nbeats = {beats}\n")
        return self.cycle, beats


def packet_config(tone_count, distance, pilots, kp=1, ki=4, noise_var=1, pilot_sign=0, seed=0,
                  thresholds=0x804008, slope_scale=None):
    slope_scale = slope_scale_for(pilots) if slope_scale is None else slope_scale
    words = [
        config_word("TONE_COUNT", tone_count),
        config_word("MAPPER_DISTANCE", distance),
        config_word("NOISE_VAR", noise_var),
        config_word("PILOT_SIGN", pilot_sign),
        config_word("THRESHOLDS", thresholds),
        config_word("LOOP", loop_value(kp, ki, slope_scale)),
        config_word("LTF_SEED", seed),
    ]
    return words + pilot_words(pilots)


def spread_pilots(tone_count, margin):
    """Two groups of eight pilots at the band edges, with the group means far apart."""
    step = (tone_count // 2 - margin) // 8
    lower = [margin // 2 + step * i for i in range(8)]
    upper = [tone_count - 1 - tone for tone in reversed(lower)]
    return lower + upper


def one_tone(case, at=None):
    """A data symbol of one tone: the first word accepted after a reset."""
    return case.send(tone_word((100, 0), (0, 100), start=True, end=True), at)


# Cases

def workload():
    case = Case("workload")
    n = 2048
    offsets = [1010, 968, 890, 848, 766, 724, 642, 600]
    pilots = [n // 2 - d for d in offsets] + [n // 2 + d for d in reversed(offsets)]
    radio = Radio(seed=101, tone_count=n)
    case.burst(packet_config(n, 26, pilots, noise_var=2, seed=0))

    period = 13056
    first = 64
    ltf1, ltf2 = radio.training(0)
    case.symbol(ltf1, LTF1, at=first)
    case.symbol(ltf2, LTF2, at=first + period)
    for k in range(3):
        samples = radio.data(pilots, phase=0.02 + 0.01 * k + 0.002 * k * k, slope=300 + 20 * k)
        case.symbol(samples, DATA, at=first + (2 + k) * period)
    case.end()
    return case


def drain_overlap():
    case = Case("drain_overlap")
    n = 2048
    pilots = [64 + 128 * i for i in range(16)]
    for index, distance in enumerate([20, 12, 8, 16]):
        radio = Radio(seed=200 + index, tone_count=n)
        case.burst(packet_config(n, distance, pilots, noise_var=1 + index, seed=index * 17))
        ltf1, ltf2 = radio.training(index * 17)
        case.symbol(ltf1, LTF1, at=case.cycle + 8)
        case.symbol(ltf2, LTF2)

        # LTF2 is followed at once by the first data burst
        first = case.symbol(radio.data(pilots, phase=0.05 * index), DATA)
        second_start = first + n + 64

        # Two short stalls while the second symbol arrives, each a one-cycle gap
        # in its burst. The first symbol must still leave before the second
        # closes, 2,112 cycles after its own close, so the stalls stay well
        # under the 64-cycle slack.
        stalls = {
            435: [lambda: case.set_ready(False)],
            443: [lambda: case.set_ready(True)],
            1135: [lambda: case.set_ready(False)],
            1143: [lambda: case.set_ready(True)],
        }
        samples = radio.data(pilots, phase=0.05 * index + 0.01, slope=100)
        case.symbol(samples, DATA, at=second_start, inserts=stalls)

        # A long stall on the packet's last symbol, which nothing follows
        case.set_ready(False, second_start + n + 100)
        case.set_ready(True, second_start + n + 1600)
        case.wait_beats(16)
    case.end()
    return case


def ready_random():
    case = Case("ready_random", ready_rate=0.5)
    n = 256
    pilots = spread_pilots(n, 16)
    radio = Radio(seed=300, tone_count=n)
    case.burst(packet_config(n, 5, pilots, slope_scale=0xFFFF))
    ltf1, ltf2 = radio.training(0)
    case.symbol(ltf1, LTF1, at=case.cycle + 8)
    case.symbol(ltf2, LTF2)
    first = case.cycle + 1
    for k in range(4):
        case.symbol(radio.data(pilots, phase=-0.03 * k, slope=-200), DATA, at=first + k * (n + 600))
    case.end()
    return case


def backpressure():
    # Link rule: data symbol k must have left before symbol k+1 closes. With
    # N = 256 and start markers S = 1,000 cycles apart, symbol k closes at
    # start + 255 and symbol k+1 at start + 1,255. With out_ready high again at
    # release r, the last beat of k leaves at about r + 256 plus the restart of
    # the lane pipeline, so the bound is r = start + 1,255 - 256 - restart.
    #
    # Packet A holds out_ready low from the start of data symbol 1 to
    # start + 935, that is 64 cycles under the bound with no restart time.
    # Symbol 1 leaves in time and nothing is dropped.
    #
    # The half of symbol k is freed only when the lanes have read its last tone,
    # and the check is made at the start marker of symbol k+2, S cycles after
    # the bound. Packet B therefore holds out_ready low from the start of data
    # symbol 0 until one cycle after the start marker of symbol 2. Symbol 0 then
    # still owns its half (the egress holds far fewer than 256 beats) and
    # symbol 1 owns the other, so symbol 2 is dropped. Symbol 0 is read within
    # about 300 cycles of the release, well before symbol 3 starts, so exactly
    # one symbol is lost and symbol 3 leaves with the lost marker. Symbol 2
    # stays in the expected beats, and the bench skips it by its number.
    case = Case("backpressure")
    n = 256
    spacing = 1000
    pilots = spread_pilots(n, 16)

    for name, seed in (("A", 400), ("B", 401)):
        radio = Radio(seed=seed, tone_count=n)
        case.burst(packet_config(n, 11, pilots, slope_scale=0xFFFF))
        ltf1, ltf2 = radio.training(0)
        case.symbol(ltf1, LTF1, at=case.cycle + 8)
        case.symbol(ltf2, LTF2)
        starts = [case.cycle + 64 + k * spacing for k in range(4)]
        for k, start in enumerate(starts):
            inserts = {}
            if name == "A" and k == 1:
                case.set_ready(False, start - 1)
            if name == "B" and k == 0:
                case.set_ready(False, start - 1)
            if name == "B" and k == 2:
                case.allowed_drops = 1
                inserts = {1: [lambda: case.set_ready(True)]}
            case.symbol(radio.data(pilots, phase=0.01 * k), DATA, at=start, inserts=inserts)
            if name == "A" and k == 1:
                case.set_ready(True, start + spacing - 65)
        case.wait_beats(16)
    if case.allowed_drops:
        raise ValueError("backpressure: packet B drops nothing")
    case.end()
    return case


def blanking():
    case = Case("blanking")
    n = 256
    pilots = spread_pilots(n, 24)

    # b1, b2, thresholds, data blanking; the limits are inclusive
    packets = [
        (0, 64, 0x804008, [64, 0, 200, 255]),
        (0, 255, 0x804008, [0, 64]),
        (64, 32, thresholds_value(40, 64, 32), [32, 33, 0]),
    ]
    for index, (blank1, blank2, thresholds, data_blanks) in enumerate(packets):
        radio = Radio(seed=500 + index, tone_count=n)
        case.burst(packet_config(n, 7, pilots, thresholds=thresholds, slope_scale=0xFFFF))
        ltf1, ltf2 = radio.training(0, blank1, blank2)
        case.symbol(ltf1, LTF1, blank=blank1, at=case.cycle + 8)
        case.symbol(ltf2, LTF2, blank=blank2)
        for k, blank in enumerate(data_blanks):
            samples = radio.data(pilots, phase=0.02 * k, slope=150, blank=blank)
            case.symbol(samples, DATA, blank=blank, at=case.cycle + 64 + (0 if k == 0 else 100))
        case.wait_beats(16)
    case.end()
    return case


def config_midpacket():
    case = Case("config_midpacket")
    pilots_first = spread_pilots(256, 16)
    pilots_second = spread_pilots(128, 8)
    radio = Radio(seed=600, tone_count=256)
    case.burst(packet_config(256, 5, pilots_first, noise_var=3, kp=2, ki=5, slope_scale=0xFFFF))

    # Next packet's values, written at every stage of this one
    during_ltf2 = {
        17: [config_word("TONE_COUNT", 128), config_word("MAPPER_DISTANCE", 3)],
        90: [config_word("NOISE_VAR", 40), config_word("LTF_SEED", 0x35)],
        200: pilot_words(pilots_second[:8]),
    }
    between = pilot_words(pilots_second[8:]) + [config_word("PILOT_SIGN", 0x00FF0F0F)]
    during_data = {
        40: [config_word("THRESHOLDS", thresholds_value(30, 100, 90))],
        41: [config_word("LOOP", loop_value(3, 6, 0xFFFF))],
    }

    ltf1, ltf2 = radio.training(0)
    case.symbol(ltf1, LTF1, at=case.cycle + 8)
    case.symbol(ltf2, LTF2, inserts=during_ltf2)
    case.symbol(radio.data(pilots_first, phase=0.01), DATA, at=case.cycle + 1)
    case.burst(between, at=case.cycle + 20)
    case.symbol(radio.data(pilots_first, phase=0.02), DATA, at=case.cycle + 60, inserts=during_data)
    last = case.symbol(radio.data(pilots_first, phase=0.03), DATA, at=case.cycle + 64)

    # While the last symbol drains, a change of distance is written, then
    # overwritten, and the next LTF1 opens. The readout keeps D = 5 and N = 256.
    drain = last + 256 + 40
    case.send(config_word("MAPPER_DISTANCE", 1), at=drain)
    case.send(config_word("MAPPER_DISTANCE", 3), at=drain + 20)
    second = Radio(seed=601, tone_count=128, noise=4.0)
    ltf1, ltf2 = second.training(0x35)
    case.symbol(ltf1, LTF1, at=drain + 60)
    case.wait_beats(8)

    case.symbol(ltf2, LTF2)
    for k in range(3):
        case.symbol(second.data(pilots_second, pilot_sign=0x00FF0F0F, phase=0.1 + 0.01 * k, slope=-100), DATA,
                    at=case.cycle + 64)
        if k == 1:
            case.send(config_word("TONE_COUNT", 16), at=case.cycle + 10)
    case.end()
    return case


def malformed():
    case = Case("malformed")
    n = 256
    pilots = spread_pilots(n, 16)
    radio = Radio(seed=700, tone_count=n)
    quiet = ((1, 2), (3, 4))
    spacing = n + 100

    # Words outside any symbol, and reserved kinds
    case.send(tone_word(*quiet), at=4)
    case.send(tone_word(*quiet, end=True))
    case.send((2 << 70) | tone_word(*quiet, start=True))
    case.send((3 << 70) | config_word("TONE_COUNT", 64))
    case.burst(packet_config(n, 7, pilots, slope_scale=0xFFFF), at=case.cycle + 4)

    # Trained packet with malformed data symbols
    ltf1, ltf2 = radio.training(0)
    case.symbol(ltf1, LTF1, at=case.cycle + 8)
    case.symbol(ltf2, LTF2)
    start = case.symbol(radio.data(pilots), DATA, at=case.cycle + 1,
                        inserts={30: [(2 << 70) | tone_word(*quiet, end=True)],
                                 31: [config_word("NOISE_VAR", 1)]})

    short = radio.data(pilots, phase=0.01)[:100]
    start = case.symbol(short, DATA, at=start + spacing)

    long = radio.data(pilots, phase=0.02) + radio.data(pilots)[:10]
    start = case.symbol(long, DATA, at=start + spacing)

    # The start marker that closes the unterminated symbol needs the half of
    # the long one, so the long one must have been read by then.
    unterminated = radio.data(pilots, phase=0.03)[:100]
    start = case.symbol(unterminated, DATA, at=start + 2 * spacing, end=False)
    start = case.symbol(radio.data(pilots, phase=0.04), DATA)

    reserved = radio.data(pilots)[:50]
    case.symbol(reserved, RESERVED, at=start + spacing)
    start = case.symbol(radio.data(pilots, phase=0.05), DATA, at=start + 2 * spacing)

    # A second LTF2 after data, without a new LTF1
    case.wait_beats(8)
    case.symbol(ltf2, LTF2)
    case.symbol(radio.data(pilots), DATA, at=case.cycle + 64)
    case.wait_beats(8)

    # Short LTF2
    radio = Radio(seed=701, tone_count=n)
    ltf1, ltf2 = radio.training(0)
    case.symbol(ltf1, LTF1, at=case.cycle + 8)
    case.symbol(ltf2[:128], LTF2)
    case.symbol(radio.data(pilots), DATA, at=case.cycle + 64)
    case.wait_beats(8)

    # Short LTF1, closed by the LTF2 start marker
    case.symbol(ltf1[:200], LTF1, at=case.cycle + 8, end=False)
    case.symbol(ltf2, LTF2)
    case.symbol(radio.data(pilots), DATA, at=case.cycle + 64)
    case.wait_beats(8)

    # A data symbol between LTF1 and LTF2
    case.symbol(ltf1, LTF1, at=case.cycle + 8)
    case.symbol(radio.data(pilots), DATA, at=case.cycle + 64)
    case.wait_beats(8)
    case.symbol(ltf2, LTF2)
    case.symbol(radio.data(pilots), DATA, at=case.cycle + 64)
    case.wait_beats(8)

    # Recovery
    case.symbol(ltf1, LTF1, at=case.cycle + 8)
    case.symbol(ltf2, LTF2)
    case.symbol(radio.data(pilots, phase=0.06), DATA, at=case.cycle + 64)
    case.end()
    return case


def resets():
    case = Case("resets")
    n = 256
    pilots = spread_pilots(n, 16)

    def packet(seed, data_count, stop_inside=None):
        radio = Radio(seed=seed, tone_count=n)
        case.burst(packet_config(n, 9, pilots, slope_scale=0xFFFF), at=case.cycle + 2)
        ltf1, ltf2 = radio.training(0)
        case.symbol(ltf1, LTF1, at=case.cycle + 8)
        case.symbol(ltf2, LTF2)
        start = None
        for k in range(data_count):
            samples = radio.data(pilots, phase=0.02 * k)
            if stop_inside is not None and k == data_count - 1:
                samples = samples[:stop_inside]
            start = case.symbol(samples, DATA, at=case.cycle + 64, end=stop_inside is None or k < data_count - 1)
        return start

    def restart():
        one_tone(case, at=case.cycle + FIRST_EDGE_COUNT)

    # rst_n while a symbol arrives
    packet(800, 2, stop_inside=100)
    case.reset(at=case.cycle)
    restart()
    case.wait_beats(4)

    # rst_n while a symbol leaves
    start = packet(801, 1)
    case.reset(at=start + n + 100)
    restart()
    case.wait_beats(4)

    # Lock loss while a symbol arrives
    packet(802, 2, stop_inside=60)
    case.lock_loss(at=case.cycle)
    restart()
    case.wait_beats(4)

    # scan_mode while a symbol arrives
    packet(803, 1, stop_inside=200)
    case.scan_pulse(at=case.cycle)
    restart()
    case.wait_beats(4)

    # rst_n with out_ready low and beats waiting, so the egress clock gates are closed
    packet(804, 0)
    case.set_ready(False, at=case.cycle + 2)
    radio = Radio(seed=814, tone_count=n)
    start = case.symbol(radio.data(pilots), DATA, at=case.cycle + 64)
    case.reset(at=start + n + 200)
    restart()
    case.set_ready(True)
    case.wait_beats(4)

    # Recovery
    packet(805, 2)
    case.end()
    return case


def tracking():
    case = Case("tracking")
    n = 512
    pilots = [12 + 24 * i for i in range(8)] + [332 + 24 * i for i in range(8)]
    pilot_sign = 0x5A3C00F1
    seed = 0x2B
    radio = Radio(seed=900, tone_count=n, noise=5.0)
    case.burst(packet_config(n, 13, pilots, kp=2, ki=1, noise_var=2, pilot_sign=pilot_sign, seed=seed))
    ltf1, ltf2 = radio.training(seed)
    case.symbol(ltf1, LTF1, at=case.cycle + 8)
    case.symbol(ltf2, LTF2)
    first = case.cycle + 1
    for k in range(6):
        phase = 0.03 + 0.025 * k + 0.004 * k * k
        slope = 400 + 120 * k
        case.symbol(radio.data(pilots, pilot_sign=pilot_sign, phase=phase, slope=slope), DATA,
                    at=first + k * (n + 64))
    case.end()
    return case


def small_plan():
    case = Case("small_plan")
    n = 16
    pilots = [2, 5] + [2047] * 6 + [10, 13] + [2047] * 6
    for index, distance in enumerate([16, 6]):
        radio = Radio(seed=1000 + index, tone_count=n)
        case.burst(packet_config(n, distance, pilots, slope_scale=0xFFFF), at=case.cycle + 2)
        ltf1, ltf2 = radio.training(0)
        case.symbol(ltf1, LTF1, at=case.cycle + 8)
        case.symbol(ltf2, LTF2)
        start = case.symbol(radio.data(pilots, phase=0.01), DATA, at=case.cycle + 1)
        start = case.symbol(radio.data(pilots)[:1], DATA, at=start + n + 64)
        start = case.symbol(radio.data(pilots, phase=0.02), DATA, at=start + n + 64)
        case.wait_beats(4)
    case.end()
    return case


CASES = {
    "workload": (workload, ""),
    "drain_overlap": (drain_overlap, ""),
    "ready_random": (ready_random, "+ready=random"),
    "backpressure": (backpressure, "+drops=1"),
    "blanking": (blanking, ""),
    "config_midpacket": (config_midpacket, ""),
    "malformed": (malformed, ""),
    "resets": (resets, ""),
    "tracking": (tracking, ""),
    "small_plan": (small_plan, ""),
}


def main():
    directory = Path(sys.argv[1]) if len(sys.argv) > 1 else CASE_DIR
    directory.mkdir(parents=True, exist_ok=True)
    total = 0
    for name, (build, plusargs) in CASES.items():
        cycles, beats = build().write(directory, plusargs)
        total += cycles
        print(f"{name:18s} {cycles:8d} cycles {beats:7d} beats")
    print(f"{'total':18s} {total:8d} cycles")


if __name__ == "__main__":
    main()
