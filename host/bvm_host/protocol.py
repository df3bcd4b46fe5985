"""Wire protocol of the USB bridge: command encoding and response decoding."""

import binascii
import sys
from array import array
from collections import deque
from dataclasses import dataclass, field
from typing import Deque, List, Optional, Sequence

OP_REG_READ = 1
OP_REG_WRITE = 2
OP_RESULT_READ = 3
OP_REG_READ_REPEAT = 4
OP_CLIP_READ = 5

PROTOCOL_VERSION = 2

STATUS_OK = 0
STATUS_SLAVE_ERROR = 1
STATUS_CORE_IN_RESET = 2
STATUS_UNKNOWN_OP = 3
STATUS_CHECK_FAILED = 10
STATUS_ACK_REFUSED = 11

STATUS_TEXT = {
    STATUS_OK: "ok",
    STATUS_SLAVE_ERROR: "slave error (PSLVERR)",
    STATUS_CORE_IN_RESET: "core domain in reset",
    STATUS_UNKNOWN_OP: "unknown op",
    STATUS_CHECK_FAILED: "check word of the command failed",
    STATUS_ACK_REFUSED: "acknowledgement not honoured",
}

# Statuses answered with r0 and a check word alone, whatever the op
SHORT_STATUSES = (STATUS_UNKNOWN_OP, STATUS_CHECK_FAILED)

# CLIP_READ statuses
CLIP_GRANTED = 0
CLIP_SDRAM_IN_RESET = 4
CLIP_RECORDING = 5
CLIP_NO_CLIP = 6
CLIP_SLOT_BEYOND = 7
CLIP_RANGE_BEYOND = 8
CLIP_NOT_HELD = 9

CLIP_STATUS_TEXT = {
    CLIP_GRANTED: "granted",
    CLIP_SDRAM_IN_RESET: "SDRAM domain in reset",
    CLIP_RECORDING: "recording, the clip of the current attempt is not complete",
    CLIP_NO_CLIP: "no valid clip in the store",
    CLIP_SLOT_BEYOND: "slot beyond the clip",
    CLIP_RANGE_BEYOND: "range beyond the slot",
    CLIP_NOT_HELD: "slot not held",
}

# Words of each command, its check word included
COMMAND_WORDS = {OP_REG_READ: 3, OP_REG_WRITE: 5, OP_RESULT_READ: 5, OP_REG_READ_REPEAT: 4, OP_CLIP_READ: 7}

# Response of RESULT_READ without a record: r0, e and the end word
RESULT_READ_EMPTY = 3

FRAME_MARK = 0xA55A
END_WORD = 0x5AA5
CHUNK_MARK = 0xC33C
RECORD_MAGIC = 0xB5

CHUNK_WORDS = 512
CLIP_SLOTS = 20
RING_BASE = 20
RING_SLOTS = 4
SLOT_WORDS = 691200
CLIP_FIELD_LIMIT = 1 << 20


class ProtocolError(Exception):
    """A response word that does not fit the protocol."""


def _big_endian(words: Sequence[int]) -> bytes:
    halves = array("H", words)
    if sys.byteorder == "little":
        halves.byteswap()
    return halves.tobytes()


def record_crc(words: Sequence[int], crc: int = 0xFFFF) -> int:
    """CRC-16 CCITT (0x1021) over 16-bit words, each taken whole and MSB first, as the bridge closes each record."""
    return binascii.crc_hqx(_big_endian(words), crc)


def with_check(words: List[int]) -> List[int]:
    """The words followed by their check word, the CRC-16 of result frames over all of them."""
    return words + [record_crc(words)]


def halves_to_words(halves: Sequence[int]) -> array:
    """32-bit words from 16-bit halves sent low half first."""
    if len(halves) % 2:
        raise ValueError("odd number of halves")
    little = array("H", halves)
    if sys.byteorder == "big":
        little.byteswap()
    words = array("I")
    words.frombytes(little.tobytes())
    if sys.byteorder == "big":
        words.byteswap()
    return words


