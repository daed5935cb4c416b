import argparse
import math

import dingo_model as dm

SYMBOL_RATE_GHZ = 9.0


def wrapped(value, modulus):
    return (value + modulus / 2) % modulus - modulus / 2


def trial(source, preamble, freq, snr_db, words, num_tiles):
    phase = source.random.random() * 360.0
    transmitted = dm.preamble_symbols(preamble)
    transmitted += source.qam16(words * dm.LANES - dm.PREAMBLE_SYMBOLS)
    received = dm.channel(transmitted, phase, freq, snr_db, source)
    symbols_i = [x for x, _ in received]
    symbols_q = [y for _, y in received]
    seed = dm.estimate(symbols_i[:dm.PREAMBLE_SYMBOLS], symbols_q[:dm.PREAMBLE_SYMBOLS], preamble)

    freq_error = dm.signed(seed.freq, dm.PHASE_BITS) - freq * dm.PHASE_MODULUS
    freq_error = wrapped(freq_error, dm.PHASE_MODULUS)
    phase_error = wrapped(seed.theta * 360.0 / dm.PHASE_MODULUS - phase, 360.0)

    recovery = dm.recover(symbols_i, symbols_q, seed, num_tiles)
    errors = 0
    for n in range(dm.PREAMBLE_SYMBOLS, len(transmitted)):
        got = (int(dm.decision(recovery.out_i[n])), int(dm.decision(recovery.out_q[n])))
        if got != (transmitted[n][0] // 4, transmitted[n][1] // 4):
            errors += 1
    return freq_error, phase_error, errors / (len(transmitted) - dm.PREAMBLE_SYMBOLS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--snr", type=float, default=20.0, help="Es/N0 in dB")
    parser.add_argument("--trials", type=int, default=20)
    parser.add_argument("--points", type=int, default=21)
    parser.add_argument("--words", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    num_tiles = dm.read_num_tiles()
    source = dm.Source(args.seed)
    preamble = tuple(source.integer(1 << 32) for _ in range(8))
    print(f"estimator capture, F in 2^-20 turn per symbol, phase in degrees,"
          f" {args.trials} trials at {args.snr:g} dB Es/N0, {args.words}-word bursts")
    print(f"{'offset/Rs':>9} {'GHz':>7} | {'F err':>6} {'ph err':>7} {'SER':>7} |"
          f" {'F rms':>6} {'F max':>6} {'ph rms':>7} {'ph max':>7} {'SER':>7}")
    for point in range(args.points):
        freq = -0.25 + 0.5 * point / (args.points - 1)
        clean = trial(source, preamble, freq, None, args.words, num_tiles)
        noisy = [trial(source, preamble, freq, args.snr, args.words, num_tiles)
                 for _ in range(args.trials)]
        freq_rms = math.sqrt(sum(f * f for f, _, _ in noisy) / len(noisy))
        freq_max = max(abs(f) for f, _, _ in noisy)
        phase_rms = math.sqrt(sum(p * p for _, p, _ in noisy) / len(noisy))
        phase_max = max(abs(p) for _, p, _ in noisy)
        rate = sum(r for _, _, r in noisy) / len(noisy)
        print(f"{freq:9.4f} {freq * SYMBOL_RATE_GHZ:7.3f} | {clean[0]:6.1f} {clean[1]:7.3f}"
              f" {clean[2]:7.1e} | {freq_rms:6.1f} {freq_max:6.1f} {phase_rms:7.3f}"
              f" {phase_max:7.3f} {rate:7.1e}")


if __name__ == "__main__":
    main()
