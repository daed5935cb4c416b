#!/usr/bin/env python3
"""Random stimulus and expected outputs for the phase_tile testbench, from
the dingo-cpr specification (Formats, Test phases, Distance and window)."""

import argparse
import math
import pathlib
import random
import re
import sys
from fractions import Fraction

PACKAGE = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "dingo_pkg.sv"
SYMBOLS = 8
HALF_WINDOW = 16
FLUSH_CYCLES = 22

STIMULUS_FILE = "stimulus.hex"
EXPECTED_FILE = "expected.hex"


def package_value(name):
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if not found:
        raise ValueError(f"{name} not found in {PACKAGE}")
    return int(found.group(1))


NUM_TILES = package_value("NUM_TILES")


def quarter_table():
    return [math.floor(256 * math.sin(math.pi * o / 512) + 0.5) for o in range(257)]


TABLE = quarter_table()


def coefficients(angle):
    quadrant, offset = angle >> 8, angle % 256
    low, high = TABLE[offset], TABLE[256 - offset]
    return {
        0: (high, low),
        1: (-low, high),
        2: (-high, -low),
        3: (low, -high),
    }[quadrant]


def check_table():
    for angle in range(1024):
        cosine, sine = coefficients(angle)
        assert cosine == math.floor(256 * math.cos(2 * math.pi * angle / 1024) + 0.5), angle
        assert sine == math.floor(256 * math.sin(2 * math.pi * angle / 1024) + 0.5), angle


def test_phase(index, tiles=NUM_TILES):
    exact = Fraction((index * 2 - tiles) * 1024, 2 * tiles)
    return math.floor(exact + Fraction(1, 2)) % 4096


def saturate(value):
    return max(-32, min(31, value))


def rotate(i, q, phase, index):
    alpha = (phase + test_phase(index)) % 4096
    cosine, sine = coefficients(alpha >> 2)
    x = i * cosine + q * sine
    y = q * cosine - i * sine
    return saturate((x + 512) >> 10), saturate((y + 512) >> 10)


def distance(rot_i, rot_q):
    error_i = rot_i - 16 * (rot_i // 16) - 8
    error_q = rot_q - 16 * (rot_q // 16) - 8
    return min(error_i * error_i + error_q * error_q, 63)


def signed_byte(rng):
    pick = rng.random()
    if pick < 0.5:
        return rng.choice((-96, -32, 32, 96)) + rng.randint(-12, 12)
    if pick < 0.6:
        return rng.choice((-128, -127, 126, 127))
    return rng.randint(-128, 127)


def framing(rng, words):
    """Per cycle (flush, valid, start, end); segments of one to many words,
    back to back or apart, and a flush at the start and in one long gap."""
    cycles = [(1, 0, 0, 0)] * FLUSH_CYCLES
    mid_flush = False
    while len(cycles) < words:
        gap = rng.choice((0, 0, 0, 1, 2, 3, rng.randint(4, 30)))
        if not mid_flush and len(cycles) > words // 2:
            cycles += [(0, 0, 0, 0)] * 12 + [(1, 0, 0, 0)] * 3 + [(0, 0, 0, 0)] * 12
            mid_flush = True
        cycles += [(0, 0, 0, 0)] * gap
        if rng.random() < 0.2:
            lengths = [16, rng.randint(1, 40)]
        else:
            lengths = [rng.choice((1, 2, 3, 4, 5, 6, rng.randint(7, 60)))]
        for length in lengths:
            for w in range(length):
                cycles.append((0, 1, int(w == 0), int(w == length - 1)))
    cycles += [(0, 0, 0, 0)] * 16
    return cycles


def segments(cycles):
    """Segment number of each cycle, or None outside every segment."""
    labels = []
    current = None
    count = 0
    open_segment = False
    for flush, valid, start, end in cycles:
        if flush or not valid:
            labels.append(None)
            open_segment = False
            continue
        if start:
            count += 1
            current = count
        elif not open_segment:
            labels.append(None)
            continue
        labels.append(current)
        open_segment = not end
    return labels


def pack(fields):
    value = 0
    shift = 0
    for width, field in fields:
        value |= (field & ((1 << width) - 1)) << shift
        shift += width
    return value, shift


def build(rng, words):
    cycles = framing(rng, words)
    labels = segments(cycles)
    words_in = []
    rotated = []
    for flush, valid, start, end in cycles:
        # idle words carry data half of the time, which no window may pick up
        if valid or rng.random() < 0.5:
            i = [signed_byte(rng) for _ in range(SYMBOLS)]
            q = [signed_byte(rng) for _ in range(SYMBOLS)]
            phase = [rng.randrange(4096) for _ in range(SYMBOLS)]
        else:
            i = q = phase = [0] * SYMBOLS
        index = rng.randrange(16)
        words_in.append((flush, valid, start, end, index, i, q, phase))
        rotated.append([rotate(i[j], q[j], phase[j], index) for j in range(SYMBOLS)])

    dist = [distance(*r) for word in rotated for r in word]
    stimulus = []
    expected = []
    for cycle, (flush, valid, start, end, index, i, q, phase) in enumerate(words_in):
        fields = [(8, v) for v in i] + [(8, v) for v in q] + [(12, v) for v in phase]
        fields += [(4, index), (1, end), (1, start), (1, valid), (1, flush)]
        stimulus.append(pack(fields))

        label = labels[cycle]
        metrics = []
        for j in range(SYMBOLS):
            n = cycle * SYMBOLS + j
            total = 0
            for m in range(n - HALF_WINDOW, n + HALF_WINDOW):
                if 0 <= m < len(dist) and labels[m // SYMBOLS] == label:
                    total += dist[m]
            metrics.append(total >> 2)
        fields = [(6, r[0]) for r in rotated[cycle]] + [(6, r[1]) for r in rotated[cycle]]
        fields += [(9, v) for v in metrics] + [(1, int(label is not None))]
        expected.append(pack(fields))
    return stimulus, expected


def write_hex(path, rows):
    digits = (rows[0][1] + 3) // 4
    with open(path, "w") as handle:
        for value, _ in rows:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--words", type=int, default=3000)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--flip", type=int, metavar="CYCLE",
                        help="invert one expected rotated bit of a checked word at or after CYCLE")
    args = parser.parse_args()

    check_table()
    if NUM_TILES == 16:
        assert [test_phase(k) for k in range(16)] == [(k - 8) * 64 % 4096 for k in range(16)]

    rng = random.Random(args.seed)
    stimulus, expected = build(rng, args.words)
    if args.flip is not None:
        for cycle in range(args.flip, len(expected)):
            value, width = expected[cycle]
            if value >> (width - 1):
                expected[cycle] = (value ^ 1, width)
                break
        else:
            print("no checked word to corrupt", file=sys.stderr)
            return 1

    args.out.mkdir(parents=True, exist_ok=True)
    write_hex(args.out / STIMULUS_FILE, stimulus)
    write_hex(args.out / EXPECTED_FILE, expected)
    checked = sum(value >> (width - 1) for value, width in expected)
    print(f"{len(stimulus)} cycles, {checked} checked words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
