"""Register and result access through the bridge."""

import time
from array import array
from dataclasses import dataclass
from typing import Iterator, List, Optional

from . import protocol
from .protocol import Response, ResponseDecoder
from .records import Record, RecordError, SequenceTracker, decode_record
from .transport import Transport, TransportError

FPGA_ID_ADDRESS = 0x8000
INPUT_CRC_BASE = 0x8040
INPUT_INFO_BASE = 0x8044
INPUT_ENTRY_STRIDE = 8
HOLD_REQUEST = 0x8034
HOLD_STATUS = 0x8038
HOLD_CRC = 0x80E0
HOLD_INFO = 0x80E4

# Words asked of the transport at a time while a CLIP_READ answer streams
CLIP_READ_BLOCK = 1 << 16

# The largest record (514 words) framed with its check word, plus r0 and the end word
MIN_RESULT_WORDS = 2 + 2 * 514 + 3


class DeviceError(Exception):
    def __init__(self, message: str, status: int) -> None:
        super().__init__(message)
        self.status = status


class SlaveError(DeviceError):
    """PSLVERR: unmapped address, read-only register or refused write."""


class CoreInReset(DeviceError):
    """The core domain was in reset and the access was not attempted."""


class ClipRefused(DeviceError):
    """CLIP_READ refused by the bridge or the slot manager."""

    def __init__(self, slot: int, status: int) -> None:
        name = protocol.CLIP_STATUS_TEXT.get(status, "unknown status")
        super().__init__(f"CLIP_READ of slot {slot}: refused with status {status}, {name}", status)
        self.slot = slot
        self.name = name


class ClipChanged(DeviceError):
    """Chunks of one range came from two recording attempts."""

    def __init__(self, slot: int, offset: int, first: int, later: int) -> None:
        super().__init__(f"CLIP_READ of slot {slot}: the chunk at offset {offset} is of attempt {later}, the chunks "
                         f"before it of attempt {first}, so the clip changed during the read", 0)


@dataclass
class ClipData:
    slot: int
    offset: int
    attempt: Optional[int]
    words: array
    commands: int
    cuts: int
    usb_words: int
    seconds: float


@dataclass
class InputEntry:
    """One entry of the unpacker's input CRC table."""

    index: int
    crc: int
    attempt: int
    valid: bool
    slot: int
    frame_number: int

    @classmethod
    def decode(cls, index: int, crc: int, info: int) -> "InputEntry":
        return cls(index=index, crc=crc, attempt=info >> 24, valid=bool(info >> 23 & 1), slot=info >> 16 & 0x1F,
                   frame_number=info & 0xFFFF)


@dataclass
class HoldStatus:
    """HOLD_STATUS, the slot manager's side of the hold."""

    value: int

    @property
    def frame_number(self) -> int:
        return self.value & 0xFFFF

    @property
    def slot(self) -> int:
        return self.value >> 16 & 0x1F

    @property
    def served(self) -> int:
        return self.value >> 21 & 3

    @property
    def armed(self) -> bool:
        return bool(self.value >> 24 & 1)

    @property
    def in_flight(self) -> bool:
        return bool(self.value >> 25 & 1)

    @property
    def held(self) -> bool:
        return bool(self.value >> 26 & 1)

    @property
    def lost(self) -> bool:
        return bool(self.value >> 27 & 1)

    @property
    def reading_back(self) -> bool:
        return bool(self.value >> 28 & 1)

    @property
    def waiting(self) -> bool:
        return bool(self.value >> 29 & 1)

    @property
    def out_slot(self) -> int:
        return protocol.RING_BASE + (self.value >> 30)

    def describe(self) -> str:
        states = [name for name, on in (("armed", self.armed), ("in flight", self.in_flight), ("held", self.held),
                                        ("lost", self.lost), ("read-back", self.reading_back),
                                        ("level waiting", self.waiting)) if on]
        return (f"served {self.served}, {', '.join(states) or 'idle'}, slot {self.slot}, frame {self.frame_number}, "
                f"out slot {self.out_slot}")


@dataclass
class HoldInfo:
    """HOLD_CRC and HOLD_INFO, the core side of the last marked frame scored."""

    crc: int
    valid: bool
    number: int
    slot: int
    frame_number: int

    @classmethod
    def decode(cls, crc: int, info: int) -> "HoldInfo":
        return cls(crc=crc, valid=bool(info >> 31), number=info >> 21 & 3, slot=info >> 16 & 0x1F,
                   frame_number=info & 0xFFFF)


