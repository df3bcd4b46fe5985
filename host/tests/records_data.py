"""Hand-built records for the host tests."""

from typing import List


def frame_record(frame: int = 3, flags: int = 0) -> List[int]:
    words = [0xB511_F000 | 15, frame, 0x0201_0700 | flags, 240 << 16 | 480]
    for s in range(5):
        words += [(200 - s) << 24 | (1000 + s), 10 + s]
    words.append(0x5AA5)
    return words


def map_record(scale: int, nbx: int, nby: int, frame: int = 3) -> List[int]:
    words = [0xB512_0000 | scale << 12 | (4 + nbx * nby), frame, 0x0201_0700, nby << 16 | nbx]
    words += [(i * 37) & 0xFF for i in range(nbx * nby)]
    words[4] = 0x5AA5
    return words
