#!/usr/bin/env python3
# ------------------------------------------------------------------
# cancel_depth.py      Cancellation depth of segment and stored gains
# ------------------------------------------------------------------
"""Cancellation depth of one tag, per-segment gains against the stored form.

The rules of the datapath chapter (sections 5 and 6) are followed in
integer arithmetic for one finger without noise. The burst is placed at
lag 800, so that all of it lies in the window, with a carrier offset of
d + delta bins, and the depth is the burst's energy over the energy that
is left at its positions after the subtraction.
"""

import argparse
import cmath
import math
import random

# Rotation tables
QUARTER = [0, 6, 13, 19, 25, 31, 38, 44, 50, 56, 62, 68, 74, 80, 86, 92,
           98, 104, 109, 115, 121, 126, 132, 137, 142, 147, 152, 157, 162, 167, 172, 177,
           181, 185, 190, 194, 198, 202, 206, 209, 213, 216, 220, 223, 226, 229, 231, 234,
           237, 239, 241, 243, 245, 247, 248, 250, 251, 252, 253, 254, 255, 255, 256, 256, 256]


def sine(t):
    t %= 256
    if t <= 64:
        return QUARTER[t]
    if t <= 128:
        return QUARTER[128 - t]
    if t <= 192:
        return -QUARTER[t - 128]
    return -QUARTER[256 - t]


def cosine(t):
    return sine((t + 64) % 256)


def table_index(d, p):
    return (((d * p) % 2048 + 4) >> 3) % 256


def sat(v, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, v))


# Burst geometry
STARTS = [0, 64, 128, 192] + [254 + 62 * k for k in range(17)]
CORDIC_ANGLES = [639, 324, 163, 81, 41, 20, 10, 5, 3, 1]


def segment_of(m):
    for s in range(20):
        if STARTS[s] <= m < STARTS[s + 1]:
            return s
    raise ValueError(m)


def make_burst(rng, amplitude, lag, d, delta, phase):
    pre = [rng.choice((-1, 1)) for _ in range(127)]
    data = [rng.choice((-1, 1)) for _ in range(31)]
    bits = [rng.randint(0, 1) for _ in range(16)]
    symbols = []
    a = 1
    for bit in bits:
        a = -a if bit else a
        symbols.append(a)

    def chip(m):
        k = m >> 1
        if k < 127:
            return pre[k]
        return data[(k - 127) % 31]

    def symbol(m):
        k = m >> 1
        return 1 if k < 127 else symbols[(k - 127) // 31]

    window = [(0, 0)] * 2048
    for m in range(1246):
        p = lag + m
        z = amplitude * chip(m) * symbol(m) * cmath.exp(1j * (2 * math.pi * (d + delta) * p / 2048 + phase))
        window[p] = (int(round(z.real)), int(round(z.imag)))
    return window, chip, bits


def despread(window, chip, lag, d):
    y = []
    for s in range(20):
        acc_i = acc_q = 0
        for m in range(STARTS[s], STARTS[s + 1]):
            p = lag + m
            xi, xq = window[p]
            t = table_index(d, p)
            vi = (xi * cosine(t) + xq * sine(t) + 128) >> 8
            vq = (xq * cosine(t) - xi * sine(t) + 128) >> 8
            acc_i += chip(m) * vi
            acc_q += chip(m) * vq
        y.append((acc_i, acc_q))
    return y


def segment_gain(y, s):
    k = 1024 if s < 3 else 1057
    return tuple((((part >> 6) * k) + 512) >> 10 for part in y)


def detect(y):
    bits = []
    p_i = p_q = 0
    n = max(abs(y[3][0]) if y[3][0] >= 0 else -y[3][0] - 1, y[3][1] if y[3][1] >= 0 else -y[3][1] - 1).bit_length()
    sh = n - 9 if n > 9 else 0
    for b in range(16):
        r = [sat(v >> sh, 10) for v in y[b + 3]]
        z = [sat(v >> sh, 16) for v in y[b + 4]]
        m_real = r[0] * z[0] + r[1] * z[1]
        n_imag = r[0] * z[1] - r[1] * z[0]
        bit = 1 if m_real < 0 else 0
        bits.append(bit)
        p_i += abs(m_real) >> 8
        p_q += (-n_imag if bit else n_imag) >> 8
    return bits, p_i, p_q


def turn(p_i, p_q):
    if p_i == 0:
        return 0
    while not (p_i < 2 ** 15 and -2 ** 15 <= p_q < 2 ** 15):
        p_i >>= 1
        p_q >>= 1
    x, y, z = p_i, p_q, 0
    for step, angle in zip(range(2, 12), CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
    return max(-512, min(511, z))


def stored_gains(y, bits, alpha):
    gains = [segment_gain(y[s], s) for s in range(4)]
    g_i = (sum(g[0] for g in gains) + 2) >> 2
    g_q = (sum(g[1] for g in gains) + 2) >> 2
    out = []
    a = 1
    for s in range(20):
        if s >= 4:
            a = -a if bits[s - 4] else a
        t = ((alpha * (2 * s - 3) + 64) >> 7) % 256
        h_i = (g_i * cosine(t) - g_q * sine(t) + 128) >> 8
        h_q = (g_q * cosine(t) + g_i * sine(t) + 128) >> 8
        out.append((sat(a * h_i, 18), sat(a * h_q, 18)))
    return out


def residual(window, chip, lag, d, gains):
    before = after = 0
    for m in range(1246):
        p = lag + m
        g_i, g_q = gains[segment_of(m)]
        r_i, r_q = chip(m) * g_i, chip(m) * g_q
        t = table_index(d, p)
        c, s = cosine(t), sine(t)
        sub_i = (r_i * c - r_q * s + 128) >> 8
        sub_q = (r_q * c + r_i * s + 128) >> 8
        xi, xq = window[p]
        before += xi * xi + xq * xq
        ri, rq = sat(xi - sub_i, 16), sat(xq - sub_q, 16)
        after += ri * ri + rq * rq
    return 10 * math.log10(before / max(after, 1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bursts", type=int, default=50)
    parser.add_argument("--amplitude", type=int, default=8000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lag, d = 800, 5
    print(f"{'offset (bins)':>14} {'segment gains (dB)':>20} {'stored form (dB)':>18} {'turn':>6}")
    for delta in (0.0, 0.25, 0.5):
        depth_segment = []
        depth_stored = []
        alphas = []
        for _ in range(args.bursts):
            window, chip, _ = make_burst(rng, args.amplitude, lag, d, delta, rng.uniform(0, 2 * math.pi))
            y = despread(window, chip, lag, d)
            bits, p_i, p_q = detect(y)
            alpha = turn(p_i, p_q)
            alphas.append(alpha)
            per_segment = [segment_gain(y[s], s) for s in range(20)]
            depth_segment.append(residual(window, chip, lag, d, per_segment))
            depth_stored.append(residual(window, chip, lag, d, stored_gains(y, bits, alpha)))
        print(f"{delta:14.2f} {min(depth_segment):9.1f} to {max(depth_segment):5.1f}"
              f" {min(depth_stored):8.1f} to {max(depth_stored):5.1f} {sum(alphas) / len(alphas):6.1f}")


if __name__ == "__main__":
    main()