def _word(value: int, name: str) -> int:
    if not 0 <= value <= 0xFFFF:
        raise ValueError(f"{name} 0x{value:x} does not fit 16 bits")
    return value


def command_word(op: int, tag: int) -> int:
    if not 0 <= op <= 0xF:
        raise ValueError(f"op {op} does not fit 4 bits")
    if not 0 <= tag <= 0xFF:
        raise ValueError(f"tag {tag} does not fit 8 bits")
    return op << 12 | tag


def encode_reg_read(tag: int, address: int) -> List[int]:
    return with_check([command_word(OP_REG_READ, tag), _word(address, "address")])


def encode_reg_write(tag: int, address: int, value: int) -> List[int]:
    if not 0 <= value <= 0xFFFFFFFF:
        raise ValueError(f"value 0x{value:x} does not fit 32 bits")
    return with_check([command_word(OP_REG_WRITE, tag), _word(address, "address"), value & 0xFFFF, value >> 16])


def ack_flags(epoch: int, valid: bool) -> int:
    """The ack_flags word of RESULT_READ: {board_epoch[7:0], 7'b0, ack_valid}."""
    if not 0 <= epoch <= 0xFF:
        raise ValueError(f"epoch {epoch} does not fit 8 bits")
    return epoch << 8 | int(valid)


def encode_result_read(tag: int, max_words: int, ack_seq: int = 0, flags: int = 0) -> List[int]:
    return with_check([command_word(OP_RESULT_READ, tag), _word(max_words, "max_words"), _word(ack_seq, "ack_seq"),
                       _word(flags, "ack_flags")])


def encode_reg_read_repeat(tag: int, address: int, count: int) -> List[int]:
    return with_check([command_word(OP_REG_READ_REPEAT, tag), _word(address, "address"), _word(count, "count")])


def encode_clip_read(tag: int, slot: int, offset: int, count: int) -> List[int]:
    """CLIP_READ of count SDRAM words of a slot from a word offset. The bridge checks the range, not the host."""
    for value, name in ((offset, "offset"), (count, "count")):
        if not 0 <= value < CLIP_FIELD_LIMIT:
            raise ValueError(f"{name} {value} does not fit 20 bits")
    return with_check([command_word(OP_CLIP_READ, tag), _word(slot, "slot"), offset & 0xFFFF, offset >> 16,
                       count & 0xFFFF, count >> 16])


def clip_chunks(offset: int, count: int) -> List[tuple]:
    """(offset, length) of every chunk of a granted answer."""
    return [(offset + start, min(CHUNK_WORDS, count - start)) for start in range(0, count, CHUNK_WORDS)]


def clip_answer_length(count: int) -> int:
    return 2 + 5 * len(clip_chunks(0, count)) + 2 * count


def words_to_bytes(words: List[int]) -> bytes:
    return b"".join(_word(w, "word").to_bytes(2, "little") for w in words)


def bytes_to_words(data: bytes) -> List[int]:
    if len(data) % 2:
        raise ValueError("odd number of bytes")
    return [int.from_bytes(data[i:i + 2], "little") for i in range(0, len(data), 2)]


@dataclass
class ResultFrame:
    sequence: int
    words: List[int] = field(default_factory=list)
    checked: bool = False


@dataclass
class ClipChunk:
    attempt: int
    slot: int
    offset: int
    length: int
    words: array


@dataclass
class Response:
    op: int
    tag: int
    status: int = 0
    count: int = 0
    max_words: int = 0
    slot: int = 0
    offset: int = 0
    values: List[int] = field(default_factory=list)
    frames: List[ResultFrame] = field(default_factory=list)
    chunks: List[ClipChunk] = field(default_factory=list)
    epoch: Optional[int] = None
    length: int = 0
    done: bool = False

    @property
    def clip_words(self) -> int:
        return sum(chunk.length for chunk in self.chunks)


