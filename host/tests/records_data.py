"""Hand-built records for the host tests."""

from typing import List

# Version 2 frame record, every word typed in: frame 42, generation 7, attempt 3,
# slot 11, maps of scales 0 and 2 dropped, chain restarted, 480 x 240, scale 3
# disabled
FRAME_V2 = [
    0xB521F010, 0x0000002A, 0x07030B25, 0x00F001E0,
    0xBC00C784, 0x96000010,
    0xA1002BE4, 0x81000003,
    0xA3000844, 0x7F000000,
    0x00000000, 0x00000000,
    0x3C000001, 0x1EFFFFFF,
    0x000002DD, 0xFFFFFFFE,
]

# The same frame in version 1, 15 words, where flags bit 5 has no meaning
FRAME_V1 = [
    0xB511F00F, 0x0000002A, 0x07030B05, 0x00F001E0,
    0xBC00C784, 0x00000010,
    0xA1002BE4, 0x00000003,
    0xA3000844, 0x00000000,
    0x00000000, 0x00000000,
    0x3C000001, 0x00FFFFFF,
    0x000002DD,
]

# Version 2 map record of scale 2, 3 x 2 blocks, entries {count, max_vis}
MAP_V2 = [
    0xB522200A, 0x0000002A, 0x07030B20, 0x00020003,
    0x00000512, 0x00000000, 0x0000FFC8,
    0x000001A0, 0x00002A21, 0x00000300,
]


def frame_record(frame: int = 3, flags: int = 0) -> List[int]:
    words = [0xB521_F000 | 16, frame, 0x0201_0700 | flags, 240 << 16 | 480]
    for s in range(5):
        words += [(200 - s) << 24 | (1000 + s), (100 - s) << 24 | (10 + s)]
    words += [0x5AA5, 0xA55A]
    return words


def map_record(scale: int, nbx: int, nby: int, frame: int = 3, flags: int = 0) -> List[int]:
    words = [0xB522_0000 | scale << 12 | (4 + nbx * nby), frame, 0x0201_0700 | flags, nby << 16 | nbx]
    words += [(i * 37) & 0xFF | (i % 7) << 8 for i in range(nbx * nby)]
    words[4] = 0x5AA5
    return words
