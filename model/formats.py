# Word formats at the ports

import numpy as np

LINES = 16
TONES = 256
GROUPS = 64
PARTITIONS = 4
LOCAL_TONES = 64
HALVES = 2
MANT_BITS = 16
EXP_BITS = 5
EXP_MIN = -(1 << (EXP_BITS - 1))
EXP_MAX = (1 << (EXP_BITS - 1)) - 1
SAMPLE_SCALE = 128
PILOT_LENGTHS = {code: 16 << code for code in range(5)}


def wrap(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def pilot_sign(line, pilot):
    # Return +1 or -1, the Walsh-Hadamard sign s_k(t)
    return -1 if bin(line & (pilot % 16)).count("1") % 2 else 1


def pack_sample(real, imag):
    return (unsigned(imag, 8) << 8) | unsigned(real, 8)


def unpack_sample(word):
    return wrap(word & 0xFF, 8), wrap(word >> 8, 8)


def pack_beat_data(samples):
    # Pack four {real, imag} samples, tone 4g+p in bits [16p+15:16p]
    data = 0
    for slice_index, (real, imag) in enumerate(samples):
        data |= pack_sample(real, imag) << (16 * slice_index)
    return data


def pack_estimate(col_re, col_im, row_re, row_im):
    return (unsigned(row_im, 16) << 48) | (unsigned(row_re, 16) << 32) | \
        (unsigned(col_im, 16) << 16) | unsigned(col_re, 16)


def pack_pair(real, imag, pair):
    # Pack column pair cp of one row into a 64-bit word
    word = 0
    for index in range(2):
        column = 2 * pair + index
        word |= unsigned(real[column], 16) << (32 * index)
        word |= unsigned(imag[column], 16) << (32 * index + 16)
    return word


def pack_half_row(real, imag, half):
    data = 0
    for index in range(4):
        data |= pack_pair(real, imag, 4 * half + index) << (64 * index)
    return data


def unpack_half_row(data, half, real, imag):
    for index in range(4):
        word = (data >> (64 * index)) & ((1 << 64) - 1)
        for entry in range(2):
            column = 8 * half + 2 * index + entry
            real[column] = wrap(word >> (32 * entry), 16)
            imag[column] = wrap(word >> (32 * entry + 16), 16)


def quantize_row(values):
    # Return (real mantissas, imag mantissas, exponent) of one row in block floating point
    peak = max(np.max(np.abs(values.real)), np.max(np.abs(values.imag)))
    exponent = EXP_MIN
    while exponent < EXP_MAX:
        scale = 2.0 ** (MANT_BITS - 1 - exponent)
        if np.all(np.abs(np.round(values.real * scale)) <= 32767) and \
                np.all(np.abs(np.round(values.imag * scale)) <= 32767) and peak * scale <= 32767:
            break
        exponent += 1
    scale = 2.0 ** (MANT_BITS - 1 - exponent)
    real = np.clip(np.round(values.real * scale), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(values.imag * scale), -32768, 32767).astype(np.int64)
    return real, imag, exponent


def row_value(real, imag, exponent):
    return (np.asarray(real, dtype=float) + 1j * np.asarray(imag, dtype=float)) * 2.0 ** (exponent - (MANT_BITS - 1))
