# Channel, stored inverse and error-feedback stimulus

import numpy as np

from formats import GROUPS, LINES, SAMPLE_SCALE, TONES, pack_beat_data, pilot_sign, quantize_row, row_value
from ingest import Beat

CROSSTALK_MAX = 0.1
CROSSTALK_MIN = 0.002
NOISE_SIGMA = 0.004


def draw_crosstalk(rng):
    # Return [tone, line, line] far-end crosstalk rising with frequency, zero diagonal
    magnitude = np.exp(rng.uniform(np.log(CROSSTALK_MIN), np.log(CROSSTALK_MAX), (LINES, LINES)))
    phase = rng.uniform(0, 2 * np.pi, (LINES, LINES))
    delay = rng.uniform(1.0, 8.0, (LINES, LINES))
    tone = np.arange(TONES)[:, None, None]
    slope = 0.5 + 0.5 * tone / (TONES - 1)
    crosstalk = magnitude * slope * np.exp(1j * (phase + 2 * np.pi * delay * tone / TONES))
    crosstalk[:, np.arange(LINES), np.arange(LINES)] = 0
    return crosstalk


class Scenario:
    # One join: channel, stored inverse of the active lines and the pad at line j

    def __init__(self, rng, join_line, pad):
        self.rng = rng
        self.join_line = join_line
        self.channel = np.eye(LINES)[None, :, :] + draw_crosstalk(rng)
        active = [line for line in range(LINES) if line != join_line]
        self.active = active

        # Form the 15x15 inverse and the pad of row and column j
        inverse = np.zeros((TONES, LINES, LINES), dtype=complex)
        index = np.ix_(active, active)
        for tone in range(TONES):
            inverse[tone][index] = np.linalg.inv(self.channel[tone][index])
        if pad == "identity":
            inverse[:, join_line, join_line] = 1.0
        elif pad == "stale":
            departed = np.linalg.inv(np.eye(LINES)[None, :, :] + draw_crosstalk(rng))
            inverse[:, join_line, :] = departed[:, join_line, :]
            inverse[:, :, join_line] = departed[:, :, join_line]
        else:
            raise ValueError(pad)

        # Quantize the store in block floating point
        self.store_real = np.zeros((TONES, LINES, LINES), dtype=np.int64)
        self.store_imag = np.zeros((TONES, LINES, LINES), dtype=np.int64)
        self.store_exp = np.zeros((TONES, LINES), dtype=np.int64)
        self.stored = np.zeros((TONES, LINES, LINES), dtype=complex)
        for tone in range(TONES):
            for row in range(LINES):
                real, imag, exponent = quantize_row(inverse[tone, row])
                self.store_real[tone, row] = real
                self.store_imag[tone, row] = imag
                self.store_exp[tone, row] = exponent
                self.stored[tone, row] = row_value(real, imag, exponent)

    def error_samples(self, pilot):
        # Return float error samples [line, tone] of one sync symbol
        j = self.join_line
        active = self.active
        signs = np.array([pilot_sign(line, pilot) for line in range(LINES)], dtype=float)
        errors = np.zeros((LINES, TONES), dtype=complex)
        for tone in range(TONES):
            channel = self.channel[tone]
            precoded = channel[np.ix_(active, active)] @ self.stored[tone][np.ix_(active, active)]
            residual = precoded - np.eye(len(active))
            errors[active, tone] = residual @ signs[active] + channel[active, j] * signs[j]
            errors[j, tone] = channel[j, active] @ signs[active] + (channel[j, j] - 1) * signs[j]
        noise = self.rng.normal(0, NOISE_SIGMA, (LINES, TONES, 2))
        return errors + noise[..., 0] + 1j * noise[..., 1]


def quantize_samples(errors):
    # Return int codes [line, tone, 2] of value code / 128
    real = np.clip(np.round(errors.real * SAMPLE_SCALE), -128, 127).astype(np.int64)
    imag = np.clip(np.round(errors.imag * SAMPLE_SCALE), -128, 127).astype(np.int64)
    return np.stack([real, imag], axis=-1)


def beat_positions(order):
    if order == "line":
        return [(line, group) for line in range(LINES) for group in range(GROUPS)]
    if order == "group":
        return [(line, group) for group in range(GROUPS) for line in range(LINES)]
    raise ValueError(order)


def symbol_beats(codes, pilot, order):
    # Return the beats of one symbol, the last one marked
    beats = []
    for line, group in beat_positions(order):
        samples = [tuple(codes[line, 4 * group + p]) for p in range(4)]
        beats.append(Beat(line=line, group=group, pilot=pilot, data=pack_beat_data(samples)))
    beats[-1].last = True
    return beats
