"""Clean bursts under CTRL.BYPASS on chosen channels, on the bit-exact model.

sweep_tolerance.py draws the true frequency over a quarter turn per symbol
either way and sends the preamble at +-96. This script draws the channel
from narrower ranges, to look at true frequencies near zero and at other
preamble amplitudes, and it can fill the payload from one of the two sets of
four points that a rotation by 36.87 degrees maps onto the constellation
(specification, Cycle budget and capture range).

Per burst: a random preamble pattern, a carrier phase drawn evenly over the
turn, a true frequency that is a whole number of 2^-20 turn per symbol drawn
evenly from --freq-span either side of zero (or over the quarter turn when
--freq-span is not given), and a preamble amplitude drawn evenly from
--amplitude LOW:HIGH. FIXED_FREQ is the true frequency plus each error of
--errors, so the error is exact; the same bursts serve every error.

Payloads: random (independent uniform 16-QAM points), set (a set drawn per
burst, each point drawn from it), point (one of the eight points of the two
sets, drawn per burst and repeated).

A burst is wrong when a payload decision differs from the point sent; the
column "one set" counts the wrong bursts whose first payload window (symbols
128 to 143, or the whole payload when shorter) holds points of one set only.

--theta prints instead the error of theta against the carrier phase at
symbol 0 with FIXED_FREQ equal to the true frequency, over the same draws.
"""

import argparse
import math
import sys
from multiprocessing import Pool

import dingo_model as dm

SETS = (((32, 96), (-96, 32), (-32, -96), (96, -32)),
        ((96, 32), (-32, 96), (-96, -32), (32, -96)))
BLOCK = 1000
FIRST_WINDOW = 16


def draw(source, args):
    preamble = tuple(source.integer(1 << 32) for _ in range(8))
    phase = source.random.random() * 360.0
    if args.freq_span is None:
        freq = source.integer(dm.PHASE_MODULUS // 2) - dm.PHASE_MODULUS // 4
    else:
        freq = source.integer(2 * args.freq_span + 1) - args.freq_span
    amplitude = args.amp_low + source.integer(args.amp_high - args.amp_low + 1)
    count = args.words * dm.LANES - dm.PREAMBLE_SYMBOLS
    if args.payload == "random":
        payload = source.qam16(count)
    elif args.payload == "set":
        chosen = SETS[source.integer(2)]
        payload = [chosen[source.integer(4)] for _ in range(count)]
    else:
        payload = [SETS[source.integer(2)][source.integer(4)]] * count
    return preamble, phase, freq, amplitude, payload


def in_one_set(points):
    return any(all(p in chosen for p in points) for chosen in SETS)


def block(task):
    index, args, num_tiles = task
    source = dm.Source(args.seed * 1_000_003 + index)
    trials = min(BLOCK, args.trials - index * BLOCK)
    wrong = [0] * len(args.errors)
    grouped = [0] * len(args.errors)
    most = [0] * len(args.errors)
    theta_errors = []
    for _ in range(trials):
        preamble, phase, freq, amplitude, payload = draw(source, args)
        transmitted = dm.preamble_symbols(preamble, amplitude) + payload
        received = dm.channel(transmitted, phase, freq / dm.PHASE_MODULUS)
        symbols_i = [x for x, _ in received]
        symbols_q = [y for _, y in received]
        head_i, head_q = symbols_i[:dm.PREAMBLE_SYMBOLS], symbols_q[:dm.PREAMBLE_SYMBOLS]
        if args.theta:
            seed = dm.estimate(head_i, head_q, preamble, bypass=True, fixed_freq=freq)
            difference = (seed.theta / dm.PHASE_MODULUS - phase / 360.0) % 1.0
            theta_errors.append(360.0 * (difference - 1.0 if difference >= 0.5 else difference))
            continue
        grouping = in_one_set(payload[:FIRST_WINDOW])
        for k, error in enumerate(args.errors):
            seed = dm.estimate(head_i, head_q, preamble, bypass=True, fixed_freq=freq + error)
            recovery = dm.recover(symbols_i, symbols_q, seed, num_tiles)
            count = 0
            for n in range(dm.PREAMBLE_SYMBOLS, len(transmitted)):
                got = (int(dm.decision(recovery.out_i[n])), int(dm.decision(recovery.out_q[n])))
                if got != (transmitted[n][0] // 4, transmitted[n][1] // 4):
                    count += 1
            if count:
                wrong[k] += 1
                grouped[k] += int(grouping)
                most[k] = max(most[k], count)
    return trials, wrong, grouped, most, theta_errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--errors", default="0", help="FIXED_FREQ minus the true frequency, comma-separated")
    parser.add_argument("--freq-span", type=int, default=None,
                        help="true frequency a whole number of units within this of zero")
    parser.add_argument("--amplitude", default="96", help="preamble amplitude LOW or LOW:HIGH")
    parser.add_argument("--payload", choices=("random", "set", "point"), default="random")
    parser.add_argument("--words", type=int, default=17)
    parser.add_argument("--trials", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--theta", action="store_true")
    args = parser.parse_args()
    args.errors = [int(e) for e in args.errors.split(",")]
    low, _, high = args.amplitude.partition(":")
    args.amp_low, args.amp_high = int(low), int(high or low)
    if args.words < dm.MIN_WORDS or args.trials < 1 or args.amp_low > args.amp_high:
        sys.exit("sweep_channels.py: bad --words, --trials or --amplitude")

    num_tiles = dm.read_num_tiles()
    span = "a quarter turn" if args.freq_span is None else f"{args.freq_span} units"
    print(f"clean bursts under BYPASS, {args.words} words, {args.payload} payload,"
          f" true frequency within {span} of zero, preamble amplitude {args.amp_low} to {args.amp_high},"
          f" {args.trials} bursts, seed {args.seed}")
    tasks = [(index, args, num_tiles) for index in range(math.ceil(args.trials / BLOCK))]
    with Pool(args.jobs) as pool:
        results = pool.map(block, tasks)
    done = sum(r[0] for r in results)
    if done != args.trials:
        sys.exit(f"sweep_channels.py: {done} of {args.trials} bursts ran")
    if args.theta:
        errors = [e for r in results for e in r[4]]
        print(f"theta error against the phase at symbol 0, degrees: largest {max(abs(e) for e in errors):.3f},"
              f" least {min(errors):+.3f}, most {max(errors):+.3f}, mean {sum(errors) / len(errors):+.4f}")
        return
    symbols = args.words * dm.LANES - dm.PREAMBLE_SYMBOLS
    print(f"{'error':>6} | {'bursts wrong':>12} {'one set':>8} {'most wrong':>10} of {symbols}")
    for k, error in enumerate(args.errors):
        print(f"{error:6d} | {sum(r[1][k] for r in results):12d} {sum(r[2][k] for r in results):8d}"
              f" {max(r[3][k] for r in results):10d}", flush=True)


if __name__ == "__main__":
    main()
