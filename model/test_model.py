#!/usr/bin/env python3
import os
import random
import re
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import astc_partition
import gen_vectors
import psu_model as model

PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "psu_pkg.sv")


def random_block(rng):
    return [[rng.getrandbits(8) for _ in range(model.CHANNELS)] for _ in range(model.TEXELS)]


def relabel(word, mapping):
    return model.pack_labels([mapping[label] for label in model.unpack_labels(word)])


class PatternTest(unittest.TestCase):

    def test_hash_matches_multiply_form(self):
        # The three add-shift steps multiply by (1 - 2^17)(1 + 2^7)(1 + 2^4) = 0xEEDE0891 mod 2^32.
        rng = random.Random(1)
        for value in [0, 1, 1024, 1025, 0xFFFFFFFF] + [rng.getrandbits(32) for _ in range(2000)]:
            expected = value ^ (value >> 15)
            expected = (expected * 0xEEDE0891) & 0xFFFFFFFF
            expected ^= expected >> 5
            expected = (expected + (expected << 16)) & 0xFFFFFFFF
            expected ^= expected >> 7
            expected ^= expected >> 3
            expected = (expected ^ (expected << 6)) & 0xFFFFFFFF
            expected ^= expected >> 17
            self.assertEqual(astc_partition.hash52(value), expected)

    def test_seed_1_of_two_partitions_by_hand(self):
        # hash52(1025) = 0xa49f9dea. Seed 1025 is odd with bit 1 clear, so both
        # shifts are 5. Nibbles 10, 14, 13, 9 square to 100, 196, 169, 81 and
        # shift to 3, 6, 5, 2. With doubled coordinates this gives
        # a = 6x + 12y + 62 and b = 10x + 4y + 39, both mod 64.
        self.assertEqual(astc_partition.hash52(1025), 0xA49F9DEA)
        expected = []
        for t in range(model.TEXELS):
            x, y = t % 4, t // 4
            a = (6 * x + 12 * y + 62) & 63
            b = (10 * x + 4 * y + 39) & 63
            expected.append(0 if a >= b else 1)
        self.assertEqual(astc_partition.pattern(1, 2), expected)
        self.assertEqual(expected[:4], [0, 1, 1, 0])

    def test_seed_0_of_two_partitions_is_flat(self):
        # hash52(1024) = 0xbd3d4343. The x and y coefficients all shift to 0,
        # a = 53 and b = 16 at every texel, so every texel is partition 0.
        self.assertEqual(astc_partition.hash52(1024), 0xBD3D4343)
        self.assertEqual(model.pattern_table(2)[0], 0)

    def test_table_values_below_k(self):
        for k in model.PARTITION_COUNTS:
            table = model.pattern_table(k)
            self.assertEqual(len(table), model.SEEDS)
            for word in table:
                self.assertTrue(0 <= word < 1 << 32)
                self.assertTrue(all(label < k for label in model.unpack_labels(word)))
            self.assertTrue(any(len(set(model.unpack_labels(word))) == k for word in table))