class ResponseDecoder:
    """Splits the word stream from the device into responses.

    Call expect() for every command in the order sent, then feed() the words
    as they arrive. Responses come back in command order.
    """

    def __init__(self) -> None:
        self._open: Deque[Response] = deque()
        self._state = "header"
        self._left = 0
        self._partial = 0
        self._crc = 0xFFFF
        self._chunk: Optional[ClipChunk] = None
        self._halves = array("H")

    def expect(self, op: int, tag: int, count: int = 0, max_words: int = 0, slot: int = 0,
               offset: int = 0) -> Response:
        response = Response(op=op, tag=tag, count=count, max_words=max_words, slot=slot, offset=offset)
        self._open.append(response)
        return response

    @property
    def pending(self) -> int:
        return len(self._open)

    def feed(self, words: Sequence[int]) -> List[Response]:
        finished = []
        index = 0
        while index < len(words):
            # Take a run of chunk data, register values or record words at once
            if self._state == "clip_data":
                index += self._take_clip_data(words, index)
                continue
            taken = self._take_pairs(words, index)
            if taken:
                index += taken
                continue
            done = self._feed_word(words[index])
            index += 1
            if done is not None:
                finished.append(done)
        return finished

    def _take_pairs(self, words: Sequence[int], index: int) -> int:
        """Whole 32-bit values of a register response or of a record body, short of the last one."""
        if self._state == "low":
            left = self._left
        elif self._state == "record_low" and self._open[0].frames[-1].words:
            left = 2 * self._left
        else:
            return 0
        run = words[index:index + min(left - 2, len(words) - index) // 2 * 2]
        if not run:
            return 0
        response = self._open[0]
        response.length += len(run)
        self._crc = record_crc(run, self._crc)
        values = halves_to_words(run).tolist()
        if self._state == "low":
            response.values.extend(values)
            self._left -= len(run)
        else:
            response.frames[-1].words.extend(values)
            self._left -= len(values)
        return len(run)

    def _take_clip_data(self, words: Sequence[int], index: int) -> int:
        run = words[index:index + self._left]
        self._open[0].length += len(run)
        self._crc = record_crc(run, self._crc)
        self._halves.extend(run)
        self._left -= len(run)
        if self._left == 0:
            self._state = "clip_check"
        return len(run)

    def _next_chunk(self, response: Response) -> Optional[tuple]:
        """(offset, length) of the chunk expected next, None once the range is complete."""
        done = response.clip_words
        if done >= response.count:
            return None
        return response.offset + done, min(CHUNK_WORDS, response.count - done)

    def _feed_clip(self, response: Response, word: int) -> Optional[Response]:
        if self._state == "clip_mark":
            expected = self._next_chunk(response)
            if expected is None:
                if word != END_WORD:
                    raise ProtocolError(f"CLIP_READ: word 0x{word:04x} where the end word belongs")
                return self._finish()
            if word != CHUNK_MARK:
                raise ProtocolError(f"CLIP_READ framing lost at word 0x{word:04x}, expected the chunk mark "
                                    f"for offset {expected[0]}")
            self._crc = record_crc([word])
            self._state = "clip_slot"
            return None

        if self._state == "clip_check":
            chunk = self._chunk
            if word != self._crc:
                raise ProtocolError(f"CLIP_READ chunk at offset {chunk.offset}: check word 0x{word:04x}, "
                                    f"expected 0x{self._crc:04x}")
            chunk.words = halves_to_words(self._halves)
            response.chunks.append(chunk)
            self._chunk = None
            self._state = "clip_mark"
            return None

        self._crc = record_crc([word], self._crc)
        if self._state == "clip_slot":
            attempt, slot = word >> 8, word & 0xFF
            if slot != response.slot:
                raise ProtocolError(f"CLIP_READ chunk of slot field 0x{slot:02x} answers slot {response.slot}")
            self._chunk = ClipChunk(attempt=attempt, slot=slot, offset=0, length=0, words=array("I"))
            self._state = "clip_offset"
            return None

        if self._state == "clip_offset":
            self._partial = word
            self._state = "clip_length"
            return None

        # clip_length: {2'b00, L[9:0], offset[19:16]}
        offset, length = self._partial | (word & 0xF) << 16, word >> 4 & 0x3FF
        expected_offset, expected_length = self._next_chunk(response)
        if word >> 14 or (offset, length) != (expected_offset, expected_length):
            raise ProtocolError(f"CLIP_READ chunk of offset {offset} and length word 0x{word:04x}, expected "
                                f"offset {expected_offset} and length {expected_length}")
        self._chunk.offset, self._chunk.length = offset, length
        self._halves = array("H")
        self._left = 2 * length
        self._state = "clip_data"
        return None

    def _finish(self) -> Response:
        response = self._open.popleft()
        response.done = True
        self._state = "header"
        return response

    def _feed_word(self, word: int) -> Optional[Response]:
        if not self._open:
            raise ProtocolError(f"word 0x{word:04x} with no command outstanding")
        response = self._open[0]
        response.length += 1

        if self._state == "header":
            op, status, tag = word >> 12, (word >> 8) & 0xF, word & 0xFF
            if op != response.op or tag != response.tag:
                raise ProtocolError(
                    f"header 0x{word:04x} does not answer op {response.op} tag 0x{response.tag:02x}")
            response.status = status
            self._crc = record_crc([word])
            if status in SHORT_STATUSES or response.op not in COMMAND_WORDS:
                self._state = "final_check"
                return None
            if response.op == OP_CLIP_READ:
                if status == CLIP_GRANTED:
                    self._state = "clip_mark"
                elif status in CLIP_STATUS_TEXT:
                    self._state = "final_check"
                else:
                    raise ProtocolError(f"CLIP_READ answered with status {status}")
                return None
            if response.op == OP_RESULT_READ:
                self._state = "epoch"
                return None
            self._left = {OP_REG_READ: 2, OP_REG_WRITE: 0}.get(response.op, 2 * response.count)
            self._state = "low" if self._left else "final_check"
            return None

        if self._state == "final_check":
            if word != self._crc:
                raise ProtocolError(f"response to op {response.op} tag 0x{response.tag:02x}: check word "
                                    f"0x{word:04x}, expected 0x{self._crc:04x}")
            return self._finish()

        if self._state.startswith("clip_"):
            return self._feed_clip(response, word)

        if self._state in ("low", "high"):
            self._crc = record_crc([word], self._crc)
            if self._state == "low":
                self._partial = word
                self._state = "high"
            else:
                response.values.append(self._partial | word << 16)
                self._state = "low"
            self._left -= 1
            if self._left == 0:
                self._state = "final_check"
            return None

        if self._state == "epoch":
            if word >> 8:
                raise ProtocolError(f"RESULT_READ epoch word 0x{word:04x} has bits 15:8 set")
            response.epoch = word
            self._state = "mark"
            return None

        if self._state == "mark":
            if word == END_WORD:
                if response.length > max(response.max_words, RESULT_READ_EMPTY):
                    raise ProtocolError(
                        f"RESULT_READ sent {response.length} words, max_words was {response.max_words}")
                return self._finish()
            if word != FRAME_MARK:
                raise ProtocolError(f"result framing lost at word 0x{word:04x}")
            self._state = "sequence"
            return None

        if self._state == "sequence":
            response.frames.append(ResultFrame(sequence=word))
            self._crc = record_crc([FRAME_MARK, word])
            self._left = 1
            self._state = "record_low"
            return None

        if self._state == "check":
            expected = self._crc
            if word != expected:
                raise ProtocolError(f"record {response.frames[-1].sequence}: check word 0x{word:04x}, "
                                    f"expected 0x{expected:04x}")
            response.frames[-1].checked = True
            self._state = "mark"
            return None

        self._crc = record_crc([word], self._crc)
        if self._state == "record_low":
            self._partial = word
            self._state = "record_high"
            return None

        # record_high
        frame = response.frames[-1]
        value = self._partial | word << 16
        frame.words.append(value)
        if len(frame.words) == 1:
            if value >> 24 != RECORD_MAGIC:
                raise ProtocolError(f"record header 0x{value:08x} lacks 0xB5")
            self._left = value & 0xFFF
            if self._left == 0:
                raise ProtocolError("record of length 0")
        self._left -= 1
        self._state = "check" if self._left == 0 else "record_low"
        return None
