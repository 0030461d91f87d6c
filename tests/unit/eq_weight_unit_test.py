#!/usr/bin/env python3
"""Random and corner-case test of eq_weight_unit against the reference model."""

import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import emporia_eq_model as model  # noqa: E402

SOURCES = ["rtl/eq_tables_pkg.sv", "rtl/eq_bank_pkg.sv", "rtl/eq_weight_unit.sv", "tests/unit/eq_weight_unit_tb.sv"]
EXTREME_SAMPLES = [-2048, -2047, -1, 0, 1, 2046, 2047]
EXTREME_BLANKS = [0, 1, 127, 128, 200, 254, 255]
EXTREME_NOISE = [0, 1, 2, 65534, 65535]

# Bank offsets of a group of eight tones under the permuted mapping, by the group's low and
# high four bits
LOW_OFFSET = [1, 5, 5, 5, 7, 7, 1, 1, 4, 7, 1, 0, 4, 7, 4, 6]
HIGH_OFFSET = [5, 0, 7, 5, 2, 1, 7, 0, 3, 4, 2, 3, 6, 6, 7, 1]


def weight_bank(tone, permuted):
    group = tone >> 3
    offset = LOW_OFFSET[group & 15] ^ HIGH_OFFSET[group >> 4] if permuted else 0
    return (tone & 7) ^ offset


def unit_latency():
    text = (ROOT / "rtl" / "eq_weight_unit.sv").read_text()
    return int(re.search(r"parameter int LATENCY = (\d+)", text).group(1))


def clip(value):
    return max(-2048, min(2047, value))


def rotate(sample, turn):
    """Multiply a complex sample by j^turn."""
    re_part, im_part = sample
    for _ in range(turn % 4):
        re_part, im_part = -im_part, re_part
    return (clip(re_part), clip(im_part))


def random_pair(rng, amplitude):
    return tuple(clip(rng.randint(-amplitude, amplitude)) for _ in range(2))


# Tone classes

def uniform_tone(rng):
    ltf1 = [random_pair(rng, 2048) for _ in range(2)]
    ltf2 = [random_pair(rng, 2048) for _ in range(2)]
    return ltf1, ltf2, rng.randrange(256), rng.randrange(256), rng.randrange(65536)


def typical_tone(rng):
    ltf1 = [random_pair(rng, 600) for _ in range(2)]
    ltf2 = [random_pair(rng, 600) for _ in range(2)]
    return ltf1, ltf2, rng.randrange(65), rng.randrange(65), rng.randrange(1, 400)


def weak_tone(rng):
    amplitude = 1 << rng.randrange(9)
    ltf1 = [random_pair(rng, amplitude) for _ in range(2)]
    ltf2 = [random_pair(rng, amplitude) for _ in range(2)]
    return ltf1, ltf2, rng.randrange(256), rng.randrange(256), rng.randrange(4)


def rank_one_tone(rng):
    # LTF2 a quarter-turn multiple of LTF1, or one of them zero, makes the
    # two streams' channels parallel, so det is v^2-sized or rounds to <= 0.
    amplitude = 1 << rng.randrange(4, 12)
    ltf1 = [random_pair(rng, amplitude) for _ in range(2)]
    choice = rng.randrange(6)
    if choice < 4:
        ltf2 = [rotate(sample, choice) for sample in ltf1]
    elif choice == 4:
        ltf2 = [(0, 0), (0, 0)]
    else:
        ltf1, ltf2 = [(0, 0), (0, 0)], ltf1
    blank = rng.choice([0, 0, rng.randrange(256)])
    return ltf1, ltf2, blank, blank, rng.choice([0, 1, 1, 2, rng.randrange(65536)])


def extreme_tone(rng):
    ltf1 = [tuple(rng.choice(EXTREME_SAMPLES) for _ in range(2)) for _ in range(2)]
    ltf2 = [tuple(rng.choice(EXTREME_SAMPLES) for _ in range(2)) for _ in range(2)]
    return ltf1, ltf2, rng.choice(EXTREME_BLANKS), rng.choice(EXTREME_BLANKS), rng.choice(EXTREME_NOISE)


def zero_tone(rng):
    zero = [(0, 0), (0, 0)]
    return zero, zero, rng.choice(EXTREME_BLANKS), rng.choice(EXTREME_BLANKS), rng.choice(EXTREME_NOISE)


def full_scale_tone(rng):
    ltf1 = [tuple(rng.choice([-2048, 2047]) for _ in range(2)) for _ in range(2)]
    ltf2 = [tuple(rng.choice([-2048, 2047]) for _ in range(2)) for _ in range(2)]
    return ltf1, ltf2, rng.choice([0, 255]), rng.choice([0, 255]), rng.choice(EXTREME_NOISE)


CLASSES = [
    (uniform_tone, 3),
    (typical_tone, 3),
    (weak_tone, 2),
    (rank_one_tone, 2),
    (extreme_tone, 2),
    (zero_tone, 1),
    (full_scale_tone, 1),
]


# Tones with one weight part whose value before sat_14 is 8192, 8191, -8192 or
# -8193, found by a search over weak tones, as (tone, negate).
WEIGHT_LIMIT_TONES = [
    (([(-30, -10), (49, 46)], [(-10, -55), (55, 41)], 20, 203, 0), 1),
    (([(-8, -3), (-7, -27)], [(-15, -13), (2, 8)], 50, 228, 0), 0),
    (([(40, -34), (11, -9)], [(-5, -58), (5, -12)], 181, 195, 1), 1),
    (([(-27, 23), (4, 17)], [(15, -19), (-10, 28)], 34, 209, 0), 0),
    (([(0, 17), (42, 46)], [(20, -27), (-61, -31)], 103, 189, 1), 0),
]


