#!/usr/bin/env python3
"""Random and extreme-value unit tests of the control units against the model."""

import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from emporia_eq_model import REGISTER_MASK, REGISTER_RESET, Config, reliability  # noqa: E402

RTL = ROOT / "rtl"
BENCH = Path(__file__).resolve().parent

SOURCES = {
    "eq_erasure": ["eq_sram_256x64.sv", "eq_erasure.sv"],
    "eq_config": ["eq_config.sv"],
    "eq_prefetch": ["eq_sram_256x128.sv", "eq_weight_banks.sv", "eq_prefetch.sv"],
}


def build(module, work):
    target = work / module
    sources = [str(RTL / "eq_tables_pkg.sv"), str(RTL / "eq_bank_pkg.sv"), str(BENCH / "kit_models.sv")]
    sources += [str(RTL / name) for name in SOURCES[module]]
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-j", "2", "--assert",
        "--top-module", f"{module}_tb", "-Mdir", str(target), "-o", module,
    ]
    command += sources + [str(BENCH / f"{module}_tb.sv")]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return target / module


def simulate(binary, lines, work, name, plusargs=()):
    stimulus = work / f"{name}.stim"
    results = work / f"{name}.out"
    stimulus.write_text("\n".join(lines) + "\n")
    subprocess.run([str(binary), f"+stimulus={stimulus}", f"+results={results}", *plusargs], check=True,
                   stdout=subprocess.DEVNULL)
    return [[int(text, 16) for text in line.split()[1:]] for line in results.read_text().splitlines()]


def compare(name, expected, observed):
    failures = 0
    if len(expected) != len(observed):
        print(f"{name}: {len(observed)} outputs, expected {len(expected)}")
        failures += 1
    for want, got in zip(expected, observed):
        if list(want) != list(got):
            failures += 1
            if failures <= 10:
                print(f"{name}: expected {want}, got {got}")
    return failures


def pick(rng, extremes, low, high):
    return rng.choice(extremes) if rng.random() < 0.25 else rng.randint(low, high)


# Erasure marker: write whole symbols into a half, then read every tone back in random order

def erasure_case(rng, tones_wanted):
    lines = []
    expected = []
    blank = [0, 0]
    weak = [0, 0]
    tested = 0

    def line(tone=None, close=False, read=None):
        tone_fields = ["1", f"{tone[0]:x}", f"{tone[1]:x}", f"{tone[2]:x}", f"{tone[3]:x}"] if tone else ["0"] * 5
        read_fields = ["1", f"{read[0]:x}", f"{read[1]:x}"] if read else ["0", "0", "0"]
        lines.append(" ".join(tone_fields + [f"{int(close):x}", f"{blank[0]:x}", f"{blank[1]:x}",
                                             f"{weak[0]:x}", f"{weak[1]:x}"] + read_fields))

    while tested < tones_wanted:
        half = rng.randint(0, 1)
        count = pick(rng, [1, 2, 3, 4, 5, 2047, 2048], 1, 300)
        blank[half] = pick(rng, [0, 1, 254, 255], 0, 255)
        weak[half] = pick(rng, [0, 1, 126, 127], 0, 127)
        line()
        line()

        stored = {}
        late_close = rng.random() < 0.5
        for t in range(count):
            snr = (pick(rng, [0, 1, 254, 255], 0, 255), pick(rng, [0, 1, 254, 255], 0, 255))
            stored[t] = snr
            for _ in range(rng.choice([0, 0, 0, 1, 3])):
                line()
            line(tone=(half, t, snr[0], snr[1]), close=(t == count - 1 and not late_close))
        if late_close and rng.random() < 0.5:
            # the close comes with the first tone of a one-tone symbol in the other half
            line(tone=(1 - half, 0, rng.randrange(256), rng.randrange(256)), close=2)
            line(close=True)
        elif late_close:
            line(close=True)
        # the last word reaches its macro three cycles after the close
        line()
        line()

        order = list(range(count))
        rng.shuffle(order)
        for t in order:
            line(read=(half, t))
            if rng.random() < 0.2:
                line()
            rel0, flag0 = reliability(stored[t][0], blank[half], weak[half])
            rel1, flag1 = reliability(stored[t][1], blank[half], weak[half])
            expected.append([(rel0 << 9) | (flag0 << 8) | (rel1 << 1) | flag1])
        tested += count
    line()
    line()
    line()
    return lines, expected


