#!/usr/bin/env python3
# Scale-factor walk that runs past its last row

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy as np

import extension
import schedule
from channel import Scenario
from formats import LINES, LOCAL_TONES, PARTITIONS
from initializer import load_tone

# Lane count that the RTL is built with
DESIGN_LANES = 2

# Error codes of the forced tones, times the joining line's pilot sign in every symbol.
# The previous tone gets d = 65/128 (1 - i), so that its reciprocal mantissa is 1.97 (1 + i),
# near the largest that a phase of 45 degrees allows. The flagged tone gets d = 122/128 and a
# mantissa of 1.05, and full-scale column estimates whose products with one row add up along 1 + i.
PREVIOUS_D_CODES = (-63, -65)
FLAGGED_D_CODES = (-6, 0)
COLUMN_CODE = 127


def walk_row(order, join_line):
    # Row that the walk reads at an order, as next_row in the Schur unit
    previous = (order - 1) % 16
    return previous if previous < join_line else order


def overrun_rows(join_line, lanes=DESIGN_LANES):
    # Rows of the two products in steps 7 and 8 of a chain one tone period after the last one
    period = schedule.tone_period(lanes)
    return [walk_row((period - 1) % 16, join_line), walk_row(period % 16, join_line)]


def stray_product(rn, u):
    # Return (x, saturated) of the walk's product of a reciprocal with a row's u
    stored = extension.csat(extension.cfloor(u, 3), 22)
    return extension.csat_flag(extension.cfloor(extension.cmul(rn, stored), 18), 18)


def overrun_hits(traces, join_line, lanes=DESIGN_LANES):
    # Return the store tones whose x_saturated an overrunning walk would set through the previous tone's reciprocal
    rows = overrun_rows(join_line, lanes)
    hits = []
    for tone in range(PARTITIONS, PARTITIONS * LOCAL_TONES):
        previous = traces[tone - PARTITIONS]["rn"]
        if any(stray_product(previous, traces[tone]["u"][row])[1] for row in rows):
            hits.append(tone)
    return hits


def forced_words(codes, join_line, d_codes):
    # Return the accumulators of pilot length 16 with column estimates codes[k] / 128, d from d_codes and c = 0
    words = []
    for line in range(LINES):
        real, imag = d_codes if line == join_line else codes[line]
        words.append((16 * real, 16 * imag, 0, 0))
    return words


def column_codes(real, imag, row):
    # Choose full-scale column codes that add the row's products along 1 + j
    codes = []
    for column in range(LINES):
        along = int(real[row, column]) + int(imag[row, column])
        across = int(real[row, column]) - int(imag[row, column])
        codes.append((COLUMN_CODE if along >= 0 else -COLUMN_CODE, COLUMN_CODE if across >= 0 else -COLUMN_CODE))
    return codes


def extend_forced(scenario, tone, join_line, codes, d_codes):
    real, imag, exponent = load_tone(scenario.store_real[tone], scenario.store_imag[tone],
                                     scenario.store_exp[tone], join_line)
    mantissas = [[(int(real[k, l]), int(imag[k, l])) for l in range(LINES)] for k in range(LINES)]
    trace = {}
    _, flag = extension.extend(mantissas, [int(e) for e in exponent],
                               forced_words(codes, join_line, d_codes), join_line, 0, trace)
    return trace, flag


def candidate(scenario, tone, join_line, row):
    # Predict the forced pair (tone - 4, tone) aimed at one row: the stray product, the tone's own and its flags
    real, imag, _ = load_tone(scenario.store_real[tone], scenario.store_imag[tone],
                              scenario.store_exp[tone], join_line)
    codes = column_codes(real, imag, row)
    zero = [(0, 0)] * LINES
    previous, previous_flag = extend_forced(scenario, tone - PARTITIONS, join_line, zero, PREVIOUS_D_CODES)
    own, own_flag = extend_forced(scenario, tone, join_line, codes, FLAGGED_D_CODES)
    _, hit = stray_product(previous["rn"], own["u"][row])
    stored = extension.csat(extension.cfloor(own["u"][row], 3), 22)
    wide = extension.cfloor(extension.cmul(previous["rn"], stored), 18)
    return {
        "tone": tone,
        "row": row,
        "codes": codes,
        "hit": hit,
        "stray": max(abs(wide[0]), abs(wide[1])),
        "own": max(max(abs(v[0]), abs(v[1])) for k, v in enumerate(own["x"]) if k != join_line),
        "flagged": previous_flag or own_flag,
        "rn_previous": previous["rn"],
        "rn_own": own["rn"],
    }


def search(seeds, lines, partition=0, lanes=DESIGN_LANES):
    # Try every tone of a partition after its first, for each seed and joining line, and count the hits
    tried = 0
    found = []
    for seed in seeds:
        for join_line in lines:
            scenario = Scenario(np.random.default_rng(seed), join_line, "identity")
            for local in range(1, LOCAL_TONES):
                tone = PARTITIONS * local + partition
                for row in sorted(set(overrun_rows(join_line, lanes))):
                    if row == join_line:
                        continue
                    tried += 1
                    result = candidate(scenario, tone, join_line, row)
                    if result["hit"] and not result["flagged"]:
                        found.append((seed, join_line, result))
            print(f"search: seed {seed}, joining line {join_line}, {tried} tried, {len(found)} found", flush=True)
    return tried, found


def main():
    parser = argparse.ArgumentParser(description="Search forced tone pairs on which an overrunning walk flags a tone")
    parser.add_argument("--seeds", type=int, nargs=2, default=(8, 12), metavar=("FIRST", "END"))
    parser.add_argument("--lines", type=int, nargs=2, default=(1, 15), metavar=("FIRST", "END"))
    args = parser.parse_args()

    # Search the bounded set and report the largest stray products
    print(f"overrun rows at {DESIGN_LANES} lanes: {overrun_rows(1)} for joining lines 1 to 14", flush=True)
    tried, found = search(range(*args.seeds), range(*args.lines))
    print(f"search: {len(found)} of {tried} tone and row pairs flag only through the stray product")
    found.sort(key=lambda entry: -entry[2]["stray"])
    for seed, join_line, result in found[:5]:
        print(f"  seed {seed}, line {join_line}, tone {result['tone']}, row {result['row']}: stray |x| "
              f"{result['stray']}, own max |x| {result['own']}, limit 131071")


if __name__ == "__main__":
    main()
