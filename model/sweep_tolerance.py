import argparse

import dingo_model as dm

SYMBOL_RATE_GHZ = 9.0


def trial(source, error, words, num_tiles, payload="random", estimator=False):
    preamble = tuple(source.integer(1 << 32) for _ in range(8))
    phase = source.random.random() * 360.0
    freq = source.integer(dm.PHASE_MODULUS // 2) - dm.PHASE_MODULUS // 4
    transmitted = dm.preamble_symbols(preamble)
    count = words * dm.LANES - dm.PREAMBLE_SYMBOLS
    if payload == "constant":
        # one point, drawn per burst, in every payload slot
        transmitted += source.qam16(1) * count
    else:
        transmitted += source.qam16(count)
    received = dm.channel(transmitted, phase, freq / dm.PHASE_MODULUS)
    symbols_i = [x for x, _ in received]
    symbols_q = [y for _, y in received]

    if estimator:
        # the estimator's own frequency, CTRL.BYPASS clear
        seed = dm.estimate(symbols_i[:dm.PREAMBLE_SYMBOLS], symbols_q[:dm.PREAMBLE_SYMBOLS], preamble)
    else:
        # BYPASS with FIXED_FREQ off the true frequency by the error
        seed = dm.estimate(symbols_i[:dm.PREAMBLE_SYMBOLS], symbols_q[:dm.PREAMBLE_SYMBOLS], preamble,
                           bypass=True, fixed_freq=freq + error)
    recovery = dm.recover(symbols_i, symbols_q, seed, num_tiles)

    wrong = 0
    for n in range(dm.PREAMBLE_SYMBOLS, len(transmitted)):
        got = (int(dm.decision(recovery.out_i[n])), int(dm.decision(recovery.out_q[n])))
        if got != (transmitted[n][0] // 4, transmitted[n][1] // 4):
            wrong += 1
    quadrants = [seed.quadrant] + list(recovery.quadrant[dm.PREAMBLE_SYMBOLS:])
    steps = sum(1 for before, after in zip(quadrants, quadrants[1:]) if before != after)
    freq_error = dm.signed(seed.freq - freq, dm.PHASE_BITS)
    return wrong, steps, freq_error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--low", type=int, default=-1760, help="first error, 2^-20 turn per symbol")
    parser.add_argument("--high", type=int, default=2000)
    parser.add_argument("--step", type=int, default=10)
    parser.add_argument("--trials", type=int, default=20)
    parser.add_argument("--words", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--payload", choices=("random", "constant"), default="random",
                        help="independent uniform 16-QAM points, or one point repeated")
    parser.add_argument("--estimator", action="store_true",
                        help="CTRL.BYPASS clear: the estimator's frequency, one line, no error sweep")
    args = parser.parse_args()

    num_tiles = dm.read_num_tiles()
    kind = "the estimator's frequency" if args.estimator else "FIXED_FREQ minus the true frequency under BYPASS"
    print(f"{kind}, clean bursts, {args.payload} payload, {args.trials} trials a point,"
          f" {args.words}-word bursts, seed {args.seed}")
    print(f"{'error':>6} {'turn/sym':>9} {'MHz':>6} | {'bursts wrong':>12} {'most wrong':>10} {'most steps':>10}"
          f" {'F-Ftrue':>11}")
    errors = [0] if args.estimator else range(args.low, args.high + 1, args.step)
    for error in errors:
        source = dm.Source(args.seed)
        results = [trial(source, error, args.words, num_tiles, args.payload, args.estimator)
                   for _ in range(args.trials)]
        turns = error / dm.PHASE_MODULUS
        label = f"{'est':>6} {'':>9} {'':>6}" if args.estimator else \
            f"{error:6d} {turns:9.6f} {turns * SYMBOL_RATE_GHZ * 1000:6.1f}"
        spread = f"{min(f for _, _, f in results)}..{max(f for _, _, f in results)}"
        print(f"{label} | {sum(1 for wrong, _, _ in results if wrong):12d}"
              f" {max(wrong for wrong, _, _ in results):10d}"
              f" {max(steps for _, steps, _ in results):10d} {spread:>11}", flush=True)


if __name__ == "__main__":
    main()