# Configuration: random words and activations

def config_case(rng, words):
    addresses = list(REGISTER_MASK) + [0x07, 0x08, 0x0F, 0x20, 0x3F]
    special = {
        0x00: [0, 8, 15, 16, 17, 24, 2040, 2048, 2049, 4095],
        0x01: [0, 1, 2, 15, 16, 17, 2048, 4095],
        0x02: [0, 1, 0xFFFF],
    }
    lines = []
    shadow = dict(REGISTER_RESET)

    def active_fields(config):
        return [config.tone_count, config.distance, config.noise_var, config.pilot_sign,
                config.weak_limit, config.blank_limit, config.coast_limit, config.kp, config.ki,
                config.slope_scale, config.ltf_seed] + config.pilot_tones

    expected = [active_fields(Config(shadow))]
    for _ in range(words):
        address = rng.choice(addresses)
        if address in special and rng.random() < 0.5:
            value = rng.choice(special[address])
        else:
            value = rng.choice([0, 0xFFFFFFFF, rng.getrandbits(32), rng.getrandbits(12)])
        lines.append(f"1 {address:x} {value:x} 0")
        if address in REGISTER_MASK:
            shadow[address] = value & REGISTER_MASK[address]
        if rng.random() < 0.15:
            lines.append("0 0 0 1")
            expected.append(active_fields(Config(shadow)))
    lines.append("0 0 0 1")
    expected.append(active_fields(Config(shadow)))
    lines += ["0 0 0 0"] * 3
    return lines, expected


# Prefetch and weight banks: every event carries the word last written for its tone

