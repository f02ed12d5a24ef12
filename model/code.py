from dataclasses import dataclass

from .gf import FIELD

STRIPS = 32
ROWS = 8
SLOTS = 8
STRIP_BYTES = 256


def check_geometry(data_strips, parity_strips):
    if not 1 <= parity_strips <= ROWS:
        raise ValueError(f"parity strips {parity_strips} outside 1..{ROWS}")
    if data_strips < 1 or data_strips + parity_strips > STRIPS:
        raise ValueError(f"geometry {data_strips}+{parity_strips} outside the {STRIPS}-strip stripe")


def pack_word(coefficients):
    word = 0
    for row, coefficient in enumerate(coefficients):
        word |= coefficient << (8 * row)
    return word


def unpack_word(word):
    return [word >> (8 * row) & 0xFF for row in range(ROWS)]


def cauchy_matrix(data_strips, parity_strips, field=FIELD):
    check_geometry(data_strips, parity_strips)
    return [[field.inverse(row ^ (parity_strips + column)) for column in range(data_strips)]
            for row in range(parity_strips)]


def encode_slot(data_strips, parity_strips, field=FIELD):
    matrix = cauchy_matrix(data_strips, parity_strips, field)
    words = []
    for strip in range(STRIPS):
        if strip < data_strips:
            words.append(pack_word(matrix[row][strip] for row in range(parity_strips)))
        elif strip < data_strips + parity_strips:
            words.append(1 << (8 * (strip - data_strips)))
        else:
            words.append(0)
    return words


def combine(words, strips, rows, field=FIELD):
    results = [0] * rows
    for word, data in zip(words, strips):
        for row in range(rows):
            coefficient = word >> (8 * row) & 0xFF
            if coefficient:
                results[row] ^= int.from_bytes(field.scale(coefficient, data), "little")
    length = len(strips[0]) if strips else STRIP_BYTES
    return [result.to_bytes(length, "little") for result in results]


def encode(data, parity_strips, field=FIELD):
    words = encode_slot(len(data), parity_strips, field)
    return combine(words[:len(data)], data, parity_strips, field)


def delta_update(parities, changes, data_strips, field=FIELD):
    # changes holds (index, old, new) for every changed data strip
    parity_strips = len(parities)
    words = encode_slot(data_strips, parity_strips, field)
    indices = []
    strips = []
    for index, old, new in changes:
        indices += [index, index]
        strips += [old, new]
    for row, parity in enumerate(parities):
        indices.append(data_strips + row)
        strips.append(parity)
    return combine([words[index] for index in indices], strips, parity_strips, field)


def rebuild(survivors, words, rows, field=FIELD):
    # survivors maps strip index to data
    indices = sorted(survivors)
    return combine([words[index] for index in indices], [survivors[index] for index in indices], rows, field)


@dataclass
class BuildResult:
    error: bool
    rows: int = 0
    reason: str = ""


class CoefficientMemory:
    def __init__(self):
        self.words = [0] * (SLOTS * STRIPS)
        self.reset()

    def reset(self):
        # a core reset keeps the words
        self.valid = [False] * SLOTS
        self.rows = [0] * SLOTS
        self.data_strips = 24
        self.parity_strips = 8

    def write_geometry(self, data_strips, parity_strips):
        check_geometry(data_strips, parity_strips)
        self.data_strips = data_strips
        self.parity_strips = parity_strips

    def write_word(self, slot, strip, word):
        self.words[slot * STRIPS + strip] = word

    def write_slot_state(self, slot, rows, valid):
        if valid and not 1 <= rows <= ROWS:
            raise ValueError(f"a valid slot needs 1..{ROWS} rows, not {rows}")
        self.rows[slot] = rows
        self.valid[slot] = valid

    def write_slot(self, slot, words, rows):
        for strip, word in enumerate(words):
            self.write_word(slot, strip, word)
        self.write_slot_state(slot, rows, True)

    def slot_words(self, slot):
        return self.words[slot * STRIPS:(slot + 1) * STRIPS]

    def build_decode(self, source, target, mask, data_strips=None, parity_strips=None, field=FIELD):
        if data_strips is None:
            data_strips, parity_strips = self.data_strips, self.parity_strips
        self.valid[target] = False

        # checks
        failed = [strip for strip in range(STRIPS) if mask >> strip & 1]
        code_strips = data_strips + parity_strips
        if not failed:
            return BuildResult(True, reason="no failed strip")
        if len(failed) > parity_strips:
            return BuildResult(True, reason="more failures than parities")
        if mask >> code_strips:
            return BuildResult(True, reason="failed strip beyond the code")
        if target == source:
            return BuildResult(True, reason="target is the source slot")

        # copy
        base = target * STRIPS
        self.words[base:base + STRIPS] = self.slot_words(source)
        work = [unpack_word(word) for word in self.words[base:base + STRIPS]]

        failed_data = [strip for strip in failed if strip < data_strips]
        failed_parity = [strip - data_strips for strip in failed if strip >= data_strips]
        used = [row for row in range(parity_strips) if row not in failed_parity][:len(failed_data)]

        # gauss-jordan over the failed data columns
        pivot_rows = []
        for column in failed_data:
            pivot_word = work[column]
            candidates = [row for row in used if row not in pivot_rows and pivot_word[row]]
            if not candidates:
                return BuildResult(True, reason=f"no pivot for strip {column}")
            pivot = candidates[0]
            inverse = field.inverse(pivot_word[pivot])
            factors = [field.multiply(pivot_word[row], inverse) for row in range(ROWS)]
            for word in work:
                common = word[pivot]
                for row in range(ROWS):
                    if row == pivot:
                        word[row] = field.multiply(inverse, common)
                    else:
                        word[row] ^= field.multiply(factors[row], common)
            self.words[base:base + STRIPS] = [pack_word(word) for word in work]
            pivot_rows.append(pivot)

        # output rows in ascending failed strip index
        source_rows = []
        for strip in failed:
            if strip < data_strips:
                source_rows.append(pivot_rows[failed_data.index(strip)])
            else:
                source_rows.append(strip - data_strips)
        words = []
        for strip, word in enumerate(work):
            if strip in failed or strip >= code_strips:
                words.append(0)
            else:
                words.append(pack_word(word[row] for row in source_rows))
        self.words[base:base + STRIPS] = words

        self.rows[target] = len(failed)
        self.valid[target] = True
        return BuildResult(False, rows=len(failed))
