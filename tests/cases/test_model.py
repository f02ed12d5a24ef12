import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import (BLOCK_ID, ENCODE, FIELD, INVALID_OPERATION, REBUILD, Beat, CoefficientMemory,  # noqa: E402
                   EngineCounters, Group, apply_matrix, encode_slot, group_beats, groups_from_beats, ingest_beats)


class FieldKnownAnswers(unittest.TestCase):
    # source: Clash.Examples, section LFSR (internal-feedback shift register), stepped modulo x^8+x^4+x^3+x^2+1
    def test_shift_register_sequence(self):
        expected = [0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1D, 0x3A, 0x74, 0xE8, 0xCD, 0x87, 0x13, 0x26]
        state = 0x01
        sequence = []
        for _ in expected:
            sequence.append(state)
            state = FIELD.times_x(state)
        self.assertEqual(sequence, expected)

    # source: field definition, x^8 = x^4+x^3+x^2+1
    def test_reduction_of_x8(self):
        self.assertEqual(FIELD.multiply(0x80, 0x02), 0x1D)
        self.assertEqual(FIELD.multiply(0x02, 0x80), 0x1D)

    # source: field definition, x^8+x^4+x^3+x^2+1 is primitive, so 0x02 generates the group of order 255
    def test_generator_order(self):
        powers = set()
        value = 1
        for _ in range(255):
            powers.add(value)
            value = FIELD.multiply(value, 0x02)
        self.assertEqual(value, 1)
        self.assertEqual(len(powers), 255)

    # source: field definition, 0x8e * x = x^8+x^4+x^3+x^2, which reduces to 1, and 0x03 * 0xf4 = 1 likewise
    def test_inverses(self):
        self.assertEqual(FIELD.inverse(0x02), 0x8E)
        self.assertEqual(FIELD.inverse(0x8E), 0x02)
        self.assertEqual(FIELD.inverse(0x03), 0xF4)
        self.assertEqual(FIELD.inverse(0x01), 0x01)
        with self.assertRaises(ZeroDivisionError):
            FIELD.inverse(0x00)

    # source: Clash.Examples, section LFSR, with column j = c * x^j
    def test_matrix_of_x(self):
        self.assertEqual(FIELD.expand(0x02), [0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1D])
        self.assertEqual(FIELD.matrix_word(0x02), 0x1D80402010080402)
        self.assertEqual(apply_matrix(FIELD.expand(0x02), 0x80), 0x1D)
        self.assertEqual(FIELD.matrix_word(0x01), 0x8040201008040201)


class CodeKnownAnswers(unittest.TestCase):
    # source: Interface specification of ec_engine, section Arithmetic and code, with the inverses above
    def test_encode_slot_one_plus_one(self):
        self.assertEqual(encode_slot(1, 1), [0x01, 0x01] + [0] * 30)

    # source: Interface specification of ec_engine, section Arithmetic and code, C[q][j] = 1/(q XOR (m+j))
    def test_encode_slot_two_plus_two(self):
        self.assertEqual(encode_slot(2, 2), [0xF48E, 0x8EF4, 0x0001, 0x0100] + [0] * 28)

    # source: Interface specification of ec_engine, section Decode build, worked by hand: 2 * P0 = D0 + 0xf5 * D1
    def test_decode_slot_two_plus_two(self):
        memory = CoefficientMemory()
        memory.write_slot(0, encode_slot(2, 2), 2)
        result = memory.build_decode(0, 3, 0b0001, 2, 2)
        self.assertFalse(result.error)
        self.assertEqual(result.rows, 1)
        self.assertEqual(memory.slot_words(3), [0x00, 0xF5, 0x02, 0x00] + [0] * 28)
        self.assertEqual((memory.valid[3], memory.rows[3]), (True, 1))

    # source: Interface specification of ec_engine, section Decode build, lost parity 1 = 0xf4 * D0 + 0x8e * D1
    def test_decode_slot_lost_parity(self):
        memory = CoefficientMemory()
        memory.write_slot(0, encode_slot(2, 2), 2)
        result = memory.build_decode(0, 1, 0b1000, 2, 2)
        self.assertEqual(result.rows, 1)
        self.assertEqual(memory.slot_words(1), [0xF4, 0x8E, 0x00, 0x00] + [0] * 28)


