"""Bit-exact model of the frequency estimator, after the dingo-cpr
specification (Formats, Sine table, Frequency estimator)."""

import math

PREAMBLE_SYMBOLS = 128
TURN = 1 << 20

CORDIC_STEPS = [
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
    326, 163, 81, 41, 20, 10, 5, 3, 1,
]


def round_half_up(value):
    return math.floor(value + 0.5)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def table(offset):
    return round_half_up(256 * math.sin(math.pi * offset / 512))


def coefficients(angle):
    quadrant = angle >> 8
    offset = angle % 256
    if quadrant == 0:
        return table(256 - offset), table(offset)
    if quadrant == 1:
        return -table(offset), table(256 - offset)
    if quadrant == 2:
        return -table(256 - offset), -table(offset)
    return table(offset), -table(256 - offset)


def known_data_removal(y_i, y_q, bit_i, bit_q):
    p_i = 1 - 2 * bit_i
    p_q = 1 - 2 * bit_q
    return p_i * y_i + p_q * y_q, p_i * y_q - p_q * y_i


def cordic_angle(x_start, y_start):
    x = wrap(x_start, 32)
    y = wrap(y_start, 32)
    angle = 0
    if x < 0:
        x = wrap(-x, 32)
        y = wrap(-y, 32)
        angle = 1 << 19
    for i, step in enumerate(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = wrap(x + (y >> i), 32), wrap(y - (x >> i), 32), angle + step
        else:
            x, y, angle = wrap(x - (y >> i), 32), wrap(y + (x >> i), 32), angle - step
    return angle % TURN


def seed_split(theta):
    quadrant = ((theta + (1 << 17)) >> 18) % 4
    remainder = wrap(theta - quadrant * (1 << 18), 20)
    return quadrant, remainder


def estimate(symbols, pattern, bypass, fixed_freq):
    """symbols: 128 pairs (y_i, y_q); pattern: 256-bit integer.

    Returns (freq, theta, quadrant, remainder) as the unsigned 20-bit and
    2-bit fields of the estimator outputs.
    """
    bits = [(pattern >> i) & 1 for i in range(2 * PREAMBLE_SYMBOLS)]
    z = [known_data_removal(y_i, y_q, bits[2 * n], bits[2 * n + 1])
         for n, (y_i, y_q) in enumerate(symbols)]

    # first pass
    if bypass:
        freq = fixed_freq % TURN
    else:
        diff_i = 0
        diff_q = 0
        for n in range(1, PREAMBLE_SYMBOLS):
            z_i, z_q = z[n]
            p_i, p_q = z[n - 1]
            diff_i += z_i * p_i + z_q * p_q
            diff_q += z_q * p_i - z_i * p_q
        freq = cordic_angle(diff_i, diff_q)

    # second pass
    sum_i = 0
    sum_q = 0
    for n in range(PREAMBLE_SYMBOLS):
        angle = ((n * freq) % TURN) >> 10
        cos_value, sin_value = coefficients(angle)
        z_i, z_q = z[n]
        sum_i += z_i * cos_value + z_q * sin_value
        sum_q += z_q * cos_value - z_i * sin_value
    theta = cordic_angle(sum_i, sum_q)

    quadrant, remainder = seed_split(theta)
    return freq, theta, quadrant, remainder % TURN


def self_check():
    for i, step in enumerate(CORDIC_STEPS):
        assert step == round_half_up(TURN * math.atan(2.0 ** -i) / (2 * math.pi)), i
    for angle in range(1024):
        cos_value, sin_value = coefficients(angle)
        assert cos_value == round_half_up(256 * math.cos(2 * math.pi * angle / 1024)), angle
        assert sin_value == round_half_up(256 * math.sin(2 * math.pi * angle / 1024)), angle
    assert seed_split(1 << 17) == (1, wrap((1 << 17) - (1 << 18), 20))
    assert seed_split((1 << 17) - 1) == (0, (1 << 17) - 1)
    assert seed_split(TURN - 1) == (0, -1)


if __name__ == "__main__":
    self_check()
    print("estimator_golden: self check passed")
