import math
import os
import sys
import unittest
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import icdf_table  # noqa: E402
import tse_model as model  # noqa: E402


def null_base():
    return [0] * (model.LAYERS * model.COLUMNS)


def random_base(seed):
    base = []
    state = seed
    for index in range(model.LAYERS * model.COLUMNS):
        state = (state * 6364136223846793005 + 1442695040888963407) & model.MASK64
        base.append(model.base_entry(index % 29 != 5, state >> 59))
    return base


class NoiseTest(unittest.TestCase):

    def test_threefry_known_answers(self):
        mask = model.MASK32
        self.assertEqual(model.threefry_2x32(0, 0, 0), (0x9D1C5EC6, 0x8BD50731))
        self.assertEqual(model.threefry_2x32((mask << 32) | mask, mask, mask), (0xFD36D048, 0x2D17272C))
        self.assertEqual(model.threefry_2x32(0x0370734413198A2E, 0x243F6A88, 0x85A308D3), (0xBA3E4725, 0xF27D669E))

    def test_six_sigma_accuracy(self):
        # Octave k < 31 holds the h with k leading zeros in h[62:31], probability 2^-(k+1). Octave 31 also takes
        # every h with 32 or more, so it weighs 2^-31. Weights are in units of 2^-43 per table cell and g value.
        magnitudes = []
        for octave in range(32):
            weight = 2 ** (31 - octave) if octave < 31 else 2
            for segment in range(8):
                for fraction in range(256):
                    magnitudes.append((icdf_table.magnitude(8 * octave + segment, fraction), weight))
        self.assertEqual(sum(weight for _, weight in magnitudes), 2 ** 43)

        for step in range(1, 25):
            threshold = 0.25 * step
            tail = sum(weight for mag, weight in magnitudes if mag >= threshold * 1024) / 2 ** 43
            normal = math.erfc(threshold / math.sqrt(2))
            with self.subTest(threshold=threshold):
                self.assertLessEqual(abs(tail / normal - 1), 0.02)

    def test_lane_count_does_not_change_llrs(self):
        for seed, scale in ((0x0123456789ABCDEF, 900), (0xFFFFFFFFFFFFFFFF, 4000), (7, 65535)):
            samples = model.noise(seed)
            direct = [model.quantize(negative, mag, scale) for negative, mag in samples]
            for lanes in (4, 5, 6):
                with self.subTest(seed=seed, lanes=lanes):
                    self.assertEqual(model.llrs(seed, scale, lanes), direct)
                    self.assertEqual(len(model.lane_outputs(seed, scale, lanes)), model.load_cycles(lanes))

    def test_quantizer_limits(self):
        self.assertEqual(model.quantize(0, 0, 0), 6)
        self.assertEqual(model.quantize(1, 8191, 65535), -15)
        self.assertEqual(model.quantize(0, 8191, 65535), 15)
        self.assertEqual(model.quantize(1, 1024, 1536), 0)     # 6 - 6 = 0
        self.assertEqual(model.quantize(1, 1024, 1664), 0)     # 6 - 6.5 rounds up
        self.assertEqual(model.quantize(1, 1024, 1700), -1)


class DecoderTest(unittest.TestCase):

    def test_noiseless_frame_stops_in_iteration_one(self):
        code = model.Code(random_base(1))
        result = model.decode(model.llrs(0x5EED, 0), code, 10, 1, 1)
        self.assertTrue(result.decoded)
        self.assertTrue(result.stopped_early)
        self.assertEqual(result.iterations, 1)
        self.assertEqual(model.frame_cycles(result.iterations), 256 + 168)

    def test_saturation_limits(self):
        # Columns 0 and 1 with shift 0 in every layer, so each layer doubles the posterior until it clamps.
        base = null_base()
        for layer in range(model.LAYERS):
            base[32 * layer] = model.base_entry(True, 0)
            base[32 * layer + 1] = model.base_entry(True, 0)
        code = model.Code(base)
        for sign in (1, -1):
            channel = [sign * 15] * 64 + [0] * (model.N - 64)
            result = model.decode(channel, code, 2, 0, 0, trace=True)
            with self.subTest(sign=sign):
                self.assertEqual([p[0] for p in result.layer_posteriors[:3]], [sign * 30, sign * 60, sign * 63])
                self.assertEqual(result.layer_posteriors[3][:64], [sign * 63] * 64)

        code = model.Code(random_base(2))
        result = model.decode(model.llrs(3, 700), code, 8, 0, 0, trace=True)
        values = [p for layer in result.layer_posteriors for p in layer]
        self.assertEqual(max(values), 63)
        self.assertGreaterEqual(min(values), -63)
        for layer_states in result.states:
            for state in layer_states:
                self.assertTrue(0 <= state.min1 <= state.min2 <= model.MESSAGE_MAX)

    def test_two_column_check(self):
        # Check c of layer 0 joins nodes c and 32 + c. Min1 = 3 at column 0, min2 = 7, offset 1, parity 1.
        base = null_base()
        base[0] = model.base_entry(True, 0)
        base[1] = model.base_entry(True, 0)
        channel = [3] * 32 + [-7] * 32 + [5] * (model.N - 64)
        result = model.decode(channel, model.Code(base), 2, 1, 0, trace=True)
        after_first = result.layer_posteriors[0]
        self.assertEqual(after_first[:32], [3 - 6] * 32)
        self.assertEqual(after_first[32:64], [-7 + 2] * 32)
        self.assertEqual(result.posteriors[2], result.posteriors[1])
        self.assertEqual(result.posteriors[2][64:], [5] * (model.N - 64))

    def test_check_with_one_valid_column(self):
        # A single column gets min(63 - OFFSET, 31) whatever its sign, and the null columns pass through.
        base = null_base()
        base[32 * 2 + 4] = model.base_entry(True, 9)
        channel = [(n % 11) - 5 for n in range(model.N)]
        result = model.decode(channel, model.Code(base), 1, 15, 0)
        expected = list(channel)
        for c in range(32):
            v = 32 * 4 + (c + 9) % 32
            expected[v] = channel[v] + model.MESSAGE_MAX
        self.assertEqual(result.posteriors[1], expected)

        # Column 0 with |Q| = 63 leaves m1 and m2 at their start values and idx at 0, so it gets min2.
        base = null_base()
        base[32] = model.base_entry(True, 3)
        channel = [-63] * 32 + [0] * (model.N - 32)
        result = model.decode(channel, model.Code(base), 1, 15, 0)
        self.assertEqual(result.posteriors[1][:32], [-63 + model.MESSAGE_MAX] * 32)

    def test_early_stop_waits_for_unchanged_layers(self):
        # S satisfies every check at the start of iteration 3, but layers 0 to 2 still change a decision.
        code = model.Code(random_base(5))
        result = model.decode(model.llrs(60, 700), code, 10, 1, 1)
        self.assertTrue(result.satisfied_at_start[2])
        self.assertTrue(result.changed[2])
        self.assertTrue(result.stopped_early)
        self.assertEqual(result.iterations, 5)
        self.assertFalse(result.changed[4])

    def test_history_only_reads_own_frame(self):
        code = model.Code(random_base(3))
        for limit in (1, 2, 3):
            result = model.decode(model.llrs(11, 1000), code, limit, 1, 0)
            self.assertEqual(len(result.decisions), limit + 1)
            if limit == 1:
                self.assertEqual(result.oscillation, 0)


