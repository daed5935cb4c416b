"""Worst case over the payload data of the first payload symbol's window.

Under CTRL.BYPASS with FIXED_FREQ off the true frequency by dF, the first
payload symbol (128) cannot step the quadrant (specification, Cycle budget
and capture range), so the whole payload is right only if that symbol's
winner is a right tile. This script asks, for a clean channel (phase, true
frequency, preamble) and a dF, whether any payload in the window can make a
wrong tile win, on the bit-exact model's arithmetic.

For tiles w and r the window sums are S_w and S_r, and each symbol's
distance depends only on its own point, so the least S_w - S_r over all
payloads is the sum over the window's symbols of the least difference over
the 16 points, and that payload exists. A right tile r beats w when
S_w - S_r >= 4 (the metric drops two bits), or S_w - S_r >= 0 when r has
the lower index (ties go to the lower index). The window is safe when every
wrong tile is beaten in this way by some right tile; this is sufficient,
not necessary, so an unsafe sample has a payload that may win, not one that
surely does; that payload is then simulated. A tile is right when, with the
seed's quadrant, it decides every symbol of the window right for every
point.

Windows: 16 symbols (128 to 143) for bursts of 18 words or more, 8 symbols
(128 to 135) for a 17-word burst. In a 17-word burst every payload symbol
has that window, so the winner and the quadrant are those of symbol 128 and
the burst is covered whole. In longer bursts only the first symbol's window
is examined; later symbols' windows and steps are not.

Errors examined: --low, --high and those of --errors. Exits 1 when a
sampled channel's window is unsafe at an examined error from --low to
--high, and 2 when a sample was not examined.
"""

import argparse
import random
import sys
from multiprocessing import Pool

import numpy as np

import dingo_model as dm

POINTS = [(x, y) for x in (-96, -32, 32, 96) for y in (-96, -32, 32, 96)]
WINDOWS = (16, 8)


def tile_distances(received_i, received_q, seed, offsets, first):
    # received_*: [symbol, point]; returns distances [tile, symbol, point]
    n = np.arange(first, first + received_i.shape[0], dtype=np.int64)[:, None]
    step = dm.signed(seed.freq, dm.PHASE_BITS)
    phase = ((seed.remainder + n * step) % dm.PHASE_MODULUS) >> 8
    angle = ((phase[None, :, :] + offsets[:, None, None]) % 4096) >> 2
    c, s = dm.COSINE_TABLE[angle], dm.SINE_TABLE[angle]
    x, y = received_i[None, :, :], received_q[None, :, :]
    rotated_i = dm.saturate((x * c + y * s + 512) >> 10)
    rotated_q = dm.saturate((y * c - x * s + 512) >> 10)
    distance = np.minimum(dm.slice_error(rotated_i) ** 2 + dm.slice_error(rotated_q) ** 2, 63)
    return distance, rotated_i, rotated_q