class StreamKnownAnswers(unittest.TestCase):
    def setUp(self):
        self.memory = CoefficientMemory()
        self.memory.write_slot(2, encode_slot(1, 1), 1)
        self.block = bytes(range(256))

    # source: Interface specification of ec_engine, section Output
    def test_single_row_beats(self):
        beats = group_beats(Group(ENCODE, 2, [0], [self.block]), self.memory)
        self.assertEqual(len(beats), 8)
        self.assertEqual(beats[0].data, int.from_bytes(bytes(range(32)), "little"))
        self.assertEqual(beats[0].data & 0xFF, 0x00)
        self.assertEqual(beats[0].data >> 248, 0x1F)
        self.assertEqual([beat.user for beat in beats], [0x00, 0x08, 0x10, 0x18, 0x20, 0x28, 0x30, 0x38])
        self.assertEqual([beat.last for beat in beats], [False] * 7 + [True])

    # source: Interface specification of ec_engine, section Ports (s_axis_tuser) and section Ingest
    def test_ingest_beats(self):
        beats = ingest_beats(Group(REBUILD, 5, [17], [self.block]))
        self.assertEqual({beat.user for beat in beats}, {0x2B1})
        self.assertEqual(beats[7].data >> 248, 0xFF)
        self.assertEqual([beat.last for beat in beats], [False] * 7 + [True])

    # source: Interface specification of ec_engine, section Errors
    def test_invalid_slot(self):
        beats = group_beats(Group(ENCODE, 6, [0], [self.block]), self.memory)
        self.assertEqual([beat.user for beat in beats], [0x40, 0x48, 0x50, 0x58, 0x60, 0x68, 0x70, 0x78])
        self.assertEqual([beat.last for beat in beats], [False] * 7 + [True])
        self.assertTrue(all(beat.data is None for beat in beats))

    # source: Interface specification of ec_engine, sections Errors and Decode build (a failed build leaves the slot invalid)
    def test_group_after_failed_build(self):
        self.memory.write_slot(0, encode_slot(24, 8), 8)
        self.memory.write_slot(5, encode_slot(24, 8), 8)
        self.assertTrue(self.memory.build_decode(0, 5, (1 << 9) - 1).error)
        beats = group_beats(Group(REBUILD, 5, [0, 1], [self.block, self.block]), self.memory)
        self.assertEqual([beat.user for beat in beats], [0x40, 0x48, 0x50, 0x58, 0x60, 0x68, 0x70, 0x78])
        self.assertEqual([beat.last for beat in beats], [False] * 7 + [True])

    # source: Interface specification of ec_engine, sections Resets and Errors (a core reset leaves every slot invalid)
    def test_group_after_core_reset(self):
        self.memory.write_slot(1, encode_slot(24, 8), 8)
        self.memory.reset()
        beats = group_beats(Group(ENCODE, 1, [0], [self.block]), self.memory)
        self.assertEqual(len(beats), 8)
        self.assertTrue(all(beat.error for beat in beats))
        self.assertEqual([beat.last for beat in beats], [False] * 7 + [True])

    # source: Interface specification of ec_engine, sections Output and Errors (k is the row count of a valid slot)
    def test_invalid_operation(self):
        self.memory.write_slot(1, encode_slot(24, 8), 8)
        beats = group_beats(Group(INVALID_OPERATION, 1, [0], [self.block]), self.memory)
        self.assertEqual(len(beats), 64)
        self.assertEqual(beats[9].user, 0x49)
        self.assertTrue(all(beat.error for beat in beats))
        self.assertEqual([beat.last for beat in beats], [False] * 63 + [True])

    # source: Interface specification of ec_engine, section Errors (reset geometry d = 24, m = 8)
    def test_strip_index_beyond_code(self):
        self.memory.write_slot(1, encode_slot(24, 8), 8)
        self.assertFalse(any(beat.error for beat in group_beats(Group(ENCODE, 1, [31], [self.block]), self.memory)))
        self.memory.write_geometry(20, 4)
        beats = group_beats(Group(ENCODE, 1, [3, 24], [self.block, self.block]), self.memory)
        self.assertEqual(len(beats), 64)
        self.assertTrue(all(beat.error for beat in beats))

    # source: Interface specification of ec_engine, section Errors, slot write during a group
    def test_collision(self):
        self.memory.write_slot(1, encode_slot(24, 8), 2)
        beats = group_beats(Group(ENCODE, 1, [0], [self.block], collision=5), self.memory)
        self.assertEqual([beat.error for beat in beats], [False] * 10 + [True] * 6)
        beats = group_beats(Group(ENCODE, 1, [0], [self.block], collision=8), self.memory)
        self.assertEqual([beat.error for beat in beats], [False] * 15 + [True])

    # source: Interface specification of ec_engine, section Errors, framing cases
    def test_framing_errors(self):
        good = ingest_beats(Group(ENCODE, 1, [4, 5], [self.block, self.block]))
        self.assertEqual([group.error for group in groups_from_beats(good)], [False])

        changed = list(good)
        changed[3] = Beat(changed[3].data, changed[3].user ^ 0x1, False)
        early = good[:3] + [Beat(good[3].data, good[3].user, True)]
        long = ingest_beats(Group(ENCODE, 1, list(range(32)), [self.block] * 32))
        long = [Beat(beat.data, beat.user, False) for beat in long] + ingest_beats(Group(ENCODE, 1, [2], [self.block]))
        groups = groups_from_beats(changed + early + long)
        self.assertEqual([group.error for group in groups], [True, True, True])
        self.assertEqual([len(group.strips) for group in groups], [2, 1, 32])

        self.memory.write_slot(1, encode_slot(24, 8), 8)
        for group in groups:
            beats = group_beats(group, self.memory)
            self.assertEqual(len(beats), 64)
            self.assertTrue(all(beat.error for beat in beats))
            self.assertTrue(beats[-1].last)


class EngineCounterKnownAnswers(unittest.TestCase):
    # source: Interface specification of ec_engine, core commands, ENGINE_READ
    def test_error_count_stops_at_all_ones(self):
        counters = EngineCounters()
        for _ in range(0x10005):
            counters.count(error=True)
        self.assertEqual(counters.failed, 0xFFFF)
        self.assertEqual(counters.completed, 0x0005)
        self.assertEqual(counters.answer(), 0xFFFF0005)

    def test_completed_count_wraps(self):
        counters = EngineCounters()
        for _ in range(0x10000):
            counters.count(error=False)
        self.assertEqual(counters.answer(), 0)
        counters.count(error=True)
        self.assertEqual(counters.answer(), 0x00010001)

    def test_counted_on_the_tlast_beat(self):
        counters = EngineCounters()
        counters.count_beats([Beat(0, 0x40, False), Beat(0, 0x40, True), Beat(0, 0, True)])
        self.assertEqual(counters.answer(), 0x00010002)

    def test_reset_clears_both(self):
        counters = EngineCounters()
        counters.count(error=True)
        counters.reset()
        self.assertEqual(counters.answer(), 0)

    # source: Interface specification of ec_engine, ring register map, ID
    def test_block_id(self):
        self.assertEqual(BLOCK_ID, 0xEC02)


if __name__ == "__main__":
    unittest.main()
