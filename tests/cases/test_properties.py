import itertools
import os
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import (DELTA_UPDATE, ENCODE, FIELD, REBUILD, CoefficientMemory, Group, apply_matrix,  # noqa: E402
                   delta_update, encode, encode_slot, group_beats, groups_from_beats, ingest_beats, output_stream,
                   rebuild, unpack_word)

SEED = int(os.environ.get("MODEL_TEST_SEED", "155"))

GEOMETRIES = [(24, 8), (28, 4), (31, 1), (16, 8), (1, 8), (5, 3)]


def random_stripe(rng, data_strips, parity_strips, length=256):
    data = [rng.randbytes(length) for _ in range(data_strips)]
    return data + encode(data, parity_strips)


def strip_from_beats(beats, row):
    return b"".join(beat.data.to_bytes(32, "little") for beat in beats if beat.row == row)


class FieldProperties(unittest.TestCase):
    def test_matrix_product_equals_multiply(self):
        for coefficient in range(256):
            columns = FIELD.expand(coefficient)
            for value in range(256):
                self.assertEqual(apply_matrix(columns, value), FIELD.shift_and_add(coefficient, value),
                                 f"{coefficient:#04x} * {value:#04x}")

    def test_inverse_of_every_element(self):
        for value in range(1, 256):
            self.assertEqual(FIELD.multiply(value, FIELD.inverse(value)), 1, f"{value:#04x}")

    def test_field_laws(self):
        rng = random.Random(SEED)
        for _ in range(2000):
            a, b, c = (rng.randrange(256) for _ in range(3))
            self.assertEqual(FIELD.multiply(a, b), FIELD.multiply(b, a))
            self.assertEqual(FIELD.multiply(FIELD.multiply(a, b), c), FIELD.multiply(a, FIELD.multiply(b, c)))
            self.assertEqual(FIELD.multiply(a, b ^ c), FIELD.multiply(a, b) ^ FIELD.multiply(a, c))


