# Joining initializer at its ports

import sys
from dataclasses import dataclass, field

import numpy as np

import extension
from channel import Scenario, quantize_samples, symbol_beats
from correlator import correlate
from formats import LINES, LOCAL_TONES, PARTITIONS, PILOT_LENGTHS, TONES
from ingest import IngestResult, abort_decision, run_ingest

LOADED_JOIN_EXP = -16


@dataclass
class JoinResult:
    refused: bool = False
    aborted: bool = False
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


def run_join(store_real, store_imag, store_exp, beats, join_line, pilot_code, estimate_words=None, traces=None):
    # estimate_words, [tone, line, 4], is what the estimate buffers hold at the start (zero after reset)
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
    correlators = correlate(ingest.symbols, join_line, estimate_words)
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


# Release 1.1: join abort

SEQUENCER_STATES = ("IDLE", "ESTIMATE", "SETTLE", "EXTEND", "FINISH", "REPORT", "ABORT")
ABORT_ACCEPTED_STATES = ("ESTIMATE", "SETTLE")
ABORT_BUSY_CYCLES = 2053
STATUS_COPY_RING_CYCLES = 12
CLK_NS = 0.909
RING_CLK_NS = 8.0


@dataclass
class Status:
    busy: bool = False
    done: bool = False
    committed: bool = False
    flagged: bool = False
    start_refused: bool = False
    link_up: bool = True
    aborted: bool = False
    abort_refused: bool = False

    @property
    def word(self):
        # Return the STATUS register, bits 0 to 7
        bits = [self.busy, self.done, self.committed, self.flagged, self.start_refused, self.link_up,
                self.aborted, self.abort_refused]
        return sum(int(bit) << index for index, bit in enumerate(bits))


class Sequencer:
    # State and status of the join sequencer, one request at a time and with the link up

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.state = "IDLE"
        self.status = Status()
        self.join = None

    def start(self, pilot_code, join=None):
        # Return whether the core accepts a start. join is the JoinResult that the start runs.
        if self.state == "IDLE" and pilot_code in PILOT_LENGTHS:
            self.state = "ESTIMATE"
            self.status = Status(busy=True)
            self.join = join
            return True
        self.status.start_refused = True
        return False

    def reach(self, state):
        # Step the join on to a later state before a request arrives
        order = SEQUENCER_STATES[:6]
        if self.state not in order[1:] or order.index(state) < order.index(self.state):
            raise ValueError(f"a join in {self.state} cannot reach {state}")
        self.state = state

    def abort(self):
        # Return whether the core accepts an abort
        if self.state in ABORT_ACCEPTED_STATES:
            self.state = "ABORT"
            self.status.aborted = True
            return True
        self.status.abort_refused = True
        return False

    def settle(self):
        # Let a running join or an abort's wait end, and return the status once busy reads 0
        if self.state == "ABORT":
            self.state = "IDLE"
            self.status.busy = False
        elif self.state in ("EXTEND", "FINISH", "REPORT"):
            self.state = "IDLE"
            self.status.busy = False
            self.status.done = True
            self.status.committed = self.join.commit
            self.status.flagged = self.join.flag
        elif self.state != "IDLE":
            raise ValueError(f"a join in {self.state} ends only by finishing estimation or by an abort")
        return self.status


def ring_refuses_abort(both_bits=False, handshake_busy=False, core_in_reset=False):
    # An abort refused on the ring side sets STATUS[4] and never reaches the core
    return both_bits or handshake_busy or core_in_reset


def abort_join(state, join=None, pilot_code=0):
    # Return (accepted, status once busy reads 0) for an abort that reaches the core in state,
    # in a join started from reset. join is the JoinResult of the join, needed when it goes on.
    sequencer = Sequencer()
    if state != "IDLE":
        sequencer.start(pilot_code, join)
        if state == "ABORT":
            sequencer.abort()
        else:
            sequencer.reach(state)
    accepted = sequencer.abort()
    return accepted, sequencer.settle()


