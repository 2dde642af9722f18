#!/usr/bin/env python3
import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import astc_partition

# SIZES AND FIELDS
TEXELS = 16
CHANNELS = 4
CHANNEL_BITS = 8
TEXEL_BITS = 32
BLOCK_BITS = TEXELS * TEXEL_BITS
TAG_BITS = 16
LABEL_BITS = 2 * TEXELS
SEED_BITS = 10
MISMATCH_BITS = 5
ENTRY_BITS = MISMATCH_BITS + SEED_BITS
LIST_DEPTH = 4
RESULT_BITS = LIST_DEPTH * ENTRY_BITS
RECORD_BITS = TAG_BITS + 3 * RESULT_BITS
WORD_BITS = 128
WORDS = 256
PATTERNS_PER_WORD = 4
WORDS_PER_BEAT = 4
GROUPS = WORDS // WORDS_PER_BEAT
SEEDS = 1024

# CLUSTERING
ITERATIONS = 3
INITIAL_TEXELS = (0, 15, 5, 10)
PARTITION_COUNTS = (2, 3, 4)   # k code c is k - 2

PERMUTATIONS = list(itertools.permutations(range(4)))


# BLOCKS AND TEXELS

def unpack_block(block):
    """Texels of a 512-bit block as lists [R, G, B, A]."""
    texels = []
    for t in range(TEXELS):
        word = (block >> (TEXEL_BITS * t)) & 0xFFFFFFFF
        texels.append([(word >> (CHANNEL_BITS * c)) & 0xFF for c in range(CHANNELS)])
    return texels


def pack_block(texels):
    block = 0
    for t, texel in enumerate(texels):
        for c, value in enumerate(texel):
            block |= (value & 0xFF) << (TEXEL_BITS * t + CHANNEL_BITS * c)
    return block


def pack_labels(labels):
    word = 0
    for t, label in enumerate(labels):
        word |= label << (2 * t)
    return word


def unpack_labels(word):
    return [(word >> (2 * t)) & 3 for t in range(TEXELS)]


# CLUSTERING

def distance(texel, centroid):
    return sum(abs(texel[c] - centroid[c]) for c in range(CHANNELS))


def assign(texels, centroids, iteration=None, trace=None):
    labels = []
    for t, texel in enumerate(texels):
        distances = [distance(texel, centroid) for centroid in centroids]
        nearest = min(distances)
        label = distances.index(nearest)
        labels.append(label)
        if trace is not None:
            tied = [i for i, d in enumerate(distances) if d == nearest]
            if len(tied) > 1:
                distinct = len({tuple(centroids[i]) for i in tied}) > 1
                trace.append(("tie", iteration, t, tuple(tied), distinct))
    return labels