def right_tiles(rotated_i, rotated_q, quadrant):
    # tiles that, with the seed's quadrant, decide every symbol of the window
    # right for every point
    def negate(v):
        return np.minimum(-v, 31)

    out_i = [rotated_i, rotated_q, negate(rotated_i), negate(rotated_q)][quadrant]
    out_q = [rotated_q, negate(rotated_i), negate(rotated_q), rotated_i][quadrant]
    want_i = np.array([p[0] // 4 for p in POINTS])[None, None, :]
    want_q = np.array([p[1] // 4 for p in POINTS])[None, None, :]
    return np.all((dm.decision(out_i) == want_i) & (dm.decision(out_q) == want_q), axis=(1, 2))


def unsafe_tiles(distance, right):
    # wrong tiles that no right tile is sure to beat, with the payload that is
    # worst against the right tile that comes nearest
    right_index = np.flatnonzero(right)
    found = []
    for w in np.flatnonzero(~right):
        # least S_w - S_r over payloads, for every right r
        difference = distance[w][None, :, :] - distance[right_index]
        least = np.min(difference, axis=2).sum(axis=1)
        need = np.where(right_index < w, 0, 4)
        if right_index.size == 0 or not np.any(least >= need):
            nearest = 0 if right_index.size == 0 else int(np.argmax(least - need))
            found.append((int(w), np.argmin(difference[nearest], axis=1)))
    return found


def payload_fails(preamble, window_points, phase, freq, error, words, num_tiles, source):
    # the window's worst payload, random points after it, through the model
    transmitted = dm.preamble_symbols(preamble) + [POINTS[k] for k in window_points]
    transmitted += [POINTS[source.randrange(len(POINTS))]
                    for _ in range(words * dm.LANES - len(transmitted))]
    received = dm.channel(transmitted, phase, freq / dm.PHASE_MODULUS)
    symbols_i = [x for x, _ in received]
    symbols_q = [y for _, y in received]
    seed = dm.estimate(symbols_i[:dm.PREAMBLE_SYMBOLS], symbols_q[:dm.PREAMBLE_SYMBOLS], preamble,
                       bypass=True, fixed_freq=freq + error)
    recovery = dm.recover(symbols_i, symbols_q, seed, num_tiles)
    return any((int(dm.decision(recovery.out_i[n])), int(dm.decision(recovery.out_q[n])))
               != (transmitted[n][0] // 4, transmitted[n][1] // 4)
               for n in range(dm.PREAMBLE_SYMBOLS, len(transmitted)))


def sample(task):
    index, base_seed, errors, num_tiles = task
    source = random.Random(base_seed * 1_000_003 + index)
    preamble = tuple(int(source.random() * (1 << 32)) for _ in range(8))
    phase = source.random() * 360.0
    freq = int(source.random() * (dm.PHASE_MODULUS // 2)) - dm.PHASE_MODULUS // 4
    offsets = np.array(dm.tile_test_phases(num_tiles), dtype=np.int64)
    longest = max(WINDOWS)

    # one channel call per point: the preamble, then the point in every window slot
    received_i = np.zeros((longest, len(POINTS)), dtype=np.int64)
    received_q = np.zeros((longest, len(POINTS)), dtype=np.int64)
    preamble_rx = None
    for k, point in enumerate(POINTS):
        symbols = dm.preamble_symbols(preamble) + [point] * longest
        rx = dm.channel(symbols, phase, freq / dm.PHASE_MODULUS)
        preamble_rx = rx[:dm.PREAMBLE_SYMBOLS]
        received_i[:, k] = [v for v, _ in rx[dm.PREAMBLE_SYMBOLS:]]
        received_q[:, k] = [v for _, v in rx[dm.PREAMBLE_SYMBOLS:]]
    pre_i = [v for v, _ in preamble_rx]
    pre_q = [v for _, v in preamble_rx]

    result = {}
    for error in errors:
        seed = dm.estimate(pre_i, pre_q, preamble, bypass=True, fixed_freq=freq + error)
        distance, rot_i, rot_q = tile_distances(received_i, received_q, seed, offsets,
                                                dm.PREAMBLE_SYMBOLS)
        outcome = []
        for length in WINDOWS:
            right = right_tiles(rot_i[:, :length, :], rot_q[:, :length, :], seed.quadrant)
            found = unsafe_tiles(distance[:, :length, :], right)
            # a 17-word burst for the 8-symbol window, 20 words otherwise
            words = dm.MIN_WORDS if length < max(WINDOWS) else 20
            fails = any(payload_fails(preamble, points, phase, freq, error, words, num_tiles, source)
                        for _, points in found)
            outcome.append((not found, fails))
        result[error] = tuple(outcome)
    return index, phase, freq, result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--low", type=int, required=True, help="least error that must be safe, 2^-20 turn per symbol")
    parser.add_argument("--high", type=int, required=True, help="greatest error that must be safe")
    parser.add_argument("--errors", type=str, default="",
                        help="comma-separated errors to report besides --low and --high")
    parser.add_argument("--samples", type=int, default=2000, help="channels (phase, frequency, preamble)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    errors = sorted({args.low, args.high} | {int(e) for e in args.errors.split(",") if e.strip()})
    num_tiles = dm.read_num_tiles()
    tasks = [(i, args.seed, errors, num_tiles) for i in range(args.samples)]
    unsafe = {e: [0] * len(WINDOWS) for e in errors}
    failing = {e: [0] * len(WINDOWS) for e in errors}
    first = {e: None for e in errors}
    examined = 0
    with Pool(args.jobs) as pool:
        for index, phase, freq, result in pool.imap_unordered(sample, tasks, chunksize=8):
            examined += 1
            for error, outcome in result.items():
                for k, (safe, fails) in enumerate(outcome):
                    unsafe[error][k] += not safe
                    failing[error][k] += fails
                    if fails and (first[error] is None or index < first[error][0]):
                        first[error] = (index, phase, freq, WINDOWS[k])

    print(f"worst payload of the first payload symbol's window, clean channels, {examined} samples"
          f" (seed {args.seed}), CTRL.BYPASS with FIXED_FREQ = true frequency + error")
    print("unsafe: some payload may win a wrong tile; failing: that payload, simulated, decides a"
          " payload symbol wrong")
    heads = [f"{kind} {w}" for w in WINDOWS for kind in ("unsafe", "failing")]
    print(f"{'error':>6} {'turn/sym':>9} | " + " ".join(f"{h:>10}" for h in heads)
          + " | first failing sample (index, phase, frequency, window)")
    failed = False
    for error in errors:
        counts = [c for k in range(len(WINDOWS)) for c in (unsafe[error][k], failing[error][k])]
        where = "" if first[error] is None else "{}, {:.4f} deg, {}, {}".format(*first[error])
        print(f"{error:6d} {error / dm.PHASE_MODULUS:9.6f} | " + " ".join(f"{c:10d}" for c in counts)
              + f" | {where}")
        if args.low <= error <= args.high and any(unsafe[error]):
            failed = True
    if examined != args.samples or examined == 0:
        print("not every sample was examined", file=sys.stderr)
        return 2
    if failed:
        print(f"FAIL: a sampled channel has an unsafe window at an error from {args.low} to {args.high}")
        return 1
    print(f"PASS: every sampled channel's window is safe for every payload at the listed errors"
          f" from {args.low} to {args.high}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
