# Error of the extended inverse against floating point

import numpy as np

from formats import LINES, PILOT_LENGTHS, SAMPLE_SCALE, TONES, row_value


def bordered_inverse(stored, b, c, d, join_line):
    u = stored @ b
    w = c @ stored
    schur = d - c @ u
    x = u.copy()
    x[join_line] = -1
    y = w.copy()
    y[join_line] = -1
    return stored + np.outer(x / schur, y), schur


def normalized(estimate, join_line, length):
    # Return b, c, d from accumulators [line, col_re col_im row_re row_im]
    scale = length * SAMPLE_SCALE
    b = (estimate[:, 0] + 1j * estimate[:, 1]) / scale
    c = (estimate[:, 2] + 1j * estimate[:, 3]) / scale
    d = 1 + b[join_line]
    b = b.copy()
    c = c.copy()
    b[join_line] = 0
    c[join_line] = 0
    return b, c, d


def dequantize(real, imag, exponent):
    return np.array([row_value(real[row], imag[row], exponent[row]) for row in range(LINES)])


def measure(result, loaded, float_estimates, channel, join_line, pilot_code):
    # Return error figures over every tone that was not flagged
    length = PILOT_LENGTHS[pilot_code]
    arithmetic = []
    sampling = []
    total = []
    for tone in range(TONES):
        if tone in result.flagged:
            continue
        stored = loaded[tone]
        written = dequantize(result.written_real[tone], result.written_imag[tone], result.written_exp[tone])
        b, c, d = normalized(result.estimates[tone].astype(float), join_line, length)
        reference, _ = bordered_inverse(stored, b, c, d, join_line)
        b, c, d = normalized(float_estimates[tone] * SAMPLE_SCALE, join_line, length)
        unquantized, _ = bordered_inverse(stored, b, c, d, join_line)
        arithmetic.append(written - reference)
        sampling.append(reference - unquantized)
        total.append(written - np.linalg.inv(channel[tone]))
    figures = {}
    for name, errors in (("arithmetic", arithmetic), ("sampling", sampling), ("channel", total)):
        values = np.abs(np.array(errors)).ravel()
        figures[name] = (float(np.sqrt(np.mean(values ** 2))), float(values.max()))
    return figures
