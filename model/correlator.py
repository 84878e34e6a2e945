# Sample distribution and pilot correlation

import numpy as np

from formats import GROUPS, LINES, LOCAL_TONES, PARTITIONS, pilot_sign, wrap


def sample_order(join_line):
    return [join_line] + [line for line in range(LINES) if line != join_line]


def distribute(staging, pilot, join_line, first):
    # Yield the sample bus beats of one symbol in bus order
    for group in range(GROUPS):
        for line in sample_order(join_line):
            yield {
                "group": group,
                "line": line,
                "samples": [tuple(staging[line, 4 * group + p]) for p in range(PARTITIONS)],
                "sign_line": pilot_sign(line, pilot) < 0,
                "sign_join": pilot_sign(join_line, pilot) < 0,
                "first": first,
            }


class Correlator:
    # Accumulators of one partition: [tone, word, col_re, col_im, row_re, row_im]

    def __init__(self, partition, join_line):
        self.partition = partition
        self.join_line = join_line
        self.words = np.zeros((LOCAL_TONES, LINES, 4), dtype=np.int64)
        self.held = None

    def sample(self, beat):
        tone = beat["group"]
        line = beat["line"]
        real, imag = beat["samples"][self.partition]
        sign_line = -1 if beat["sign_line"] else 1
        sign_join = -1 if beat["sign_join"] else 1

        # Hold the joining line's sample for the row accumulators
        if line == self.join_line:
            self.held = (real, imag)
        join_real, join_imag = self.held

        # Form both products, sign-extended before negation
        update = (sign_join * real, sign_join * imag, sign_line * join_real, sign_line * join_imag)
        word = self.words[tone, line]
        for index in range(4):
            value = update[index] if beat["first"] else word[index] + update[index]
            word[index] = wrap(value, 16)


def correlate(symbols, join_line, words=None):
    # Return [partition] correlators after every accepted symbol
    # words, [tone, line, 4], is what the estimate buffers hold before the first symbol.
    correlators = [Correlator(p, join_line) for p in range(PARTITIONS)]
    if words is not None:
        for correlator in correlators:
            correlator.words = np.array(words[correlator.partition::PARTITIONS], dtype=np.int64)
    for order, (pilot, staging) in enumerate(symbols):
        for beat in distribute(staging, pilot, join_line, first=(order == 0)):
            for correlator in correlators:
                correlator.sample(beat)
    return correlators
