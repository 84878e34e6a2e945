#!/usr/bin/env python3
# Intermediate values of one tone of a case

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import extension
import generate_cases
from formats import LINES, PARTITIONS
from initializer import load_tone


def main():
    parser = argparse.ArgumentParser(description="Print the extension of one store tone of a case")
    parser.add_argument("case")
    parser.add_argument("tone", type=int)
    args = parser.parse_args()

    # Rebuild the case and run its join
    cases = {case.name: case for case in generate_cases.build_cases()}
    if args.case not in cases:
        sys.exit(f"no case {args.case}, choose from {', '.join(cases)}")
    case = cases[args.case]
    result = generate_cases.run_case(case)
    if not result.finished:
        sys.exit(f"{case.name} does not extend")
    tone = args.tone
    j = case.join_line
    print(f"case {case.name}, store tone {tone} (partition {tone % PARTITIONS}, local tone {tone // PARTITIONS}), "
          f"joining line {j}, pilot code {case.pilot_code}")

    # Print the loaded inverse and the estimates
    scenario = case.scenario
    real, imag, exponent = load_tone(scenario.store_real[tone], scenario.store_imag[tone],
                                     scenario.store_exp[tone], j)
    print("row exponents as loaded:", [int(e) for e in exponent])
    for k in range(LINES):
        col_re, col_im, row_re, row_im = (int(v) for v in result.estimates[tone, k])
        print(f"word {k:2d}: col ({col_re:6d}, {col_im:6d}) row ({row_re:6d}, {row_im:6d})")

    # Print the intermediates of the extension
    trace = {}
    mantissas = [[(int(real[k, l]), int(imag[k, l])) for l in range(LINES)] for k in range(LINES)]
    words = [tuple(int(v) for v in result.estimates[tone, k]) for k in range(LINES)]
    rows, flag = extension.extend(mantissas, [int(e) for e in exponent], words, j, case.pilot_code, trace)
    for name in ("d", "block", "s", "sn", "s_exp", "rn", "r_exp", "right", "flag_s", "flag_xy", "flag_exp"):
        if name in trace:
            print(f"{name}: {trace[name]}")
    print(f"flag: {flag}")
    for k, row_exp, entries in rows:
        print(f"row {k:2d} exp {row_exp:3d}: " + " ".join(f"{re:6d}{im:+6d}i" for re, im in entries[:4]) + " ...")


if __name__ == "__main__":
    main()
