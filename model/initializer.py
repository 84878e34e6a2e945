# Joining initializer at its ports

from dataclasses import dataclass, field

import numpy as np

import extension
from correlator import correlate
from formats import LINES, LOCAL_TONES, PARTITIONS, PILOT_LENGTHS, TONES
from ingest import IngestResult, run_ingest

LOADED_JOIN_EXP = -16


@dataclass
class JoinResult:
    refused: bool = False
    finished: bool = False
    ingest: IngestResult = None
    estimates: np.ndarray = None
    written_real: np.ndarray = None
    written_imag: np.ndarray = None
    written_exp: np.ndarray = None
    flagged: list = field(default_factory=list)
    read_order: list = field(default_factory=list)
    write_order: list = field(default_factory=list)

    @property
    def flag(self):
        return bool(self.flagged)

    @property
    def flag_tone(self):
        return min(self.flagged) if self.flagged else 0

    @property
    def commit(self):
        return self.finished and not self.flagged

    def partition_flag_tone(self, partition):
        local = [tone // PARTITIONS for tone in self.flagged if tone % PARTITIONS == partition]
        return min(local) if local else None


def row_order(join_line):
    return [join_line] + [row for row in range(LINES) if row != join_line]


def load_tone(real, imag, exponent, join_line):
    # Zero row and column j as the load engine writes them
    real = real.copy()
    imag = imag.copy()
    exponent = exponent.copy()
    real[join_line, :] = 0
    real[:, join_line] = 0
    imag[join_line, :] = 0
    imag[:, join_line] = 0
    exponent[join_line] = LOADED_JOIN_EXP
    return real, imag, exponent


def run_join(store_real, store_imag, store_exp, beats, join_line, pilot_code, traces=None):
    # Give traces a list to collect each tone's intermediate values
    result = JoinResult()

    # Refuse a pilot length outside 16..256
    if pilot_code not in PILOT_LENGTHS:
        result.refused = True
        result.ingest = IngestResult()
        return result

    # Accept symbols and correlate them
    ingest = run_ingest(beats, PILOT_LENGTHS[pilot_code])
    result.ingest = ingest
    result.finished = ingest.finished
    if not ingest.finished:
        return result
    correlators = correlate(ingest.symbols, join_line)
    estimates = np.zeros((TONES, LINES, 4), dtype=np.int64)
    for partition, correlator in enumerate(correlators):
        estimates[partition::PARTITIONS] = correlator.words
    result.estimates = estimates

    # Extend every tone
    result.written_real = np.zeros_like(store_real)
    result.written_imag = np.zeros_like(store_imag)
    result.written_exp = np.zeros_like(store_exp)
    for tone in range(TONES):
        real, imag, exponent = load_tone(store_real[tone], store_imag[tone], store_exp[tone], join_line)
        mantissas = [[(int(real[k, l]), int(imag[k, l])) for l in range(LINES)] for k in range(LINES)]
        words = [tuple(int(v) for v in estimates[tone, k]) for k in range(LINES)]
        trace = {} if traces is not None else None
        rows, flag = extension.extend(mantissas, [int(e) for e in exponent], words, join_line, pilot_code, trace)
        if traces is not None:
            traces.append(trace)
        if [k for k, _, _ in rows] != row_order(join_line):
            raise ValueError(f"tone {tone}: rows returned out of write order")
        for k, row_exp, entries in rows:
            result.written_real[tone, k] = [entry[0] for entry in entries]
            result.written_imag[tone, k] = [entry[1] for entry in entries]
            result.written_exp[tone, k] = row_exp
        if flag:
            result.flagged.append(tone)

    # List the link transfers of each partition in order
    for partition in range(PARTITIONS):
        reads = []
        writes = []
        for local in range(LOCAL_TONES):
            tone = PARTITIONS * local + partition
            reads += [(tone, row, half) for row in range(LINES) for half in range(2)]
            writes += [(tone, row, half) for row in row_order(join_line) for half in range(2)]
        result.read_order.append(reads)
        result.write_order.append(writes)
    return result
