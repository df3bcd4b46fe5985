"""Result records."""

from dataclasses import dataclass, field
from typing import List, Optional, Tuple

MAGIC = 0xB5
VERSION = 2
VERSIONS = (1, 2)
TYPE_FRAME = 1
TYPE_MAP = 2
SCALES = 5
HEADER_WORDS = 4
FRAME_RECORD_LENGTHS = {1: HEADER_WORDS + 2 * SCALES + 1, 2: HEADER_WORDS + 2 * SCALES + 2}
FRAME_RECORD_LENGTH = FRAME_RECORD_LENGTHS[VERSION]
MAP_RECORD_MAX_LENGTH = 514
FLAG_DROPPED_MAPS = 0x1F
FLAG_RESTART = 0x20
SLOT_MASK = 0x1F
HOLD_SHIFT = 5


class RecordError(Exception):
    """A record that breaks the format."""


class UnknownVersion(RecordError):
    """A record of a format version that this tool does not read."""

    def __init__(self, version: int) -> None:
        known = " and ".join(str(v) for v in VERSIONS)
        super().__init__(f"record format version {version} is not read by this tool, which reads versions {known}")
        self.version = version


@dataclass
class ScaleResult:
    percentile: int
    scored: int
    masked: int
    percentile2: Optional[int] = None


@dataclass
class Record:
    words: List[int]
    version: int
    type: int
    scale: int
    length: int
    frame_number: int
    generation: int
    attempt: int
    slot: int
    hold: int
    flags: int
    high: int
    low: int
    sequence: Optional[int] = None
    scales: List[ScaleResult] = field(default_factory=list)
    score: int = 0
    score2: Optional[int] = None
    blocks: List[List[int]] = field(default_factory=list)
    persistence: List[List[int]] = field(default_factory=list)

    @property
    def is_frame(self) -> bool:
        return self.type == TYPE_FRAME

    @property
    def width(self) -> int:
        return self.low

    @property
    def height(self) -> int:
        return self.high

    @property
    def slot_field(self) -> int:
        """w2 bits 15:8 as pix_tag carried them, the hold number above the slot."""
        return self.hold << HOLD_SHIFT | self.slot

    @property
    def dropped_maps(self) -> List[int]:
        return [s for s in range(SCALES) if self.flags >> s & 1]

    @property
    def restarted(self) -> Optional[bool]:
        """Chain restart flag of a version-2 record, None for version 1."""
        return bool(self.flags & FLAG_RESTART) if self.version >= 2 else None

    def describe(self) -> str:
        head = (f"frame {self.frame_number}, generation {self.generation}, attempt {self.attempt}, "
                f"slot {self.slot}, length {self.length}")
        if self.hold:
            head += f", hold {self.hold}"
        if self.restarted:
            head += ", restarted"
        prefix = "" if self.sequence is None else f"sequence {self.sequence}: "
        if self.is_frame:
            dropped = self.flags if self.version == 1 else self.flags & FLAG_DROPPED_MAPS
            lines = [f"{prefix}frame record: {head}",
                     f"  size {self.width} x {self.height}, dropped maps 0x{dropped:x}"]
            for s, result in enumerate(self.scales):
                second = "" if result.percentile2 is None else f", P2 {result.percentile2}"
                lines.append(f"  scale {s}: P {result.percentile}{second}, scored {result.scored}, "
                             f"masked {result.masked}")
            lines.append(f"  score {self.score}" + ("" if self.score2 is None else f", score2 {self.score2}"))
            return "\n".join(lines)

        # Print max_vis, then the persistence counts in the same layout
        counts = "" if self.version == 1 else ", max_vis then count"
        lines = [f"{prefix}map record scale {self.scale}: {head}", f"  blocks {self.low} x {self.high}{counts}"]
        for row in self.blocks + self.persistence:
            lines.append("  " + " ".join(f"{v:3d}" for v in row))
        return "\n".join(lines)