class PrefetchCase:
    TONES = 2048

    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.expected = []
        self.words = {}
        self.last_push = {}
        self.last_write = {}
        self.lane = None
        self.writer = None
        self.trained = False
        self.flags = random.Random(rng.random())

    def line(self, item=None):
        rng = self.rng
        write = None
        if self.writer:
            tone = self.writer.pop(0)
            if len(self.lines) - self.last_push.get(tone, -100) > 24:
                write = (tone, rng.getrandbits(128))
                self.words[tone] = write[1]
                self.last_write[tone] = len(self.lines)
        lane = None
        if self.lane == "random" and rng.random() < 0.7:
            lane = rng.randrange(self.TONES)
        elif isinstance(self.lane, int):
            lane = self.lane + 8 * rng.randrange(self.TONES // 8)
        fields = list(item) if item else [0] * 19
        fields += [1, write[0], write[1]] if write else [0, 0, 0]
        fields += [1, lane] if lane is not None else [0, 0]
        fields += [int(item[1] and self.trained)] if item else [0]
        self.lines.append(" ".join(f"{value:x}" for value in fields))

    def tone(self, index, first, post_close, post_coast, pre=None, stored=1, half=0, blank=0):
        rng = self.rng
        while len(self.lines) - self.last_write.get(index, -100) < 3:
            self.line()
        samples = rng.getrandbits(48)
        pilot = rng.random() < 0.05
        upper = rng.randint(0, 1)
        sign = rng.randint(0, 3)
        pre_fields = [1, pre[0], pre[1], pre[2], pre[3]] if pre else [0, 0, 0, 0, 0]
        item = [1, 1, index, samples, int(first), int(pilot), upper, sign, stored, half, blank] + pre_fields
        item += [int(post_close), int(post_coast), 0]
        if pre:
            self.expected.append([0, pre[0], pre[1], pre[2], pre[3]])
        close = (int(post_coast) << 8) | blank if post_close else 0x1FF
        self.expected.append([2, index, samples, self.words[index], int(first), int(pilot), upper, sign, stored,
                              half, close])
        self.last_push[index] = len(self.lines)
        self.line(item)

    def symbol(self, length, closed_by_next, gaps):
        """A data symbol of length tones; returns the close that a following start must carry."""
        rng = self.rng
        half = rng.randint(0, 1)
        stored = rng.randint(0, 1)
        blank = rng.randrange(256)
        self.trained = self.flags.random() < 0.5
        pre = self.pending_close
        self.pending_close = None
        for t in range(length):
            for _ in range(rng.choice(gaps)):
                self.line()
            last = t == length - 1
            closes = last and (not closed_by_next or t == self.TONES - 1)
            coast = rng.randint(0, 1)
            self.tone(t, t == 0, closes, coast, pre if t == 0 else None, stored, half, blank)
        if closed_by_next and length < self.TONES:
            self.pending_close = (1, blank, stored, half)

    def packet(self):
        item = [1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
        if self.pending_close:
            pre = self.pending_close
            self.pending_close = None
            self.expected.append([0, pre[0], pre[1], pre[2], pre[3]])
            item += [1, pre[0], pre[1], pre[2], pre[3]]
        else:
            item += [0, 0, 0, 0, 0]
        item += [0, 0, 1]
        self.expected.append([1])
        self.line(item)

    def build(self, tones_wanted):
        rng = self.rng
        self.pending_close = None
        self.writer = list(range(self.TONES))
        self.lane = "random"
        while self.writer:
            self.line()
        data_tones = 0
        while data_tones < tones_wanted:
            choice = rng.random()
            self.lane = rng.choice([None, "random", rng.randrange(8)])
            if choice < 0.1:
                length = self.TONES
            elif choice < 0.5:
                length = rng.randint(1, 24)
            else:
                length = rng.randint(25, 400)
            if rng.random() < 0.3:
                first = rng.randrange(self.TONES // 2, self.TONES - 16)
                self.writer = [tone for tone in range(first, min(first + 40, self.TONES)) if tone >= length + 16]
            if rng.random() < 0.2:
                self.writer = list(range(0, 16))
                for _ in range(rng.choice([0, 2, 5])):
                    self.line()
            gaps = rng.choice([[0], [0, 0, 0, 1], [0, 2, 5]])
            self.symbol(length, rng.random() < 0.4, gaps)
            data_tones += length
            if rng.random() < 0.1:
                self.packet()
            # data start markers keep the link's spacing, so each burst holds at most one break
            for _ in range(rng.choice([16, 20, 40])):
                self.line()
        self.writer = None
        if self.pending_close:
            self.symbol(1, False, [0])
        for _ in range(40):
            self.line()
        return self.lines, self.expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "unit-control")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=12000)
    arguments = parser.parse_args()
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)

    failed = []
    binary = build("eq_erasure", work)
    lines, expected = erasure_case(rng, arguments.count)
    if compare("eq_erasure", expected, simulate(binary, lines, work, "eq_erasure")):
        failed.append("eq_erasure")
    print(f"eq_erasure: {len(expected)} tones read back")

    binary = build("eq_config", work)
    lines, expected = config_case(rng, arguments.count)
    if compare("eq_config", expected, simulate(binary, lines, work, "eq_config")):
        failed.append("eq_config")
    print(f"eq_config: {arguments.count} words, {len(expected)} activations")

    # Both bank mappings, with the banks, the lanes and the writes on the same one. The lanes
    # give the prefetch the bank of the request held now, or with lanes_ahead that of their
    # next request and a refused read again, as the readout does.
    binary = build("eq_prefetch", work)
    runs = [("eq_prefetch", []), ("eq_prefetch_ahead", ["+lanes_ahead=1"]),
            ("eq_prefetch_permuted", ["+permuted=1", "+lanes_ahead=1"])]
    for name, plusargs in runs:
        lines, expected = PrefetchCase(rng).build(arguments.count)
        try:
            observed = simulate(binary, lines, work, name, plusargs)
        except subprocess.CalledProcessError as error:
            print(f"{name}: simulation stopped with exit status {error.returncode}")
            observed = []
        if compare(name, expected, observed):
            failed.append(name)
        print(f"{name}: {sum(1 for event in expected if event[0] == 2)} tones in {len(lines)} cycles")

    print(f"{2 + len(runs) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
