#!/usr/bin/env python3
"""Random and extreme-value unit tests of the lane and tracker arithmetic against the model."""

import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from emporia_eq_model import (  # noqa: E402
    PilotTracker, atan2, equalize, lane_point, signed, sincos,
)

RTL = ROOT / "rtl"
BENCH = Path(__file__).resolve().parent
FIRST_CYCLE = 4

LATENCY = {
    "eq_equalize": 4,
    "eq_sincos": 1,
    "eq_atan2": 7,
    "eq_lane": 6,
    "eq_pilot_tracker": 19,
}

SOURCES = {
    "eq_equalize": ["eq_equalize.sv"],
    "eq_sincos": ["eq_sincos.sv"],
    "eq_atan2": ["eq_atan2.sv"],
    "eq_lane": ["eq_equalize.sv", "eq_sincos.sv", "eq_lane.sv"],
    "eq_pilot_tracker": ["eq_equalize.sv", "eq_atan2.sv", "eq_pilot_tracker.sv"],
}


# Build and run

def build(module, work, parameters=None, name=None):
    name = name or module
    target = work / name
    sources = [str(RTL / "eq_tables_pkg.sv")] + [str(RTL / f) for f in SOURCES[module]]
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-j", "2", "--assert",
        "--top-module", f"{module}_tb", "-Mdir", str(target), "-o", name,
    ]
    for key, value in (parameters or {}).items():
        command.append(f"-G{key}={value}")
    command += sources + [str(BENCH / f"{module}_tb.sv")]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return target / name


def simulate(binary, lines, work, name):
    stimulus = work / f"{name}.stim"
    results = work / f"{name}.out"
    stimulus.write_text("\n".join(lines) + "\n")
    subprocess.run([str(binary), f"+stimulus={stimulus}", f"+results={results}"], check=True,
                   stdout=subprocess.DEVNULL)
    return [[int(text, 16) if position else int(text) for position, text in enumerate(line.split())]
            for line in results.read_text().splitlines()]


def compare(name, expected, observed):
    """expected and observed are lists of (cycle, values...). Return the failure count."""
    failures = 0
    if len(expected) != len(observed):
        print(f"{name}: {len(observed)} outputs, expected {len(expected)}")
        failures += 1
    for want, got in zip(expected, observed):
        if tuple(want) != tuple(got):
            failures += 1
            if failures <= 10:
                print(f"{name}: expected {tuple(want)}, got {tuple(got)}")
    return failures


# Random values with extremes

def pick(rng, bits, extreme_share=0.3):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    roll = rng.random()
    if roll < extreme_share / 3:
        return rng.choice([low, high])
    if roll < 2 * extreme_share / 3:
        return 0
    if roll < extreme_share:
        return rng.randint(-8, 8)
    length = rng.randint(1, bits)
    return rng.randint(-(1 << (length - 1)), (1 << (length - 1)) - 1)


def field(value, bits):
    return value & ((1 << bits) - 1)


def random_stream_word(rng, extreme=False):
    word = 0
    for position in range(4):
        value = rng.choice([-8192, 8191]) if extreme else pick(rng, 14)
        word |= field(value, 14) << (14 * position)
    return word


def random_tone(rng, extreme=False):
    tone = 0
    for position in range(4):
        value = rng.choice([-2048, 2047]) if extreme else pick(rng, 12)
        tone |= field(value, 12) << (12 * position)
    return tone


def valid_flags(rng, count):
    return [rng.random() < 0.85 for _ in range(count)]


# Units

