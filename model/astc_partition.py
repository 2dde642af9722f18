MASK32 = 0xFFFFFFFF

BLOCK_WIDTH = 4
BLOCK_HEIGHT = 4
TEXELS = BLOCK_WIDTH * BLOCK_HEIGHT
SEEDS = 1024
SMALL_BLOCK_TEXELS = 31


def hash52(value):
    value &= MASK32
    value ^= value >> 15
    value = (value - (value << 17)) & MASK32
    value = (value + (value << 7)) & MASK32
    value = (value + (value << 4)) & MASK32
    value ^= value >> 5
    value = (value + (value << 16)) & MASK32
    value ^= value >> 7
    value ^= value >> 3
    value = (value ^ (value << 6)) & MASK32
    value ^= value >> 17
    return value


# Partition selection function of the Khronos Data Format Specification,
# ASTC, partition pattern generation. Blocks of fewer than 31 texels double
# their coordinates before hashing, which applies to every 4x4 block here.
def select_partition(seed, x, y, z, partition_count, block_texels):
    if block_texels < SMALL_BLOCK_TEXELS:
        x <<= 1
        y <<= 1
        z <<= 1

    seed += (partition_count - 1) * 1024
    rnum = hash52(seed)

    # FOUR-BIT SEEDS, SQUARED
    seeds = [
        (rnum >> 0) & 0xF,
        (rnum >> 4) & 0xF,
        (rnum >> 8) & 0xF,
        (rnum >> 12) & 0xF,
        (rnum >> 16) & 0xF,
        (rnum >> 20) & 0xF,
        (rnum >> 24) & 0xF,
        (rnum >> 28) & 0xF,
        (rnum >> 18) & 0xF,
        (rnum >> 22) & 0xF,
        (rnum >> 26) & 0xF,
        ((rnum >> 30) | (rnum << 2)) & 0xF,
    ]
    seeds = [value * value for value in seeds]

    # SHIFTS
    if seed & 1:
        shift1 = 4 if seed & 2 else 5
        shift2 = 6 if partition_count == 3 else 5
    else:
        shift1 = 6 if partition_count == 3 else 5
        shift2 = 4 if seed & 2 else 5
    shift3 = shift1 if seed & 0x10 else shift2

    for index in range(8):
        seeds[index] >>= shift1 if index % 2 == 0 else shift2
    for index in range(8, 12):
        seeds[index] >>= shift3

    # PLANE SUMS
    a = seeds[0] * x + seeds[1] * y + seeds[10] * z + (rnum >> 14)
    b = seeds[2] * x + seeds[3] * y + seeds[11] * z + (rnum >> 10)
    c = seeds[4] * x + seeds[5] * y + seeds[8] * z + (rnum >> 6)
    d = seeds[6] * x + seeds[7] * y + seeds[9] * z + (rnum >> 2)
    a &= 0x3F
    b &= 0x3F
    c &= 0x3F
    d &= 0x3F

    if partition_count <= 3:
        d = 0
    if partition_count <= 2:
        c = 0
    if partition_count <= 1:
        b = 0

    # LARGEST SUM, LOWER PARTITION ON A TIE
    if a >= b and a >= c and a >= d:
        return 0
    if b >= c and b >= d:
        return 1
    if c >= d:
        return 2
    return 3


def pattern(seed, partition_count):
    """Partitions of the 16 texels, texel x + 4y first."""
    return [
        select_partition(seed, t % BLOCK_WIDTH, t // BLOCK_WIDTH, 0, partition_count, TEXELS)
        for t in range(TEXELS)
    ]


def pattern_word(seed, partition_count):
    """Pattern packed with texel t at bits 2t+1..2t."""
    word = 0
    for t, partition in enumerate(pattern(seed, partition_count)):
        word |= partition << (2 * t)
    return word


def table(partition_count):
    return [pattern_word(seed, partition_count) for seed in range(SEEDS)]
