# Error-feedback ingest and staging

from dataclasses import dataclass, field

import numpy as np

from formats import GROUPS, LINES, TONES, unpack_sample


@dataclass
class Beat:
    line: int
    group: int
    pilot: int
    data: int
    last: bool = False
    gap: int = 0


@dataclass
class IngestResult:
    symbols: list = field(default_factory=list)
    skipped_incomplete: int = 0
    skipped_range: int = 0
    skipped_repeat: int = 0
    finished: bool = False
    finish_beat: int = -1
    log: list = field(default_factory=list)

    @property
    def skipped(self):
        return self.skipped_incomplete + self.skipped_range + self.skipped_repeat


def run_ingest(beats, pilot_length):
    # Return the accepted symbols in order, each (pilot index, staging samples)
    result = IngestResult()
    staging = np.zeros((LINES, TONES, 2), dtype=np.int64)
    beat_map = np.zeros((LINES, GROUPS), dtype=bool)
    current = None
    accumulated = set()

    for index, beat in enumerate(beats):
        if result.finished:
            break

        # End an unfinished symbol on a new pilot index
        if current is not None and beat.pilot != current:
            result.skipped_incomplete += 1
            result.log.append((index, current, "ended by another pilot index"))
            beat_map[:] = False
            current = None
        current = beat.pilot

        # Write the beat, overwriting a repeated one
        for slice_index in range(4):
            real, imag = unpack_sample(beat.data >> (16 * slice_index))
            staging[beat.line, 4 * beat.group + slice_index] = (real, imag)
        beat_map[beat.line, beat.group] = True

        if not beat.last:
            continue

        # Decide the symbol on its last beat
        if not beat_map.all():
            result.skipped_incomplete += 1
            result.log.append((index, current, "incomplete"))
        elif current >= pilot_length:
            result.skipped_range += 1
            result.log.append((index, current, "pilot index out of range"))
        elif current in accumulated:
            result.skipped_repeat += 1
            result.log.append((index, current, "pilot index already accumulated"))
        else:
            accumulated.add(current)
            result.symbols.append((current, staging.copy()))
            result.log.append((index, current, "accepted"))
            if len(accumulated) == pilot_length:
                result.finished = True
                result.finish_beat = index
        beat_map[:] = False
        current = None

    return result


# Release 1.1: join abort

DECIDE_CYCLES = 4


def abort_beat_kept(beat_cycle, abort_cycle):
    # A beat taken up to the cycle of acceptance is staged and can end the open symbol, which is
    # then counted as incomplete. A later beat is discarded.
    return beat_cycle <= abort_cycle


def abort_decision(last_beat_cycle, abort_cycle):
    # Return what becomes of a symbol whose last beat is taken in last_beat_cycle, for an abort
    # accepted in abort_cycle. A symbol still in the decide pipeline is dropped uncounted.
    if last_beat_cycle + DECIDE_CYCLES <= abort_cycle:
        return "decided"
    if last_beat_cycle <= abort_cycle:
        return "dropped"
    return "discarded"

