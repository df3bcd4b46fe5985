"""Wire protocol of the USB bridge: command encoding and response decoding."""

from collections import deque
from dataclasses import dataclass, field
from typing import Deque, List, Optional

OP_REG_READ = 1
OP_REG_WRITE = 2
OP_RESULT_READ = 3
OP_REG_READ_REPEAT = 4

STATUS_OK = 0
STATUS_SLAVE_ERROR = 1
STATUS_CORE_IN_RESET = 2
STATUS_UNKNOWN_OP = 3

STATUS_TEXT = {
    STATUS_OK: "ok",
    STATUS_SLAVE_ERROR: "slave error (PSLVERR)",
    STATUS_CORE_IN_RESET: "core domain in reset",
    STATUS_UNKNOWN_OP: "unknown op",
}

FRAME_MARK = 0xA55A
END_WORD = 0x5AA5
RECORD_MAGIC = 0xB5


class ProtocolError(Exception):
    """A response word that does not fit the protocol."""


def record_crc(words: List[int], crc: int = 0xFFFF) -> int:
    """CRC-16 CCITT (0x1021) over 16-bit words, as the bridge closes each record."""
    for word in words:
        crc ^= word
        for _ in range(16):
            crc = (crc << 1 ^ 0x1021 if crc & 0x8000 else crc << 1) & 0xFFFF
    return crc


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
    return [command_word(OP_REG_READ, tag), _word(address, "address")]


def encode_reg_write(tag: int, address: int, value: int) -> List[int]:
    if not 0 <= value <= 0xFFFFFFFF:
        raise ValueError(f"value 0x{value:x} does not fit 32 bits")
    return [command_word(OP_REG_WRITE, tag), _word(address, "address"), value & 0xFFFF, value >> 16]


def encode_result_read(tag: int, max_words: int) -> List[int]:
    return [command_word(OP_RESULT_READ, tag), _word(max_words, "max_words")]


def encode_reg_read_repeat(tag: int, address: int, count: int) -> List[int]:
    return [command_word(OP_REG_READ_REPEAT, tag), _word(address, "address"), _word(count, "count")]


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
class Response:
    op: int
    tag: int
    status: int = 0
    count: int = 0
    max_words: int = 0
    values: List[int] = field(default_factory=list)
    frames: List[ResultFrame] = field(default_factory=list)
    length: int = 0
    done: bool = False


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

    def expect(self, op: int, tag: int, count: int = 0, max_words: int = 0) -> Response:
        response = Response(op=op, tag=tag, count=count, max_words=max_words)
        self._open.append(response)
        return response

    @property
    def pending(self) -> int:
        return len(self._open)

    def feed(self, words: List[int]) -> List[Response]:
        finished = []
        for word in words:
            done = self._feed_word(word)
            if done is not None:
                finished.append(done)
        return finished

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
            if response.op not in (OP_REG_READ, OP_REG_WRITE, OP_RESULT_READ, OP_REG_READ_REPEAT):
                if status != STATUS_UNKNOWN_OP:
                    raise ProtocolError(f"op {response.op} answered with status {status}")
                return self._finish()
            if response.op == OP_REG_WRITE:
                return self._finish()
            if response.op == OP_RESULT_READ:
                self._state = "mark"
                return None
            self._left = 2 if response.op == OP_REG_READ else 2 * response.count
            if self._left == 0:
                return self._finish()
            self._state = "low"
            return None

        if self._state in ("low", "high"):
            if self._state == "low":
                self._partial = word
                self._state = "high"
            else:
                response.values.append(self._partial | word << 16)
                self._state = "low"
            self._left -= 1
            return self._finish() if self._left == 0 else None

        if self._state == "mark":
            if word == END_WORD:
                if response.length > max(response.max_words, 2):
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