def decode_record(words: List[int], sequence: Optional[int] = None) -> Record:
    if len(words) < HEADER_WORDS:
        raise RecordError(f"record of {len(words)} words is shorter than its header")
    w0, w1, w2, w3 = words[:HEADER_WORDS]
    if w0 >> 24 != MAGIC:
        raise RecordError(f"header 0x{w0:08x} lacks 0xB5")
    version = w0 >> 20 & 0xF
    if version not in VERSIONS:
        raise UnknownVersion(version)
    length = w0 & 0xFFF
    if length != len(words):
        raise RecordError(f"header length {length}, record holds {len(words)} words")

    flags = w2 & 0xFF
    if version >= 2 and flags & ~(FLAG_DROPPED_MAPS | FLAG_RESTART):
        raise RecordError(f"flags 0x{flags:02x} set bits 7:6, which version {version} keeps 0")

    record = Record(
        words=list(words), version=version, type=w0 >> 16 & 0xF, scale=w0 >> 12 & 0xF, length=length,
        frame_number=w1, generation=w2 >> 24, attempt=w2 >> 16 & 0xFF, slot=w2 >> 8 & SLOT_MASK,
        hold=w2 >> 13 & 3,
        flags=flags, high=w3 >> 16, low=w3 & 0xFFFF, sequence=sequence)

    if record.type == TYPE_FRAME:
        if record.scale != 0xF:
            raise RecordError(f"frame record with scale field {record.scale}")
        if length != FRAME_RECORD_LENGTHS[version]:
            raise RecordError(f"version {version} frame record of length {length}, "
                              f"expected {FRAME_RECORD_LENGTHS[version]}")
        for s in range(SCALES):
            a, b = words[HEADER_WORDS + 2 * s], words[HEADER_WORDS + 2 * s + 1]
            record.scales.append(ScaleResult(percentile=a >> 24, scored=a & 0xFFFFFF, masked=b & 0xFFFFFF,
                                             percentile2=b >> 24 if version >= 2 else None))
        score_word = HEADER_WORDS + 2 * SCALES
        record.score = words[score_word]
        if version >= 2:
            record.score2 = words[score_word + 1]
    elif record.type == TYPE_MAP:
        if record.scale >= SCALES:
            raise RecordError(f"map record of scale {record.scale}")
        if version >= 2 and flags & FLAG_DROPPED_MAPS:
            raise RecordError(f"map record with flags 0x{flags:02x}, where only the restart bit may be set")
        nbx, nby = record.low, record.high
        if length != HEADER_WORDS + nbx * nby or length > MAP_RECORD_MAX_LENGTH:
            raise RecordError(f"map record of {nbx} x {nby} blocks with length {length}")
        payload = words[HEADER_WORDS:]
        rows = [payload[y * nbx:(y + 1) * nbx] for y in range(nby)]
        record.blocks = [[w & 0xFF for w in row] for row in rows]
        if version >= 2:
            record.persistence = [[w >> 8 & 0xFF for w in row] for row in rows]
    else:
        raise RecordError(f"record type {record.type}")
    return record


def split_records(words: List[int]) -> List[Record]:
    records = []
    index = 0
    while index < len(words):
        length = words[index] & 0xFFF
        if length == 0 or index + length > len(words):
            raise RecordError(f"record at word {index} runs past the end")
        records.append(decode_record(words[index:index + length]))
        index += length
    return records


class SequenceTracker:
    """Sequence numbers of the acknowledged stream: the last record received whole, copies and gaps.

    A record whose distance d from the last one received is 0 or at least
    32,768 (mod 65,536) is a copy sent again before its acknowledgement
    arrived. A distance above 1 is a gap of d - 1 records.
    """

    def __init__(self) -> None:
        self.last: Optional[int] = None
        self.gaps: List[Tuple[int, int]] = []
        self.records = 0
        self.copies = 0

    def feed(self, sequence: int) -> Optional[int]:
        """The records missing before this one, or None for a copy, which is not counted."""
        missing = 0
        if self.last is not None:
            distance = (sequence - self.last) & 0xFFFF
            if distance == 0 or distance >= 0x8000:
                self.copies += 1
                return None
            missing = distance - 1
            if missing:
                self.gaps.append(((self.last + 1) & 0xFFFF, sequence))
        self.last = sequence
        self.records += 1
        return missing

    @property
    def missing(self) -> int:
        return sum((got - expected) & 0xFFFF for expected, got in self.gaps)

    def reset(self) -> None:
        self.last = None
