#!/usr/bin/env python3
"""Error of the bit-exact extension against a floating-point bordered inverse."""

import argparse

import numpy as np

from model import extension


def pilot_sign(line, index):
    return -1 if bin(line & (index % 16)).count("1") & 1 else 1


def quantize_inverse(inverse, join_line):
    mant = [[(0, 0)] * 16 for _ in range(16)]
    exp = [extension.JOIN_ROW_EXP] * 16
    for k in range(16):
        if k == join_line:
            continue
        peak = np.max(np.abs(np.concatenate([inverse[k].real, inverse[k].imag])))
        e = max(extension.EXP_MIN, min(extension.EXP_MAX, int(np.floor(np.log2(peak))) + 1))
        scale = 2.0 ** (15 - e)
        row = []
        for l in range(16):
            re = int(np.clip(np.round(inverse[k, l].real * scale), -32768, 32767))
            im = int(np.clip(np.round(inverse[k, l].imag * scale), -32768, 32767))
            row.append((re, im) if l != join_line else (0, 0))
        mant[k] = row
        exp[k] = e
    return mant, exp


def dequantize(mant, exp):
    p = np.zeros((16, 16), complex)
    for k in range(16):
        for l in range(16):
            p[k, l] = complex(*mant[k][l]) * 2.0 ** (exp[k] - 15)
    return p


def estimate_words(channel, join_line, pilot_code, rng, noise, quantized=True):
    length = 16 << pilot_code
    j = join_line
    col = np.zeros(16, complex)
    row = np.zeros(16, complex)
    for t in range(length):
        signs = np.array([pilot_sign(k, t) for k in range(16)])
        error = np.zeros(16, complex)
        for k in range(16):
            if k == j:
                error[k] = sum((channel[j, m] - (1 if m == j else 0)) * signs[m] for m in range(16))
            else:
                error[k] = channel[k, j] * signs[j]
        error += noise * (rng.standard_normal(16) + 1j * rng.standard_normal(16))
        if quantized:
            error = (np.clip(np.round(error.real * 128), -128, 127)
                     + 1j * np.clip(np.round(error.imag * 128), -128, 127))
        else:
            error = error * 128
        for k in range(16):
            col[k] += signs[j] * error[k]
            row[k] += signs[k] * error[j]
    return col, row


def words_from(col, row):
    def w(v):
        return int(np.round(v)) & 0xFFFF
    return [(w(col[k].real), w(col[k].imag), w(row[k].real), w(row[k].imag)) for k in range(16)]


def bordered(p, col, row, join_line, pilot_code):
    j = join_line
    scale = 1.0 / ((16 << pilot_code) * 128)
    b = col * scale
    c = row * scale
    d = 1 + col[j] * scale
    b[j] = 0
    c[j] = 0
    u = p @ b
    w = c @ p
    s = d - c @ u
    x = u / s
    x[j] = -1 / s
    y = w.copy()
    y[j] = -1
    return p + np.outer(x, y)


def output_rounding(p):
    """Exact matrix rounded to the output format alone (tight row exponents)."""
    q = np.zeros_like(p)
    for k in range(16):
        peak = np.max(np.abs(np.concatenate([p[k].real, p[k].imag])))
        e = max(extension.EXP_MIN, min(extension.EXP_MAX, int(np.floor(np.log2(peak))) + 1)) if peak > 0 else extension.EXP_MIN
        scale = 2.0 ** (15 - e)
        q[k] = (np.clip(np.round(p[k].real * scale), -32768, 32767) + 1j * np.clip(np.round(p[k].imag * scale), -32768, 32767)) / scale
    return q


def model_matrix(rows):
    p = np.zeros((16, 16), complex)
    for k, e, out in rows:
        for l in range(16):
            p[k, l] = complex(*out[l]) * 2.0 ** (e - 15)
    return p


def random_case(rng, crosstalk, join_line):
    channel = np.eye(16, dtype=complex)
    channel += crosstalk * (rng.standard_normal((16, 16)) + 1j * rng.standard_normal((16, 16))) / np.sqrt(2)
    channel[np.arange(16), np.arange(16)] = 1 + 0.02 * (rng.standard_normal(16) + 1j * rng.standard_normal(16))
    active = [k for k in range(16) if k != join_line]
    inverse = np.zeros((16, 16), complex)
    inverse[np.ix_(active, active)] = np.linalg.inv(channel[np.ix_(active, active)])
    return channel, inverse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--noise", type=float, default=0.0)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    print(f"cases with noise {args.noise} and seed {args.seed}; rms over all 256 entries of every case")
    print("code crosstalk  cases  rms_output  rms_arith  rms_sample  ratio_dB  max_arith  flags")
    for pilot_code in (0, 4):
        for crosstalk in (0.01, 0.05, 0.15):
            arith = []
            output = []
            sample = []
            peak = 0.0
            flags = 0
            for _ in range(args.cases):
                j = int(rng.integers(16))
                channel, inverse = random_case(rng, crosstalk, j)
                mant, exp = quantize_inverse(inverse, j)
                p = dequantize(mant, exp)
                # Draw the same noise for the 8-bit and the exact samples
                noise_seed = int(rng.integers(1 << 31))
                col_q, row_q = estimate_words(channel, j, pilot_code, np.random.default_rng(noise_seed), args.noise)
                col_f, row_f = estimate_words(channel, j, pilot_code, np.random.default_rng(noise_seed), args.noise,
                                              quantized=False)
                words = words_from(col_q, row_q)
                col_w = np.array([complex(extension.wrap(v[0], 16), extension.wrap(v[1], 16)) for v in words])
                row_w = np.array([complex(extension.wrap(v[2], 16), extension.wrap(v[3], 16)) for v in words])
                rows, flag = extension.extend(mant, exp, words, j, pilot_code)
                flags += flag
                exact = bordered(p, col_w, row_w, j, pilot_code)
                ideal = bordered(p, col_f, row_f, j, pilot_code)
                err = model_matrix(rows) - exact
                arith.append(np.mean(np.abs(err) ** 2))
                output.append(np.mean(np.abs(output_rounding(exact) - exact) ** 2))
                sample.append(np.mean(np.abs(exact - ideal) ** 2))
                peak = max(peak, np.max(np.abs(err)))
            ra = np.sqrt(np.mean(arith))
            ro = np.sqrt(np.mean(output))
            rs = np.sqrt(np.mean(sample))
            print(f"{pilot_code:4d} {crosstalk:9.2f} {args.cases:6d} {ro:11.3e} {ra:10.3e} {rs:11.3e} "
                  f"{20*np.log10(ra/rs):9.1f} {peak:10.3e} {flags:6d}")


if __name__ == "__main__":
    main()
