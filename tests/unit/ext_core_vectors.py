#!/usr/bin/env python3
"""Write the vectors of the extension-core unit testbench from the model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import extension  # noqa: E402
from model import extension_error  # noqa: E402


def pack_entry(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def pack_word(row, pair):
    return (pack_entry(row[2 * pair + 1]) << 32) | pack_entry(row[2 * pair])


def clamp_case(rng, join_line):
    # Row 0 at exponent 15 whose update needs exponent 16, rows 1 to 14 the identity at exponent 1,
    # and equal column accumulators on the other lines, so that row 0's entry j saturates low
    others = [k for k in range(16) if k != join_line]
    first = others[0]
    mant = [[(0, 0)] * 16 for _ in range(16)]
    exp = [-16] * 16
    for column in others:
        mant[first][column] = (int(rng.integers(16000, 32768)), int(rng.integers(-2000, 2001)))
    exp[first] = 15
    for k in others[1:]:
        mant[k][k] = (16384, 0)
        exp[k] = 1
    column_word = int(rng.integers(160, 272))
    words = [(column_word, 0, 0, 0) if k != join_line else (0, 0, 0, 0) for k in range(16)]
    return mant, exp, words


def tone_case(rng, index, join_line, pilot_code, plain=False, clamp=False):
    if clamp and index % 2 == 0:
        return clamp_case(rng, join_line)
    crosstalk = [0.01, 0.05, 0.15, 0.3][index % 4] if not plain else [0.01, 0.03, 0.1][index % 3]
    channel, inverse = extension_error.random_case(rng, crosstalk, join_line)
    if index % 5 == 1:
        # Spread the row exponents
        for k in range(16):
            inverse[k] *= 2.0 ** int(rng.integers(-3, 3))
    mant, exp = extension_error.quantize_inverse(inverse, join_line)
    col, row = extension_error.estimate_words(channel, join_line, pilot_code, rng, 0.01)
    words = extension_error.words_from(col, row)
    if plain:
        return mant, exp, words
    if index % 16 == 7:
        # Direct gain estimate near zero: the Schur complement leaves the range
        words[join_line] = ((-(128 << (4 + pilot_code)) + 3) & 0xFFFF, 5, 0, 0)
    if index % 16 == 13:
        # Full-scale negative mantissas and accumulators, the corners of the multipliers
        for k in range(16):
            for l in range(16):
                if k != join_line and l != join_line and (k + l) % 3 == 0:
                    mant[k][l] = (-32768, -32768)
        words = [(0x8000, 0x8000, 0x8000, 0x8000) if k != join_line else words[k] for k in range(16)]
    if index % 16 == 11:
        # Random accumulators over the whole 16-bit range
        words = [tuple(int(v) for v in rng.integers(0, 65536, 4)) for _ in range(16)]
    return mant, exp, words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--join-line", type=int, default=3)
    parser.add_argument("--pilot-code", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plain", action="store_true", help="moderate crosstalk only, no out-of-range tones")
    parser.add_argument("--clamp", action="store_true", help="every even tone has a row clamped at exponent 15")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    j = args.join_line
    inv_lines = []
    exp_lines = []
    est_lines = []
    out_lines = []
    out_exp_lines = []
    flag_tone = None
    for tone in range(64):
        mant, exp, words = tone_case(rng, tone, j, args.pilot_code, args.plain, args.clamp)
        rows, flag = extension.extend(mant, exp, words, j, args.pilot_code)
        if flag and flag_tone is None:
            flag_tone = tone
        for k in range(16):
            for pair in range(8):
                inv_lines.append(f"{pack_word(mant[k], pair):016x}")
            exp_lines.append(f"{exp[k] & 0x1F:02x}")
            col_re, col_im, row_re, row_im = words[k]
            est_lines.append(f"{(row_im << 48) | (row_re << 32) | (col_im << 16) | col_re:016x}")
        by_row = {k: (e, out) for k, e, out in rows}
        for k in range(16):
            e, out = by_row[k]
            for pair in range(8):
                out_lines.append(f"{pack_word(out, pair):016x}")
            out_exp_lines.append(f"{e & 0x1F:02x}")
    for name, lines in (("inverse.hex", inv_lines), ("exponent.hex", exp_lines), ("estimate.hex", est_lines),
                        ("expected.hex", out_lines), ("expected_exponent.hex", out_exp_lines)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "parameters.hex"), "w") as handle:
        handle.write(f"{j:02x}\n{args.pilot_code:02x}\n{0 if flag_tone is None else 1:02x}\n{0 if flag_tone is None else flag_tone:02x}\n")
    print(f"vectors: join line {j}, pilot code {args.pilot_code}, first flagged tone {flag_tone}, folder {args.out}")


if __name__ == "__main__":
    main()