class RecordTest(unittest.TestCase):

    def setUp(self):
        self.code = model.Code(random_base(4))
        self.seed = 0x0BADC0FFEE
        self.result = model.decode(model.llrs(self.seed, 1000), self.code, 4, 1, 1)
        self.record = model.capture_record(self.seed, 1000, 4, self.result)

    def test_signature_is_zlib_crc32(self):
        self.assertTrue(self.result.captured)
        data = b"".join(word.to_bytes(8, "little") for word in self.record[4:20] + self.record[2:4])
        self.assertEqual(len(data), 144)
        self.assertEqual(model.signature(self.record), zlib.crc32(data))
        self.assertEqual(self.record[0] & model.MASK32, zlib.crc32(data))
        self.assertEqual(self.result.signature, zlib.crc32(data))
        self.assertEqual(model.crc32(b"123456789"), 0xCBF43926)

    def test_capture_record_fields(self):
        head = self.record[0]
        self.assertEqual(model.record_field(head, 32, 16), 1000)
        self.assertEqual(model.record_field(head, 48, 6), 4)
        self.assertEqual(model.record_field(head, 54, 2), model.KIND_CAPTURE)
        self.assertEqual(head >> 56, 0)
        self.assertEqual(self.record[1], self.seed)
        self.assertEqual(self.record[2] | (self.record[3] << 64), self.result.unsatisfied)

    def test_log_beats(self):
        beats = model.log_beats(self.record, 5)
        self.assertEqual(len(beats), 11)
        self.assertEqual(beats[0], (0x54534531 << 96) | (10 << 88) | (0 << 80) | (5 << 72))
        self.assertEqual(beats[1] & model.MASK64, self.record[0] | (5 << 56))
        self.assertEqual(beats[1] >> 64, self.record[1])
        self.assertEqual(beats[10] >> 64, self.record[19])
        replay = model.replay_record(0x12345678, 9, 700, 10, 0x8001, 16, 31079)
        self.assertEqual(model.log_beats(replay, 7)[0], (0x54534531 << 96) | (2 << 88) | (1 << 80) | (7 << 72))

    def test_occurrence_table(self):
        table = model.OccurrenceTable()
        self.assertEqual(table.update(0xAABBCC11, 700), "fill")
        self.assertEqual(table.update(0xAABBCC11, 800), "hit")
        self.assertEqual(table.update(0x00BBCC11, 900), "collision")
        self.assertEqual(table.entries[0x11], (1 << 63) | (0xAABBCC << 39) | (2 << 16) | 700)
        self.assertEqual(table.collisions, 1)
        table.entries[0x22] = (1 << 63) | (0x000001 << 39) | (model.COUNT_LIMIT << 16) | 5
        self.assertEqual(table.update(0x00000122, 6), "hit")
        self.assertEqual((table.entries[0x22] >> 16) & model.COUNT_LIMIT, model.COUNT_LIMIT)

    def test_cycle_counts(self):
        self.assertEqual(model.frame_cycles(10), 1936)
        self.assertEqual(model.frame_cycles(10, 5), 205 + 1680)
        self.assertEqual(model.frame_cycles(10, 6), 171 + 1680)
        self.assertEqual(model.replay_cycles([1936, 1768]), 1936 + 1768 + 105)


if __name__ == "__main__":
    unittest.main()