class ClusterTest(unittest.TestCase):

    def test_flat_block_labels_zero(self):
        rng = random.Random(2)
        colours = [[0] * 4, [255] * 4] + [[rng.getrandbits(8) for _ in range(4)] for _ in range(10)]
        for colour in colours:
            texels = [list(colour) for _ in range(model.TEXELS)]
            self.assertEqual(model.label_sets(texels), [0, 0, 0])

    def test_two_colours_by_hand(self):
        black, white = [0, 0, 0, 0], [255, 255, 255, 255]
        labels = [0, 1] * 8
        labels[15] = 1
        texels = [list(white if label else black) for label in labels]
        self.assertEqual(model.cluster(texels, 2), labels)

    def test_tie_goes_to_lower_cluster(self):
        texels = [[10, 0, 0, 0]] * model.TEXELS
        centroids = [[0, 0, 0, 0], [20, 0, 0, 0], [10, 10, 0, 0]]
        self.assertEqual(model.assign(texels, centroids), [0] * model.TEXELS)

    def test_update_truncates_and_keeps_empty(self):
        texels = [[1, 2, 255, 0]] * 8 + [[2, 3, 254, 0]] * 8
        labels = [0] * 9 + [2] * 7
        centroids = [[9, 9, 9, 9], [7, 7, 7, 7], [5, 5, 5, 5]]
        result = model.update(texels, labels, centroids)
        self.assertEqual(result[0], [(8 * 1 + 2) // 9, (8 * 2 + 3) // 9, (8 * 255 + 254) // 9, 0])
        self.assertEqual(result[1], [7, 7, 7, 7])
        self.assertEqual(result[2], [2, 3, 254, 0])

    def test_labels_below_k(self):
        rng = random.Random(3)
        for _ in range(50):
            for c, word in enumerate(model.label_sets(random_block(rng))):
                self.assertTrue(all(label < c + 2 for label in model.unpack_labels(word)))


class ScoreTest(unittest.TestCase):

    def test_own_pattern_scores_zero(self):
        rng = random.Random(4)
        for k in model.PARTITION_COUNTS:
            table = model.pattern_table(k)
            for seed in range(model.SEEDS):
                self.assertEqual(model.score(table[seed], table[seed]), 0)
            for seed in rng.sample(range(model.SEEDS), 20):
                mapping = list(range(k))
                rng.shuffle(mapping)
                self.assertEqual(model.table_mismatches(relabel(table[seed], mapping), k)[seed], 0)

    def test_block_coloured_by_pattern_scores_zero(self):
        # Texels 0 and 15 are both in partition 0 of seed 1, so the clusters start equal
        # and the split found comes out with its labels swapped.
        colours = [[0, 0, 0, 0], [255, 255, 255, 255]]
        texels = [list(colours[p]) for p in astc_partition.pattern(1, 2)]
        labels, record = model.search(0x1234, model.pack_block(texels))
        self.assertEqual(labels[0], relabel(model.pattern_table(2)[1], [1, 0]))
        tag, results = model.unpack_record(record)
        self.assertEqual(tag, 0x1234)
        self.assertEqual(results[0][0][0], 0)
        self.assertEqual(model.table_mismatches(labels[0], 2)[1], 0)

    def test_permutation_invariance(self):
        rng = random.Random(5)
        for _ in range(300):
            labels = rng.getrandbits(32)
            pattern = rng.getrandbits(32)
            mapping = list(range(4))
            rng.shuffle(mapping)
            self.assertEqual(model.score(relabel(labels, mapping), pattern), model.score(labels, pattern))
            self.assertEqual(model.score(labels, relabel(pattern, mapping)), model.score(labels, pattern))

    def test_table_scores_match_24_relabelings(self):
        rng = random.Random(6)
        for _ in range(4):
            words = model.label_sets(random_block(rng))
            for c, k in enumerate(model.PARTITION_COUNTS):
                table = model.pattern_table(k)
                fast = model.table_mismatches(words[c], k)
                self.assertEqual(fast, [model.score(words[c], pattern) for pattern in table])

    def test_best_seeds_ties_to_lower_seed(self):
        for k in model.PARTITION_COUNTS:
            table = model.pattern_table(k)
            zero_seeds = [seed for seed in range(model.SEEDS) if len(set(model.unpack_labels(table[seed]))) == 1]
            self.assertGreaterEqual(len(zero_seeds), model.LIST_DEPTH)
            self.assertEqual(model.best_seeds(0, k), [(0, seed) for seed in zero_seeds[:4]])
        rng = random.Random(7)
        for _ in range(20):
            words = model.label_sets(random_block(rng))
            for c, k in enumerate(model.PARTITION_COUNTS):
                best = model.best_seeds(words[c], k)
                mismatches = model.table_mismatches(words[c], k)
                self.assertEqual(best, sorted(best))
                worst = best[-1]
                self.assertFalse(any((m, s) < worst and (m, s) not in best for s, m in enumerate(mismatches)))


class VectorTest(unittest.TestCase):

    def test_case_files_up_to_date(self):
        for name, text in gen_vectors.case_files().items():
            with open(os.path.join(gen_vectors.CASES, name)) as handle:
                self.assertEqual(handle.read(), text, name)


class LayoutTest(unittest.TestCase):

    def test_record_round_trip(self):
        rng = random.Random(8)
        for _ in range(200):
            tag = rng.getrandbits(16)
            results = [[(rng.randrange(17), rng.getrandbits(10)) for _ in range(4)] for _ in range(3)]
            record = model.pack_record(tag, results)
            self.assertLess(record, 1 << model.RECORD_BITS)
            self.assertEqual(model.unpack_record(record), (tag, results))
            for c in range(3):
                for e in range(4):
                    low = 16 + 60 * c + 15 * e
                    mismatch, seed = results[c][e]
                    self.assertEqual((record >> low) & 0x3FF, seed)
                    self.assertEqual((record >> (low + 10)) & 0x1F, mismatch)

    def test_block_round_trip(self):
        rng = random.Random(9)
        texels = random_block(rng)
        block = model.pack_block(texels)
        self.assertEqual(model.unpack_block(block), texels)
        self.assertEqual((block >> (32 * 5 + 8)) & 0xFF, texels[5][1])

    def test_load_beats(self):
        beats = model.load_beats()
        self.assertEqual(len(beats), 192)
        for n, (tag, data) in enumerate(beats):
            table, group = divmod(n, 64)
            self.assertEqual(tag, (table << 8) | group)
            patterns = model.pattern_table(table + 2)
            for j in range(4):
                word = (data >> (128 * j)) & ((1 << 128) - 1)
                w = 4 * group + j
                for lane in range(4):
                    self.assertEqual((word >> (32 * lane)) & 0xFFFFFFFF, patterns[4 * w + lane])

    def test_constants_match_package(self):
        with open(PACKAGE) as handle:
            text = handle.read()
        values = {name: int(value) for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
        for name in ["TEXELS", "CHANNEL_BITS", "TEXEL_BITS", "TAG_BITS", "SEED_BITS",
                     "MISMATCH_BITS", "LIST_DEPTH", "WORD_BITS", "WORDS", "ITERATIONS"]:
            self.assertEqual(values[name], getattr(model, name), name)
        self.assertEqual(model.BLOCK_BITS, values["TEXELS"] * values["TEXEL_BITS"])
        self.assertEqual(model.LABEL_BITS, 2 * values["TEXELS"])
        self.assertEqual(model.ENTRY_BITS, values["MISMATCH_BITS"] + values["SEED_BITS"])
        self.assertEqual(model.RESULT_BITS, values["LIST_DEPTH"] * model.ENTRY_BITS)
        self.assertEqual(model.RECORD_BITS, values["TAG_BITS"] + 3 * model.RESULT_BITS)
        starts = re.findall(r"(\d+):\s*return\s+(\d+);", text)
        self.assertEqual([int(texel) for _, texel in starts], list(model.INITIAL_TEXELS[:3]))
        self.assertRegex(text, r"default:\s*return\s+%d;" % model.INITIAL_TEXELS[3])


if __name__ == "__main__":
    unittest.main()
