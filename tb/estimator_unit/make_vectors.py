"""Write the vector file of the estimator unit testbench."""

import argparse
import cmath
import math
import random

import estimator_golden as golden

ROWS_PER_CASE = 19
CAPTURE_EDGE = 1 << 18
ACTION_NONE = 0
ACTION_CANCEL = 1
ACTION_RESET = 2


def clip8(value):
    return max(-128, min(127, int(round(value))))


def qpsk_preamble(rng, pattern, freq, amplitude, sigma):
    start = rng.uniform(0, 2 * math.pi)
    symbols = []
    for n in range(golden.PREAMBLE_SYMBOLS):
        p_i = 1 - 2 * ((pattern >> (2 * n)) & 1)
        p_q = 1 - 2 * ((pattern >> (2 * n + 1)) & 1)
        turn = start + 2 * math.pi * freq * n / golden.TURN
        value = amplitude * complex(p_i, p_q) * cmath.exp(1j * turn)
        value += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        symbols.append((clip8(value.real), clip8(value.imag)))
    return symbols


def random_preamble(rng):
    return [(rng.randint(-128, 127), rng.randint(-128, 127))
            for _ in range(golden.PREAMBLE_SYMBOLS)]


def constant_preamble(value_i, value_q):
    return [(value_i, value_q)] * golden.PREAMBLE_SYMBOLS


def pack_words(symbols):
    words = []
    for w in range(16):
        word_i = 0
        word_q = 0
        for j in range(8):
            y_i, y_q = symbols[8 * w + j]
            word_i |= (y_i & 0xFF) << (8 * j)
            word_q |= (y_q & 0xFF) << (8 * j)
        words.append((word_q << 64) | word_i)
    return words


def build_cases(rng, random_count):
    cases = []

    def add(symbols, pattern, bypass=0, fixed_freq=0, action=ACTION_NONE, action_at=0,
            gap=256, label=""):
        cases.append(dict(symbols=symbols, pattern=pattern, bypass=bypass,
                          fixed_freq=fixed_freq % golden.TURN, action=action,
                          action_at=action_at, gap=gap, label=label))

    def pattern():
        return rng.getrandbits(256)

    def offset():
        return rng.randint(-CAPTURE_EDGE, CAPTURE_EDGE)

    # offsets across the capture range, edges included
    offsets = [0, 1, -1, 3000, -3000, 65536, -65536, 131072, -131072, 200000, -200000,
               CAPTURE_EDGE - 4000, -(CAPTURE_EDGE - 4000), CAPTURE_EDGE - 1,
               -CAPTURE_EDGE, CAPTURE_EDGE]
    for freq in offsets:
        bits = pattern()
        amplitude = rng.uniform(30, 100)
        add(qpsk_preamble(rng, bits, freq, amplitude, rng.choice([0.0, 2.0, 6.0])), bits,
            label=f"qpsk offset {freq}")

    # noisy and random preambles
    for _ in range(random_count):
        bits = pattern()
        freq = offset()
        add(qpsk_preamble(rng, bits, freq, rng.uniform(20, 110), rng.uniform(0, 15)), bits,
            gap=rng.choice([256, 256, 257, 300, 511]), label=f"qpsk random {freq}")
    for _ in range(4):
        add(random_preamble(rng), pattern(), label="random bytes")

    # largest magnitudes
    add(constant_preamble(-128, -128), 0, label="all -128, pattern 0")
    add(constant_preamble(-128, -128), (1 << 256) - 1, label="all -128, pattern 1")
    add(constant_preamble(127, -128), pattern(), label="127 -128")
    add(constant_preamble(0, 0), pattern(), label="all zero")

    # phases exactly halfway between quarter turns
    for y_i, y_q in [(0, 40), (-40, 0), (0, -40), (40, 0)]:
        symbols = constant_preamble(y_i, y_q)
        theta = golden.estimate(symbols, 0, 1, 0)[1]
        assert theta % (1 << 18) == 1 << 17, (y_i, y_q, theta)
        add(symbols, 0, bypass=1, fixed_freq=0, label=f"halfway {theta:#x}")

    # bypass
    for fixed_freq in [0, 1, 0x7FFFF, 0x80000, 0xFFFFF, rng.getrandbits(20), rng.getrandbits(20)]:
        bits = pattern()
        add(qpsk_preamble(rng, bits, offset(), 60, 3.0), bits,
            bypass=1, fixed_freq=fixed_freq, label=f"bypass {fixed_freq:#x}")
    bits = pattern()
    add(qpsk_preamble(rng, bits, 77777, 60, 3.0), bits, bypass=1, fixed_freq=77777,
        label="bypass at true offset")

    # cancels, before and after the result
    for at in sorted(set(range(0, 200, 9)) | set(range(200, 216)) | {240, 250}):
        bits = pattern()
        add(qpsk_preamble(rng, bits, offset(), 60, 3.0), bits,
            action=ACTION_CANCEL, action_at=at, label=f"cancel at {at}")
        bits = pattern()
        add(qpsk_preamble(rng, bits, offset(), 60, 3.0), bits,
            label="after cancel")
    for at in sorted(set(range(0, 50, 7)) | set(range(50, 64)) | {100}):
        bits = pattern()
        add(qpsk_preamble(rng, bits, 0, 60, 3.0), bits, bypass=1,
            fixed_freq=rng.getrandbits(20), action=ACTION_CANCEL, action_at=at,
            label=f"bypass cancel at {at}")

    # core reset in a burst
    for at, bypass in [(0, 0), (100, 0), (190, 0), (40, 1)]:
        bits = pattern()
        add(qpsk_preamble(rng, bits, 5000, 60, 3.0), bits, bypass=bypass,
            fixed_freq=12345, action=ACTION_RESET, action_at=at, label=f"reset at {at}")
        bits = pattern()
        add(qpsk_preamble(rng, bits, -5000, 60, 3.0), bits, label="after reset")

    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=24, help="random QPSK cases")
    parser.add_argument("--out", required=True, help="vector file to write")
    parser.add_argument("--list", action="store_true", help="print the cases by index")
    args = parser.parse_args()

    golden.self_check()
    rng = random.Random(args.seed)
    cases = build_cases(rng, args.random)

    rows = [len(cases)]
    for index, case in enumerate(cases):
        if args.list:
            print(f"{index:4d}  {case['label']}")
        freq, theta, quadrant, remainder = golden.estimate(
            case["symbols"], case["pattern"], case["bypass"], case["fixed_freq"])
        header = (case["gap"]
                  | case["bypass"] << 16
                  | case["fixed_freq"] << 17
                  | case["action_at"] << 37
                  | case["action"] << 53)
        rows.append(header)
        rows.append(case["pattern"])
        rows.extend(pack_words(case["symbols"]))
        rows.append(freq | theta << 20 | quadrant << 40 | remainder << 42)

    assert len(rows) == 1 + ROWS_PER_CASE * len(cases)
    with open(args.out, "w") as handle:
        for row in rows:
            handle.write(f"{row:064x}\n")
    print(f"make_vectors: {len(cases)} cases, seed {args.seed}, written to {args.out}")


if __name__ == "__main__":
    main()
