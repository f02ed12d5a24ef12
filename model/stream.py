from dataclasses import dataclass, field as dataclass_field

from .code import STRIPS, STRIP_BYTES, combine
from .gf import FIELD

ENCODE = 0
DELTA_UPDATE = 1
REBUILD = 2
INVALID_OPERATION = 3

OFFSETS = 8
BEAT_BYTES = 32

BLOCK_ID = 0xEC02
COUNT_MASK = 0xFFFF


@dataclass
class Group:
    operation: int
    slot: int
    strips: list
    data: list = dataclass_field(repr=False)
    error: bool = False

    # first offset whose last read follows a coefficient write or decode build to the slot, OFFSETS when only the
    # TLAST beat is hit
    collision: int = None

    def __post_init__(self):
        if not 1 <= len(self.strips) <= STRIPS:
            raise ValueError(f"a group holds 1..{STRIPS} strips, not {len(self.strips)}")
        if len(self.data) != len(self.strips):
            raise ValueError("one data block is needed per strip")


@dataclass(frozen=True)
class Beat:
    data: int
    user: int
    last: bool

    @property
    def row(self):
        return self.user & 0x7

    @property
    def offset(self):
        return self.user >> 3 & 0x7

    @property
    def error(self):
        return bool(self.user >> 6 & 1)

    @property
    def strip(self):
        return self.user & 0x1F


def input_user(strip, slot, operation):
    return strip | slot << 5 | operation << 8


def output_user(row, offset, error):
    return row | offset << 3 | int(error) << 6


def ingest_beats(group):
    beats = []
    for position, (strip, block) in enumerate(zip(group.strips, group.data)):
        if len(block) != STRIP_BYTES:
            raise ValueError(f"strip data must be {STRIP_BYTES} bytes")
        user = input_user(strip, group.slot, group.operation)
        for offset in range(OFFSETS):
            chunk = block[offset * BEAT_BYTES:(offset + 1) * BEAT_BYTES]
            last = position == len(group.strips) - 1 and offset == OFFSETS - 1
            beats.append(Beat(int.from_bytes(chunk, "little"), user, last))
    return beats


def groups_from_beats(beats):
    groups = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            groups.append(_framed_group(current))
            current = []
    if current:
        raise ValueError("the last group has no TLAST")
    return groups


def _framed_group(beats):
    first = beats[0]
    error = False
    strips = []
    blocks = []
    for start in range(0, len(beats), OFFSETS):
        strip_beats = beats[start:start + OFFSETS]
        if len(strips) == STRIPS:
            error = True
            break
        if len(strip_beats) < OFFSETS or any(beat.strip != strip_beats[0].strip for beat in strip_beats):
            error = True
        strips.append(strip_beats[0].strip)
        blocks.append(b"".join(beat.data.to_bytes(BEAT_BYTES, "little") for beat in strip_beats).ljust(STRIP_BYTES, b"\0"))
    return Group(first.user >> 8 & 0x3, first.user >> 5 & 0x7, strips, blocks, error=error)


def group_beats(group, memory, field=FIELD):
    # the data of a beat with the error bit are not defined and given as None
    valid = memory.valid[group.slot]
    rows = memory.rows[group.slot] if valid else 1
    code_strips = memory.data_strips + memory.parity_strips
    error = (group.error or not valid or group.operation == INVALID_OPERATION
             or any(strip >= code_strips for strip in group.strips))

    results = None
    if not error:
        words = [memory.words[group.slot * STRIPS + strip] for strip in group.strips]
        results = combine(words, group.data, rows, field)

    beats = []
    for offset in range(OFFSETS):
        for row in range(rows):
            last = offset == OFFSETS - 1 and row == rows - 1
            beat_error = error
            if group.collision is not None and (offset >= group.collision or last):
                beat_error = True
            data = None
            if not beat_error:
                data = int.from_bytes(results[row][offset * BEAT_BYTES:(offset + 1) * BEAT_BYTES], "little")
            beats.append(Beat(data, output_user(row, offset, beat_error), last))
    return beats


def output_stream(groups, memory, field=FIELD):
    beats = []
    for group in groups:
        beats += group_beats(group, memory, field)
    return beats


class EngineCounters:
    """The ENGINE_READ answer: groups completed, wrapping, and groups in error, held at all ones."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.completed = 0
        self.failed = 0

    def count(self, error):
        self.completed = (self.completed + 1) & COUNT_MASK
        if error:
            self.failed = min(self.failed + 1, COUNT_MASK)

    def count_beats(self, beats):
        for beat in beats:
            if beat.last:
                self.count(beat.error)

    def answer(self):
        return self.failed << 16 | self.completed