def abort_busy_limit_ns(clk_ns=CLK_NS, ring_clk_ns=RING_CLK_NS):
    # Return the longest time from an abort's acceptance until STATUS.busy reads 0
    return ABORT_BUSY_CYCLES * clk_ns + STATUS_COPY_RING_CYCLES * ring_clk_ns


def aborted_join(ingest):
    # An aborted join reads and writes nothing on the store links and never commits
    return JoinResult(aborted=True, ingest=ingest)


def self_test():
    # Check the abort against the specification's table, and a join after an aborted one
    rng = np.random.default_rng(11)
    faults = []
    committed = JoinResult(finished=True)
    flagged = JoinResult(finished=True, flagged=[5])
    expected = {
        "IDLE": (False, Status(abort_refused=True)),
        "ESTIMATE": (True, Status(aborted=True)),
        "SETTLE": (True, Status(aborted=True)),
        "EXTEND": (False, Status(done=True, committed=True, abort_refused=True)),
        "FINISH": (False, Status(done=True, committed=True, abort_refused=True)),
        "REPORT": (False, Status(done=True, committed=True, abort_refused=True)),
        "ABORT": (False, Status(aborted=True, abort_refused=True)),
    }
    for state, (accepted, status) in expected.items():
        result = abort_join(state, committed)
        if result != (accepted, status):
            faults.append(f"abort in {state}: {result}, expected {(accepted, status)}")
    accepted, status = abort_join("EXTEND", flagged)
    if accepted or status.word != 0xAA:
        faults.append(f"abort in EXTEND of a flagged join: STATUS 0x{status.word:04X}, expected 0x00AA")
    if abort_join("SETTLE")[1].word != 0x0060:
        faults.append("abort in SETTLE: STATUS is not 0x0060")

    # Clear both abort bits with the next accepted start, and refuse a start during the wait
    sequencer = Sequencer()
    sequencer.start(0)
    sequencer.abort()
    if sequencer.start(0) or not sequencer.status.start_refused:
        faults.append("a start during an abort's wait was not refused")
    sequencer.settle()
    sequencer.abort()
    if not sequencer.start(0) or sequencer.status.word != 0x0021:
        faults.append(f"the start after an abort left STATUS 0x{sequencer.status.word:04X}, expected 0x0021")
    if not ring_refuses_abort(both_bits=True) or ring_refuses_abort():
        faults.append("ring-side refusals")

    # Decide, drop or discard a symbol by the cycle of its last beat
    fates = [abort_decision(100 + offset, 100) for offset in range(-5, 2)]
    if fates != ["decided"] * 2 + ["dropped"] * 4 + ["discarded"]:
        faults.append(f"symbol fates around the abort: {fates}")

    # Join after an aborted join, against the same join from reset
    scenario = Scenario(rng, 6, "identity")
    def beats_of(pilots):
        beats = []
        for pilot in pilots:
            beats += symbol_beats(quantize_samples(scenario.error_samples(pilot)), pilot, "line")
        return beats
    aborted = run_ingest(beats_of([3, 9, 3]), PILOT_LENGTHS[1])
    left = correlate(aborted.symbols, 11)
    words = np.zeros((TONES, LINES, 4), dtype=np.int64)
    for partition, correlator in enumerate(left):
        words[partition::PARTITIONS] = correlator.words
    if aborted_join(aborted).commit or aborted_join(aborted).written_real is not None:
        faults.append("an aborted join commits or writes")
    store = (scenario.store_real, scenario.store_imag, scenario.store_exp)
    beats = beats_of(range(16))
    after = run_join(*store, beats, 6, 0, words)
    fresh = run_join(*store, beats, 6, 0)
    same = all(np.array_equal(getattr(after, name), getattr(fresh, name))
               for name in ("estimates", "written_real", "written_imag", "written_exp"))
    if not words.any() or not same or after.flagged != fresh.flagged or not after.commit:
        faults.append("the aborted join's partial sums reached the next join")

    for fault in faults:
        print(f"  {fault}")
    print(f"abort model: {'FAIL' if faults else 'PASS'}")
    return not faults


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