def test_equalize(rng, work, count):
    binary = build("eq_equalize", work)
    lines = []
    expected = []
    for index, valid in enumerate(valid_flags(rng, count)):
        extreme = rng.random() < 0.1
        word = random_stream_word(rng, extreme)
        tone = random_tone(rng, extreme)
        lines.append(f"{int(valid):x} {word:014x} {tone:012x}")
        if valid:
            re, im = equalize(word, tone)
            expected.append((index + FIRST_CYCLE + LATENCY["eq_equalize"], field(re, 18), field(im, 18)))
    observed = simulate(binary, lines, work, "eq_equalize")
    saturated = sum(1 for _, re, im in expected if {re, im} & {0x1FFFF, 0x20000})
    zero = sum(1 for _, re, im in expected if re == 0 and im == 0)
    print(f"eq_equalize: {saturated} saturated, {zero} zero")
    return compare("eq_equalize", expected, observed), len(expected)


def test_sincos(rng, work, count):
    binary = build("eq_sincos", work)
    angles = list(range(65536)) + [rng.randrange(65536) for _ in range(count)]
    lines = []
    expected = []
    for index, angle in enumerate(angles):
        valid = rng.random() < 0.9
        lines.append(f"{int(valid):x} {angle:04x}")
        if valid:
            sine, cosine = sincos(angle)
            expected.append((index + FIRST_CYCLE + LATENCY["eq_sincos"], field(sine, 13), field(cosine, 13)))
    observed = simulate(binary, lines, work, "eq_sincos")
    return compare("eq_sincos", expected, observed), len(expected)


def atan2_operand(rng, width):
    roll = rng.random()
    if roll < 0.05:
        return -(1 << (width - 1))
    if roll < 0.10:
        return (1 << (width - 1)) - 1
    if roll < 0.15:
        return 0
    length = rng.randint(1, width - 1)
    return rng.randint(-(1 << length), (1 << length) - 1)


def atan2_pair(rng, width):
    x = atan2_operand(rng, width)
    y = atan2_operand(rng, width)
    roll = rng.random()
    if roll < 0.05:
        y = rng.choice([x, -x])
    elif roll < 0.10:
        y = x + rng.choice([-1, 1])
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return x, max(low, min(high, y))


def test_atan2(rng, work, count, width):
    name = f"eq_atan2_w{width}"
    binary = build("eq_atan2", work, {"WIDTH": width}, name)
    digits = (width + 3) // 4
    lines = []
    expected = []
    extremes = {"zero": 0, "full scale": 0, "diagonal": 0}
    for index, valid in enumerate(valid_flags(rng, count)):
        x, y = atan2_pair(rng, width)
        lines.append(f"{int(valid):x} {field(x, width):0{digits}x} {field(y, width):0{digits}x}")
        if valid:
            expected.append((index + FIRST_CYCLE + LATENCY["eq_atan2"], atan2(x, y)))
            extremes["zero"] += x == 0 and y == 0
            extremes["full scale"] += -(1 << (width - 1)) in (x, y)
            extremes["diagonal"] += abs(x) == abs(y) != 0
    print(f"{name}: " + ", ".join(f"{value} {key}" for key, value in extremes.items()))
    observed = simulate(binary, lines, work, name)
    return compare(name, expected, observed), len(expected)


def test_lane(rng, work, count):
    binary = build("eq_lane", work)
    lines = []
    expected = []
    for index, valid in enumerate(valid_flags(rng, count)):
        extreme = rng.random() < 0.1
        word = random_stream_word(rng, extreme)
        tone = random_tone(rng, extreme)
        phase = rng.randrange(65536)
        slope = pick(rng, 16)
        offset = pick(rng, 12)
        gain = rng.choice([4096, 65535, rng.randrange(4096, 8192), rng.randrange(1 << rng.randint(1, 16))])
        zero = rng.random() < 0.1
        lines.append(f"{int(valid):x} {word:014x} {tone:012x} {phase:04x} {field(slope, 16):04x} "
                     f"{field(offset, 12):03x} {gain:04x} {int(zero):x}")
        if valid:
            re, im = lane_point(word, tone, phase, slope, offset, gain, zero)
            # the samples follow the rotor fields by a cycle
            expected.append((index + FIRST_CYCLE + 1 + LATENCY["eq_lane"], field(re, 16), field(im, 16)))
    observed = simulate(binary, lines, work, "eq_lane")
    saturated = sum(1 for _, re, im in expected if {re, im} & {0x7FFF, 0x8000})
    zero = sum(1 for _, re, im in expected if re == 0 and im == 0)
    print(f"eq_lane: {saturated} saturated, {zero} zero")
    return compare("eq_lane", expected, observed), len(expected)