def corner_tones():
    """Fixed corners, each with both signs of L_t, and the weight limits."""
    zero = [(0, 0), (0, 0)]
    low = [(-2048, -2048), (-2048, -2048)]
    high = [(2047, 2047), (2047, 2047)]
    tones = []
    for noise in (0, 1, 65535):
        for blank in (0, 255):
            tones.append((zero, zero, blank, blank, noise))
            tones.append((low, low, blank, blank, noise))
            tones.append((high, low, blank, blank, noise))
            tones.append((low, zero, blank, 0, noise))
            tones.append((zero, high, 0, blank, noise))
    return [(tone, negate) for tone in tones for negate in (0, 1)] + WEIGHT_LIMIT_TONES


# Vectors

def make_vectors(rng, count):
    picks = [function for function, weight in CLASSES for _ in range(weight)]
    tones = corner_tones()
    while len(tones) < count:
        tones.append((rng.choice(picks)(rng), rng.randrange(2)))

    vectors = []
    reset_left = 0
    for tone, negate in tones:
        while rng.random() < 0.1:
            vectors.append({"rst": 0, "valid": 0, "tone_data": None})
        if reset_left == 0 and rng.random() < 0.002:
            reset_left = rng.randint(1, 3)
        rst = 1 if reset_left else 0
        reset_left = max(reset_left - 1, 0)
        vectors.append({"rst": rst, "valid": 1, "negate": negate, "index": rng.randrange(2048), "tone_data": tone})
    return vectors


def vector_line(vector):
    if vector["tone_data"] is None:
        return f"{vector['rst'] << 143 | vector['permuted'] << 96:036x}"
    ltf1, ltf2, blank1, blank2, noise = vector["tone_data"]
    word = vector["rst"] << 143
    word |= vector["permuted"] << 96
    word |= vector["valid"] << 142
    word |= vector["negate"] << 141
    word |= vector["index"] << 130
    word |= blank1 << 122
    word |= blank2 << 114
    word |= noise << 98
    word |= model.pack_tone(*ltf1) << 48
    word |= model.pack_tone(*ltf2)
    return f"{word:036x}"


def expected_results(vectors, latency):
    resets = [vector["rst"] for vector in vectors] + [0] * (latency + 4)
    permuted = [vector["permuted"] for vector in vectors] + [0] * (latency + 4)
    expected = {}
    for cycle, vector in enumerate(vectors):
        if not vector["valid"] or any(resets[cycle:cycle + latency]):
            continue
        ltf1, ltf2, blank1, blank2, noise = vector["tone_data"]
        word = model.weights(model.pack_tone(*ltf1), model.pack_tone(*ltf2), vector["negate"], blank1, blank2, noise)
        # the bank follows the mapping input of the cycle before the write
        bank = weight_bank(vector["index"], permuted[cycle + latency - 1])
        expected[cycle + latency] = (vector["index"], bank, word)
    return expected


def build(build_dir, threads):
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads),
        "--top-module", "eq_weight_unit_tb", "--Mdir", str(build_dir / "obj"), "-o", "eq_weight_unit_tb",
    ] + [str(ROOT / source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return build_dir / "obj" / "eq_weight_unit_tb"


def coverage(expected):
    figures = {"tones": 0, "zero word": 0, "saturated weight": 0, "snr 0": 0, "snr 255": 0}
    for _, _, word in expected.values():
        figures["tones"] += 1
        weights, snr = model.weight_parts(word)
        parts = [value for row in weights for pair in row for value in pair]
        figures["zero word"] += word == 0
        figures["saturated weight"] += any(value in (8191, -8192) for value in parts)
        figures["snr 0"] += 0 in snr
        figures["snr 255"] += 255 in snr
    return figures


def describe(result):
    if result is None:
        return "nothing"
    return f"tone {result[0]} bank {result[1]} word {result[2]:032x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=60000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit-weight")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    arguments.build.mkdir(parents=True, exist_ok=True)
    binary = build(arguments.build, arguments.threads)

    rng = random.Random(arguments.seed)
    vectors = make_vectors(rng, arguments.count)
    # the bank mapping input, from a generator of its own so that the tones stay the same
    mapping_rng = random.Random(arguments.seed + 1)
    for vector in vectors:
        vector["permuted"] = mapping_rng.randrange(2)
    vector_path = arguments.build / "vectors.hex"
    result_path = arguments.build / "results.txt"
    vector_path.write_text("\n".join(vector_line(vector) for vector in vectors) + "\n")
    subprocess.run([str(binary), f"+vectors={vector_path}", f"+results={result_path}", f"+count={len(vectors)}"],
                   check=True, stdout=subprocess.DEVNULL)

    latency = unit_latency()
    expected = expected_results(vectors, latency)
    received = {}
    for line in result_path.read_text().splitlines():
        cycle, index, bank, word = line.split()
        received[int(cycle)] = (int(index, 16), int(bank), int(word, 16))

    errors = 0
    for cycle in sorted(set(expected) | set(received)):
        if expected.get(cycle) != received.get(cycle):
            errors += 1
            if errors <= 10:
                print(f"cycle {cycle}: expected {describe(expected.get(cycle))}, received {describe(received.get(cycle))}")

    for name, value in coverage(expected).items():
        print(f"{name:18s} {value}")
    print(f"{'mismatches':18s} {errors}")
    print("PASS" if errors == 0 else "FAIL")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