class CodeProperties(unittest.TestCase):
    def check_erasure(self, data_strips, parity_strips, failed, stripe):
        memory = CoefficientMemory()
        memory.write_slot(0, encode_slot(data_strips, parity_strips), parity_strips)
        mask = sum(1 << strip for strip in failed)
        result = memory.build_decode(0, 7, mask, data_strips, parity_strips)
        self.assertFalse(result.error, result.reason)
        self.assertEqual(result.rows, len(failed))
        survivors = {strip: stripe[strip] for strip in range(data_strips + parity_strips) if strip not in failed}
        recovered = rebuild(survivors, memory.slot_words(7), memory.rows[7])
        self.assertEqual(recovered, [stripe[strip] for strip in sorted(failed)],
                         f"{data_strips}+{parity_strips} failed {sorted(failed)}")
        return memory

    def test_rebuild_after_erasures(self):
        rng = random.Random(SEED)
        for data_strips, parity_strips in GEOMETRIES:
            stripe = random_stripe(rng, data_strips, parity_strips)
            for _ in range(40):
                count = rng.randint(1, parity_strips)
                failed = rng.sample(range(data_strips + parity_strips), count)
                self.check_erasure(data_strips, parity_strips, failed, stripe)

    def test_rebuild_every_erasure_of_a_small_code(self):
        rng = random.Random(SEED)
        stripe = random_stripe(rng, 4, 3, length=16)
        for count in range(1, 4):
            for failed in itertools.combinations(range(7), count):
                self.check_erasure(4, 3, list(failed), stripe)

    def test_rebuild_worst_cases(self):
        rng = random.Random(SEED)
        stripe = random_stripe(rng, 24, 8)
        self.check_erasure(24, 8, list(range(8)), stripe)
        self.check_erasure(24, 8, list(range(16, 24)), stripe)
        self.check_erasure(24, 8, list(range(24, 32)), stripe)
        self.check_erasure(24, 8, [0, 5, 11, 23, 24, 27, 30, 31], stripe)

    def test_unused_parities_have_zero_words(self):
        rng = random.Random(SEED)
        for data_strips, parity_strips in GEOMETRIES:
            for _ in range(8):
                failed = rng.sample(range(data_strips + parity_strips), rng.randint(1, parity_strips))
                failed_data = [strip for strip in failed if strip < data_strips]
                surviving_rows = [row for row in range(parity_strips) if data_strips + row not in failed]
                unused = surviving_rows[len(failed_data):]
                memory = CoefficientMemory()
                memory.write_slot(0, encode_slot(data_strips, parity_strips), parity_strips)
                memory.build_decode(0, 1, sum(1 << strip for strip in failed), data_strips, parity_strips)
                words = memory.slot_words(1)
                for row in unused:
                    self.assertEqual(words[data_strips + row], 0, f"{data_strips}+{parity_strips} {failed}")
                for strip in failed:
                    self.assertEqual(words[strip], 0)

    def test_delta_update_equals_encode(self):
        rng = random.Random(SEED)
        for data_strips, parity_strips in GEOMETRIES:
            limit = min(data_strips, (32 - parity_strips) // 2)
            for _ in range(10):
                data = [rng.randbytes(256) for _ in range(data_strips)]
                parities = encode(data, parity_strips)
                changes = []
                for index in rng.sample(range(data_strips), rng.randint(1, limit)):
                    new = rng.randbytes(256)
                    changes.append((index, data[index], new))
                    data[index] = new
                self.assertEqual(delta_update(parities, changes, data_strips), encode(data, parity_strips))

    def test_delta_update_group(self):
        rng = random.Random(SEED)
        data = [rng.randbytes(256) for _ in range(24)]
        parities = encode(data, 8)
        strips = []
        blocks = []
        for index in rng.sample(range(24), 12):
            new = rng.randbytes(256)
            strips += [index, index]
            blocks += [data[index], new]
            data[index] = new
        strips += list(range(24, 32))
        blocks += parities
        memory = CoefficientMemory()
        memory.write_slot(3, encode_slot(24, 8), 8)
        beats = group_beats(Group(DELTA_UPDATE, 3, strips, blocks), memory)
        expected = encode(data, 8)
        self.assertEqual([strip_from_beats(beats, row) for row in range(8)], expected)


class DecodeBuildErrors(unittest.TestCase):
    def setUp(self):
        self.memory = CoefficientMemory()
        self.memory.write_slot(0, encode_slot(24, 8), 8)
        self.memory.write_slot(4, encode_slot(24, 8), 8)
        self.block = bytes(256)

    def check_error(self, reason, source, target, mask, data_strips=24, parity_strips=8):
        result = self.memory.build_decode(source, target, mask, data_strips, parity_strips)
        self.assertTrue(result.error, f"mask {mask:#010x}")
        self.assertTrue(result.reason.startswith(reason), result.reason)
        self.assertFalse(self.memory.valid[target])

        # a rebuild group on the invalid slot still ends with TLAST and the error bit
        beats = group_beats(Group(REBUILD, target, [0], [self.block]), self.memory)
        self.assertEqual(len(beats), 8)
        self.assertTrue(all(beat.error for beat in beats))
        self.assertEqual([beat.last for beat in beats], [False] * 7 + [True])

    def test_no_failure(self):
        self.check_error("no failed strip", 0, 4, 0)

    def test_more_failures_than_parities(self):
        self.check_error("more failures", 0, 4, 0x1FF)
        self.check_error("more failures", 0, 4, 0x0F, 24, 3)

    def test_strip_beyond_code(self):
        self.check_error("failed strip beyond", 0, 4, 1 << 31, 20, 8)
        self.check_error("failed strip beyond", 0, 4, 1 << 28, 24, 4)

    def test_target_is_source(self):
        self.check_error("target is the source", 4, 4, 0x1)

    def test_missing_pivot(self):
        # the source column of strip 3 is zero on the first surviving parity and nonzero on an unused one, so the build
        # must fail although another row could pivot
        words = encode_slot(24, 8)
        words[3] = 0x0000_0000_0000_5A00
        self.memory.write_slot(0, words, 8)
        self.check_error("no pivot", 0, 4, 1 << 3)

    def test_error_after_valid_build(self):
        self.assertFalse(self.memory.build_decode(0, 5, 0x3, 24, 8).error)
        self.assertTrue(self.memory.valid[5])
        self.check_error("no failed strip", 0, 5, 0)

    def test_success_is_valid(self):
        for mask in (0x1, 0x8000_0000, 0xFF00_0000, 0x0000_00FF, 0x8100_8001):
            result = self.memory.build_decode(0, 6, mask, 24, 8)
            self.assertFalse(result.error, f"mask {mask:#010x}")
            self.assertEqual((self.memory.valid[6], self.memory.rows[6]), (True, bin(mask).count("1")))


class StreamProperties(unittest.TestCase):
    def test_beat_order_and_tlast(self):
        rng = random.Random(SEED)
        memory = CoefficientMemory()
        for slot, (data_strips, parity_strips) in enumerate(GEOMETRIES):
            memory.write_slot(slot, encode_slot(data_strips, parity_strips), parity_strips)
        groups = []
        for _ in range(6):
            slot = rng.randrange(len(GEOMETRIES))
            data_strips, parity_strips = GEOMETRIES[slot]
            strips = rng.sample(range(data_strips), rng.randint(1, data_strips))
            groups.append(Group(ENCODE, slot, strips, [rng.randbytes(256) for _ in strips]))
        beats = output_stream(groups, memory)

        position = 0
        for group in groups:
            rows = memory.rows[group.slot]
            chunk = beats[position:position + 8 * rows]
            position += 8 * rows
            self.assertEqual([(beat.offset, beat.row) for beat in chunk],
                             [(offset, row) for offset in range(8) for row in range(rows)])
            self.assertEqual([beat.last for beat in chunk], [False] * (8 * rows - 1) + [True])
            expected = encode_slot(*GEOMETRIES[group.slot])
            for row in range(rows):
                total = 0
                for strip, block in zip(group.strips, group.data):
                    coefficient = unpack_word(expected[strip])[row]
                    total ^= int.from_bytes(bytes(FIELD.multiply(coefficient, byte) for byte in block), "little")
                self.assertEqual(int.from_bytes(strip_from_beats(chunk, row), "little"), total)
        self.assertEqual(position, len(beats))

    def test_rebuild_through_the_ports(self):
        rng = random.Random(SEED)
        memory = CoefficientMemory()
        memory.write_slot(0, encode_slot(24, 8), 8)
        stripe = random_stripe(rng, 24, 8)
        for target in range(1, 8):
            failed = sorted(rng.sample(range(32), rng.randint(1, 8)))
            self.assertFalse(memory.build_decode(0, target, sum(1 << strip for strip in failed)).error)
            survivors = [strip for strip in range(32) if strip not in failed]
            rng.shuffle(survivors)
            beats = ingest_beats(Group(REBUILD, target, survivors, [stripe[strip] for strip in survivors]))
            output = output_stream(groups_from_beats(beats), memory)
            self.assertEqual(len(output), 8 * len(failed))
            self.assertEqual([strip_from_beats(output, row) for row in range(len(failed))],
                             [stripe[strip] for strip in failed])

    def test_ingest_round_trip(self):
        rng = random.Random(SEED)
        strips = rng.sample(range(32), 32)
        blocks = [rng.randbytes(256) for _ in strips]
        beats = ingest_beats(Group(REBUILD, 7, strips, blocks))
        self.assertEqual(len(beats), 256)
        self.assertEqual([beat.last for beat in beats], [False] * 255 + [True])
        for position, (strip, block) in enumerate(zip(strips, blocks)):
            chunk = beats[8 * position:8 * position + 8]
            self.assertEqual({beat.user for beat in chunk}, {strip | 7 << 5 | REBUILD << 8})
            self.assertEqual(b"".join(beat.data.to_bytes(32, "little") for beat in chunk), block)


if __name__ == "__main__":
    unittest.main()