class Device:
    def __init__(self, transport: Transport, timeout: float = 1.0) -> None:
        self.transport = transport
        self.timeout = timeout
        self.decoder = ResponseDecoder()
        self.sequence = SequenceTracker()
        self._tag = 0

    def _next_tag(self) -> int:
        self._tag = (self._tag + 1) & 0xFF
        return self._tag

    def _run(self, words: List[int], op: int, tag: int, count: int = 0, max_words: int = 0, slot: int = 0,
             offset: int = 0, block: int = 256) -> Response:
        response = self.decoder.expect(op, tag, count=count, max_words=max_words, slot=slot, offset=offset)
        self.transport.write_words(words)
        while not response.done:
            got = self.transport.read_words(block, self.timeout)
            if not got:
                error = TransportError(f"no answer to op {op} tag 0x{tag:02x} within {self.timeout} s")
                error.response = response
                raise error
            try:
                self.decoder.feed(got)
            except protocol.ProtocolError as error:
                error.response = response
                raise
        return response

    @staticmethod
    def _check(response: Response, what: str) -> None:
        if response.status == protocol.STATUS_OK:
            return
        text = protocol.STATUS_TEXT.get(response.status, f"status {response.status}")
        if response.status == protocol.STATUS_SLAVE_ERROR:
            raise SlaveError(f"{what}: {text}", response.status)
        if response.status == protocol.STATUS_CORE_IN_RESET:
            raise CoreInReset(f"{what}: {text}", response.status)
        raise DeviceError(f"{what}: {text}", response.status)

    def resync(self, attempts: int = 10) -> int:
        """Bring the host back in step with the bridge after a link loss or a board reset.

        The bridge drops whatever the FT600 held when its reset ended, so a
        command can vanish without an answer, while a late answer to an older
        command can still arrive. Each attempt therefore flushes the host side,
        drops words until one timeout passes without any, and reads FPGA_ID.
        The first answer of any status ends the wait. Returns the number of
        attempts that went unanswered.
        """
        for missed in range(attempts):
            self._settle()
            tag = self._next_tag()
            try:
                self._run(protocol.encode_reg_read(tag, FPGA_ID_ADDRESS), protocol.OP_REG_READ, tag)
            except (TransportError, protocol.ProtocolError):
                continue
            return missed
        raise TransportError(f"no answer to FPGA_ID in {attempts} attempts of {self.timeout} s")

    def _settle(self) -> None:
        self.transport.flush()
        while self.transport.read_words(256, self.timeout):
            pass
        self.decoder = ResponseDecoder()

    def read(self, address: int) -> int:
        tag = self._next_tag()
        response = self._run(protocol.encode_reg_read(tag, address), protocol.OP_REG_READ, tag)
        self._check(response, f"read 0x{address:04x}")
        return response.values[0]

    def write(self, address: int, value: int) -> None:
        tag = self._next_tag()
        response = self._run(protocol.encode_reg_write(tag, address, value), protocol.OP_REG_WRITE, tag)
        self._check(response, f"write 0x{address:04x}")

    def read_repeat(self, address: int, count: int) -> List[int]:
        values: List[int] = []
        while count > 0:
            chunk = min(count, 0xFFFF)
            tag = self._next_tag()
            response = self._run(protocol.encode_reg_read_repeat(tag, address, chunk),
                                 protocol.OP_REG_READ_REPEAT, tag, count=chunk)
            self._check(response, f"repeated read of 0x{address:04x}")
            values.extend(response.values)
            count -= chunk
        return values

    def result_read(self, max_words: int = 0xFFFF) -> List[Record]:
        """One RESULT_READ. Returns the whole records it carried.

        A read that the link cuts raises TransportError, or ProtocolError where
        a record fails its check word, with the whole records that came before
        in its records attribute, and they are counted by the sequence check
        as usual. A record that arrived whole but cannot be decoded, such as
        one of an unknown format version, raises RecordError in the same way.
        """
        tag = self._next_tag()
        try:
            response = self._run(protocol.encode_result_read(tag, max_words), protocol.OP_RESULT_READ, tag,
                                 max_words=max_words)
        except (TransportError, protocol.ProtocolError) as error:
            cut = getattr(error, "response", None)
            error.records = self._whole_records(cut.frames) if cut is not None else []
            raise
        self._check(response, "result read")
        return self._whole_records(response.frames)

    def _whole_records(self, frames: List[protocol.ResultFrame]) -> List[Record]:
        records = []
        for frame in frames:
            if not frame.checked:
                break
            self.sequence.feed(frame.sequence)
            try:
                records.append(decode_record(frame.words, sequence=frame.sequence))
            except RecordError as error:
                error.records = records
                raise
        return records

    def clip_read(self, slot: int, offset: int, count: int, retries: int = 5) -> ClipData:
        """Read count SDRAM words of a clip slot from a word offset.

        The chunks that pass their check are kept. After a cut (a timeout, a
        failed check word or a word that does not fit) the link is resynced and
        CLIP_READ is sent again from the first missing offset. The read gives up
        after retries commands in a row that bring no new chunk. A refusal
        raises ClipRefused, except status 4, which is asked again within the
        same bound.
        """
        data = ClipData(slot=slot, offset=offset, attempt=None, words=array("I"), commands=0, cuts=0, usb_words=0,
                        seconds=0.0)
        start = time.monotonic()
        left = count
        fruitless = 0
        while True:
            at = offset + count - left
            tag = self._next_tag()
            data.commands += 1
            error: Optional[Exception] = None
            try:
                response = self._run(protocol.encode_clip_read(tag, slot, at, left), protocol.OP_CLIP_READ, tag,
                                     count=left, slot=slot, offset=at, block=CLIP_READ_BLOCK)
            except (TransportError, protocol.ProtocolError) as caught:
                error = caught
                response = getattr(caught, "response", None)

            # The bridge reads the rest of the command as commands of its own, whose answers follow r0
            if response is not None and response.done and response.status == protocol.STATUS_UNKNOWN_OP:
                self.resync()
                raise DeviceError("CLIP_READ: unknown op, this bitstream does not serve clip read-back",
                                  response.status)

            # Keep the chunks that passed, all of one attempt
            chunks = response.chunks if response is not None else []
            data.usb_words += response.length if response is not None else 0
            for chunk in chunks:
                if data.attempt is None:
                    data.attempt = chunk.attempt
                elif chunk.attempt != data.attempt:
                    raise ClipChanged(slot, chunk.offset, data.attempt, chunk.attempt)
                data.words.extend(chunk.words)
                left -= chunk.length
            fruitless = 0 if chunks else fruitless + 1

            if error is None:
                if response.status == protocol.CLIP_GRANTED:
                    break
                if response.status != protocol.CLIP_SDRAM_IN_RESET or fruitless > retries:
                    raise ClipRefused(slot, response.status)

                # Give the read-back FIFO's reset exchange time to end
                time.sleep(self.timeout)
            else:
                data.cuts += 1
                self.resync()
                if left == 0:
                    break
            if fruitless > retries:
                raise TransportError(f"CLIP_READ of slot {slot}: no new chunk in {fruitless} commands in a row, "
                                     f"{count - left} of {count} words read; last: {error}")
        data.seconds = time.monotonic() - start
        return data

    def read_input_entry(self, index: int, attempts: int = 3) -> InputEntry:
        """One entry of the input CRC table, read as INFO, CRC, INFO so that a rewrite in between is seen."""
        if not 0 <= index < protocol.CLIP_SLOTS:
            raise ValueError(f"input CRC entry {index} outside 0..{protocol.CLIP_SLOTS - 1}")
        base = INPUT_ENTRY_STRIDE * index
        for _ in range(attempts):
            info = self.read(INPUT_INFO_BASE + base)
            crc = self.read(INPUT_CRC_BASE + base)
            if self.read(INPUT_INFO_BASE + base) == info:
                return InputEntry.decode(index, crc, info)
        raise DeviceError(f"INPUT_INFO_{index} changed in each of {attempts} reads; is a replay still running?", 0)

    def read_hold_info(self, attempts: int = 3) -> HoldInfo:
        """HOLD_CRC with HOLD_INFO, read as INFO, CRC, INFO so that a frame scored in between is seen."""
        for _ in range(attempts):
            info = self.read(HOLD_INFO)
            crc = self.read(HOLD_CRC)
            if self.read(HOLD_INFO) == info:
                return HoldInfo.decode(crc, info)
        raise DeviceError(f"HOLD_INFO changed in each of {attempts} reads", 0)

    def read_input_table(self) -> List[InputEntry]:
        return [self.read_input_entry(index) for index in range(protocol.CLIP_SLOTS)]

    def results(self, limit: Optional[int] = None, max_words: int = 0xFFFF,
                idle_reads: int = 1) -> Iterator[Record]:
        """Records as they arrive. Stops after idle_reads empty reads in a row."""
        if max_words < MIN_RESULT_WORDS:
            raise ValueError(f"max_words must be at least {MIN_RESULT_WORDS} to pass every record")
        taken = 0
        idle = 0
        while limit is None or taken < limit:
            records = self.result_read(max_words)
            if not records:
                idle += 1
                if idle >= idle_reads:
                    return
                continue
            idle = 0
            for record in records:
                yield record
                taken += 1