def update(texels, labels, centroids, iteration=None, trace=None):
    result = []
    for i, centroid in enumerate(centroids):
        members = [texels[t] for t in range(TEXELS) if labels[t] == i]
        if not members:
            if trace is not None:
                trace.append(("empty", iteration, i))
            result.append(list(centroid))
            continue
        count = len(members)
        result.append([sum(member[c] for member in members) // count for c in range(CHANNELS)])
    return result


def cluster(texels, k, trace=None):
    """Labels of the 16 texels after three k-means iterations.

    A trace list, where given, collects the events that the vector search looks
    for: ("tie", assignment, texel, clusters, centroids differ),
    ("empty", update, cluster) and ("equal_start", 0).
    """
    centroids = [list(texels[INITIAL_TEXELS[i]]) for i in range(k)]
    if trace is not None and len({tuple(c) for c in centroids}) < k:
        trace.append(("equal_start", 0))

    for iteration in range(ITERATIONS):
        labels = assign(texels, centroids, iteration, trace)
        centroids = update(texels, labels, centroids, iteration, trace)

    return assign(texels, centroids, ITERATIONS, trace)


def label_sets(texels, trace=None):
    """Label words for k = 2, 3 and 4."""
    return [pack_labels(cluster(texels, k, trace)) for k in PARTITION_COUNTS]


# PATTERN TABLES

_tables = {}


def pattern_table(k):
    if k not in _tables:
        _tables[k] = astc_partition.table(k)
    return _tables[k]


def distinct_patterns(k):
    """Distinct patterns of table k as partition masks, and the index of each seed's."""
    key = ("distinct", k)
    if key not in _tables:
        words = sorted(set(pattern_table(k)))
        index = {word: n for n, word in enumerate(words)}
        _tables[key] = ([partition_masks(word) for word in words], [index[word] for word in pattern_table(k)])
    return _tables[key]


def partition_masks(word):
    masks = [0, 0, 0, 0]
    for t in range(TEXELS):
        masks[(word >> (2 * t)) & 3] |= 1 << t
    return masks


# SCORING

def score(label_word, pattern_word):
    """Mismatch under the best of the 24 relabelings."""
    overlap = [[0] * 4 for _ in range(4)]
    for t in range(TEXELS):
        i = (label_word >> (2 * t)) & 3
        j = (pattern_word >> (2 * t)) & 3
        overlap[i][j] += 1
    best = max(sum(overlap[i][p[i]] for i in range(4)) for p in PERMUTATIONS)
    return TEXELS - best


def table_mismatches(label_word, k):
    """Mismatch of every seed of table k.

    Labels and patterns of table k both stay below k, so rows and columns at
    k and above are zero and the permutations of range(k) give the same
    maximum as all 24. The tests hold this to score().
    """
    label_masks = partition_masks(label_word)[:k]
    permutations = list(itertools.permutations(range(k)))
    patterns, seed_pattern = distinct_patterns(k)
    distinct = []
    for masks in patterns:
        overlap = [[(label_masks[i] & masks[j]).bit_count() for j in range(k)] for i in range(k)]
        best = max(sum(overlap[i][p[i]] for i in range(k)) for p in permutations)
        distinct.append(TEXELS - best)
    return [distinct[n] for n in seed_pattern]


def best_seeds(label_word, k):
    """The four (mismatch, seed) pairs with the smallest key, best first."""
    mismatches = table_mismatches(label_word, k)
    return sorted((mismatch, seed) for seed, mismatch in enumerate(mismatches))[:LIST_DEPTH]


# RECORDS

def pack_result(entries):
    result = 0
    for e, (mismatch, seed) in enumerate(entries):
        result |= ((mismatch << SEED_BITS) | seed) << (ENTRY_BITS * e)
    return result


def pack_record(tag, results):
    """results[c] holds four (mismatch, seed) entries for k code c."""
    record = tag & 0xFFFF
    for c, entries in enumerate(results):
        record |= pack_result(entries) << (TAG_BITS + RESULT_BITS * c)
    return record


def unpack_record(record):
    tag = record & 0xFFFF
    results = []
    for c in range(len(PARTITION_COUNTS)):
        result = (record >> (TAG_BITS + RESULT_BITS * c)) & ((1 << RESULT_BITS) - 1)
        entries = []
        for e in range(LIST_DEPTH):
            entry = (result >> (ENTRY_BITS * e)) & ((1 << ENTRY_BITS) - 1)
            entries.append((entry >> SEED_BITS, entry & ((1 << SEED_BITS) - 1)))
        results.append(entries)
    return tag, results


def search(tag, block):
    """Label words and seed record of one block."""
    texels = unpack_block(block)
    labels = label_sets(texels)
    results = [best_seeds(labels[c], k) for c, k in enumerate(PARTITION_COUNTS)]
    return labels, pack_record(tag, results)


# LOAD BEATS

def table_words(k):
    patterns = pattern_table(k)
    words = []
    for w in range(WORDS):
        word = 0
        for j in range(PATTERNS_PER_WORD):
            word |= patterns[PATTERNS_PER_WORD * w + j] << (LABEL_BITS * j)
        words.append(word)
    return words


def load_beats():
    """(tag, data) of the 192 boot load beats, table 0 first."""
    beats = []
    for table, k in enumerate(PARTITION_COUNTS):
        words = table_words(k)
        for group in range(GROUPS):
            data = 0
            for j in range(WORDS_PER_BEAT):
                data |= words[WORDS_PER_BEAT * group + j] << (WORD_BITS * j)
            beats.append(((table << 8) | group, data))
    return beats


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the partition-seed search.")
    commands = parser.add_subparsers(dest="command", required=True)

    record_parser = commands.add_parser("record", help="labels and seed record of one block")
    record_parser.add_argument("block", help="512-bit block in hex, texel 15 first")
    record_parser.add_argument("--tag", default="0", help="16-bit tag in hex")

    pattern_parser = commands.add_parser("pattern", help="pattern of one seed as a 4x4 grid")
    pattern_parser.add_argument("k", type=int, choices=PARTITION_COUNTS)
    pattern_parser.add_argument("seed", type=int)

    commands.add_parser("beats", help="the 192 load beats as {tag, data} in hex")

    args = parser.parse_args(argv)

    if args.command == "record":
        block = int(args.block, 16)
        tag = int(args.tag, 16)
        labels, record = search(tag, block)
        for c, k in enumerate(PARTITION_COUNTS):
            print(f"labels k={k}: {labels[c]:08x}")
        _, results = unpack_record(record)
        for c, k in enumerate(PARTITION_COUNTS):
            entries = " ".join(f"{seed}:{mismatch}" for mismatch, seed in results[c])
            print(f"best k={k} (seed:mismatch): {entries}")
        print(f"record: {record:0{RECORD_BITS // 4}x}")
    elif args.command == "pattern":
        if not 0 <= args.seed < SEEDS:
            parser.error("seed must be 0..1023")
        partitions = astc_partition.pattern(args.seed, args.k)
        for y in range(4):
            print(" ".join(str(partitions[4 * y + x]) for x in range(4)))
    elif args.command == "beats":
        for tag, data in load_beats():
            print(f"{tag:04x}{data:0128x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