# Tracker

TRACKER_CLOSE_SPACING = 20


class TrackerStimulus:
    """Cycle rows for the tracker bench, and the model's expected corrections."""

    def __init__(self, rng):
        self.rng = rng
        self.rows = []
        self.expected = []
        self.model = PilotTracker()
        self.last_close = -1000
        self.last_packet = -1000
        self.config = (0, 0, 0, 0)
        self.coverage = {"coasting": 0, "with packet start": 0, "extreme pilots": 0, "reset": 0,
                         "dropped by reset": 0, "rate saturated": 0, "pilots ignored": 0,
                         "ignored at symbol start": 0}

    def append(self, **row):
        row["config"] = self.config
        self.rows.append(row)

    def idle(self, count=1, reset=False):
        for _ in range(count):
            self.append(reset=reset)

    def packet_start(self):
        """LTF1 start marker, on the cycle of the last close where that is the last row and
        carries no event: the prefetch sends a close by a start marker with its packet start,
        and a packet start never with a tone."""
        if (self.last_close != len(self.rows) - 1 or self.rows[-1].get("valid", False)
                or self.rng.random() < 0.5):
            self.append()
        else:
            self.coverage["with packet start"] += 1
        self.rows[-1]["packet"] = True
        self.model.packet_start()
        self.last_packet = len(self.rows) - 1
        rng = self.rng
        kp = rng.choice([0, 1, 2, 3, 4, 6, 8, 15, rng.randrange(16)])
        ki = rng.choice([0, 1, 2, 4, 6, 8, 15, rng.randrange(16)])
        scale = rng.choice([0, 16384, 65535, rng.randrange(65536)])
        limit = rng.choice([0, 64, 128, 255, rng.randrange(256)])
        self.config = (kp, ki, scale, limit)

    def reset(self):
        """Reset between symbols, or while the last correction is still in flight, which drops it."""
        if self.rng.random() < 0.5:
            self.idle(TRACKER_CLOSE_SPACING + 4)
        else:
            self.idle(self.rng.randint(0, TRACKER_CLOSE_SPACING))
        if len(self.rows) - self.last_close <= LATENCY["eq_pilot_tracker"] - 1:
            self.expected.pop()
            self.coverage["dropped by reset"] += 1
        self.idle(self.rng.randint(1, 4), reset=True)
        self.model = PilotTracker()
        self.config = (0, 0, 0, 0)
        self.coverage["reset"] += 1

    def symbol(self):
        rng = self.rng
        count = rng.choice([1, 2, 3, rng.randint(4, 24), rng.randint(24, 96)])
        extreme = rng.random() < 0.15
        pilots = {}
        for group in (0, 1):
            for _ in range(rng.randint(0, 8)):
                pilots[rng.randrange(count)] = group
        for index in range(count):
            if index and rng.random() < 0.1:
                self.idle(rng.randint(1, 3))
            pilot = index in pilots
            upper = bool(pilots.get(index, rng.randint(0, 1)))
            sign = rng.randrange(4)
            word = random_stream_word(rng, extreme) | (random_stream_word(rng, extreme) << 56)
            word |= rng.getrandbits(16) << 112
            tone = random_tone(rng, extreme)
            self.append(valid=True, start=index == 0, pilot=pilot, upper=upper, sign=sign, weights=word,
                        tone=tone)
            if pilot and self.model.pilot_taken:
                self.coverage["pilots ignored"] += 1
                self.coverage["ignored at symbol start"] += index == 0
            self.model.event(index == 0, pilot, upper, sign, word, tone)

        # The close comes with the last event or later, and no sooner than
        # TRACKER_CLOSE_SPACING cycles after the previous close.
        delay = rng.choice([0, 0, 0, 1, 2, rng.randint(3, 8)])
        close_cycle = max(len(self.rows) - 1 + delay, self.last_close + TRACKER_CLOSE_SPACING,
                          self.last_packet + TRACKER_CLOSE_SPACING + 1)
        while len(self.rows) <= close_cycle:
            self.idle()
        coast = rng.random() < 0.1
        blank = rng.choice([0, 0, 255, rng.randrange(256), rng.randrange(64)])
        kp, ki, scale, limit = self.config
        self.rows[close_cycle].update(close=True, coast=coast, blank=blank)
        phase, slope = self.model.close(coast, blank, kp, ki, scale, limit)
        self.coverage["coasting"] += coast or blank > limit
        self.coverage["extreme pilots"] += extreme and bool(pilots)
        self.coverage["rate saturated"] += bool({self.model.loop.phase_rate, self.model.loop.slope_rate}
                                                & {32767, -32768})
        self.expected.append((close_cycle + FIRST_CYCLE + LATENCY["eq_pilot_tracker"], phase, slope))
        self.last_close = close_cycle

    def lines(self):
        text = []
        for row in self.rows:
            flags = (int(row.get("valid", False)) | int(row.get("start", False)) << 1
                     | int(row.get("pilot", False)) << 2 | int(row.get("upper", False)) << 3
                     | row.get("sign", 0) << 4)
            close = (int(row.get("close", False)) | int(row.get("coast", False)) << 1
                     | int(row.get("packet", False)) << 2)
            kp, ki, scale, limit = row["config"]
            text.append(f"{int(row.get('reset', False)):x} {flags:02x} {row.get('weights', 0):032x} "
                        f"{row.get('tone', 0):012x} {close:x} {row.get('blank', 0):02x} "
                        f"{(ki << 4) | kp:02x} {scale:04x} {limit:02x}")
        return text


def test_tracker(rng, work, count):
    binary = build("eq_pilot_tracker", work)
    stimulus = TrackerStimulus(rng)
    stimulus.packet_start()
    while len(stimulus.expected) < count:
        roll = rng.random()
        if roll < 0.01:
            stimulus.reset()
            stimulus.last_close = len(stimulus.rows) - 1
        elif roll < 0.08:
            stimulus.packet_start()
            stimulus.idle(rng.randint(0, 40))
        stimulus.symbol()
        if rng.random() < 0.5:
            stimulus.idle(rng.randint(0, 12))
    print("eq_pilot_tracker: " + ", ".join(f"{value} {key}" for key, value in stimulus.coverage.items()))
    observed = simulate(binary, stimulus.lines(), work, "eq_pilot_tracker")
    return compare("eq_pilot_tracker", stimulus.expected, observed), len(stimulus.expected)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "unit-lanes")
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("units", nargs="*", default=["equalize", "sincos", "atan2", "lane", "tracker"])
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    rng = random.Random(arguments.seed)
    tests = {
        "equalize": lambda: [("eq_equalize", test_equalize(rng, arguments.work, arguments.count))],
        "sincos": lambda: [("eq_sincos", test_sincos(rng, arguments.work, arguments.count))],
        "atan2": lambda: [(f"eq_atan2 width {width}", test_atan2(rng, arguments.work, arguments.count, width))
                          for width in (24, 33)],
        "lane": lambda: [("eq_lane", test_lane(rng, arguments.work, arguments.count))],
        "tracker": lambda: [("eq_pilot_tracker", test_tracker(rng, arguments.work, arguments.count // 2))],
    }
    passed = 0
    failed = 0
    for unit in arguments.units:
        for name, (failures, checked) in tests[unit]():
            print(f"{name}: {checked} outputs checked, {failures} mismatches")
            if failures:
                failed += 1
            else:
                passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
