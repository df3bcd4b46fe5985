"""Register and result access through the bridge."""

import secrets
import time
from array import array
from dataclasses import dataclass, field
from typing import Any, Callable, Dict, Iterator, List, Optional

from . import protocol
from .protocol import Response, ResponseDecoder
from .records import Record, RecordError, SequenceTracker, decode_record
from .transport import Transport, TransportError

FPGA_ID_ADDRESS = 0x8000
FPGA_ID_VALUE = 0x42564D46
PROTOCOL_VERSION_ADDRESS = 0x803C
RESET_COUNTS = 0x80E8
INPUT_CRC_BASE = 0x8040
INPUT_INFO_BASE = 0x8044
INPUT_ENTRY_STRIDE = 8
HOLD_REQUEST = 0x8034
HOLD_STATUS = 0x8038
HOLD_CRC = 0x80E0
HOLD_INFO = 0x80E4

# Words asked of the transport at a time while a CLIP_READ answer streams
CLIP_READ_BLOCK = 1 << 16

# Longest time between two RESULT_READs, and the least budget of each (Host protocol, Acknowledged result stream)
POLL_INTERVAL = 0.020
MIN_RESULT_WORDS = 4096


class DeviceError(Exception):
    def __init__(self, message: str, status: int) -> None:
        super().__init__(message)
        self.status = status


class SlaveError(DeviceError):
    """PSLVERR: unmapped address, read-only register or refused write."""


class CoreInReset(DeviceError):
    """The core domain was in reset and the access was not attempted."""


class VersionError(DeviceError):
    """The device speaks a host protocol version other than the one of this tool."""


class ResponseLost(TransportError):
    """A response lost on the link. The link is back, and the command must be set up and sent again."""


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


@dataclass
class LinkEvent:
    """A resync, a board reset seen from the epoch, a copy dropped or an acknowledgement not honoured."""

    kind: str
    detail: str
    data: Dict[str, Any] = field(default_factory=dict)


def random_tag() -> int:
    """A first tag for a new process.

    A version 1 bridge reads the check word of the opening command as a
    command of its own, so the tag is drawn among those whose opening check
    word carries an op that such a bridge does not know. It then answers and
    drops that one word, and the refusal leaves it ready for the next process.
    """
    safe = [tag for tag in range(256)
            if not 1 <= protocol.encode_reg_read_repeat(tag, PROTOCOL_VERSION_ADDRESS, 1)[-1] >> 12 <= 5]
    return secrets.choice(safe)


class Device:
    def __init__(self, transport: Transport, timeout: float = 1.0, attempts: int = 10,
                 first_tag: Optional[int] = None) -> None:
        if attempts < 1:
            raise ValueError("attempts must be at least 1")
        self.transport = transport
        self.timeout = timeout
        self.attempts = attempts
        self.decoder = ResponseDecoder()
        self.sequence = SequenceTracker()
        self._tag = ((random_tag() if first_tag is None else first_tag) - 1) & 0xFF
        self.opened = False
        self.version: Optional[int] = None
        self.epoch: Optional[int] = None
        self.board_resets = 0
        self.ack_refusals = 0
        self._ack_sent: Optional[tuple] = None
        self._epoch_seen: Optional[int] = None
        self.last_poll: Optional[float] = None
        self.events: List[LinkEvent] = []
        self.on_event: Optional[Callable[[LinkEvent], None]] = None

        # Words of the register command that the bridge's copy may hold, None when unknown
        self._copy_words: Optional[List[int]] = None

    def _next_tag(self) -> int:
        self._tag = (self._tag + 1) & 0xFF
        return self._tag

    def _event(self, kind: str, detail: str, **data: Any) -> None:
        event = LinkEvent(kind=kind, detail=detail, data=data)
        self.events.append(event)
        if self.on_event is not None:
            self.on_event(event)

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
        if response.status == protocol.STATUS_CHECK_FAILED:
            error = protocol.ProtocolError(f"op {op} tag 0x{tag:02x} answered with status 10, the bridge found its "
                                           f"check word wrong")
            error.response = response
            raise error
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

    def _settle(self) -> None:
        """Flush the host side and drop words until one timeout passes without any."""
        self.transport.flush()
        while self.transport.read_words(256, self.timeout):
            pass
        self.decoder = ResponseDecoder()

    # Link
    def open(self, settle: bool = False) -> int:
        """Open the link as a new process must, and return the attempts that went unanswered.

        PROTOCOL_VERSION is read with REG_READ_REPEAT, which the bridge never
        answers from its copy, and a device of another version is refused.
        FPGA_ID is read next, which leaves the copy on a constant read.
        """
        self.transport.flush()
        if settle:
            self._settle()
        missed = 0
        while True:
            if missed >= self.attempts:
                raise TransportError(f"no answer to the PROTOCOL_VERSION read in {self.attempts} attempts of "
                                     f"{self.timeout} s")
            tag = self._next_tag()
            try:
                response = self._run(protocol.encode_reg_read_repeat(tag, PROTOCOL_VERSION_ADDRESS, 1),
                                     protocol.OP_REG_READ_REPEAT, tag, count=1)
            except (TransportError, protocol.ProtocolError) as error:
                # A version 1 bridge answers PSLVERR there, one word short of a version 2 response
                partial = getattr(error, "response", None)
                if partial is not None and partial.length >= 3 and partial.status == protocol.STATUS_SLAVE_ERROR:
                    break
                missed += 1
                self._settle()
                continue
            if response.status == protocol.STATUS_CORE_IN_RESET:
                missed += 1
                time.sleep(self.timeout)
                continue
            if response.status != protocol.STATUS_OK:
                break
            self.version = response.values[0]
            if self.version != protocol.PROTOCOL_VERSION:
                raise VersionError(f"the device speaks host protocol version {self.version} (PROTOCOL_VERSION "
                                   f"0x{PROTOCOL_VERSION_ADDRESS:04x}), and this tool speaks version "
                                   f"{protocol.PROTOCOL_VERSION} only", response.status)
            self.opened = True
            fpga_id = self.read(FPGA_ID_ADDRESS)
            if fpga_id != FPGA_ID_VALUE:
                raise DeviceError(f"FPGA_ID reads 0x{fpga_id:08x}, not 0x{FPGA_ID_VALUE:08x}", 0)
            return missed
        raise VersionError(f"the device answers PSLVERR at PROTOCOL_VERSION (0x{PROTOCOL_VERSION_ADDRESS:04x}), so "
                           f"it speaks host protocol version 1 (release 2.2 or older), and this tool speaks version "
                           f"{protocol.PROTOCOL_VERSION} only", protocol.STATUS_SLAVE_ERROR)

    def _ensure_open(self) -> None:
        if not self.opened:
            self.open()

    def resync(self, reason: str = "requested", attempts: Optional[int] = None) -> int:
        """Bring the host back in step with the bridge after a lost response, and return the probes unanswered.

        Each attempt flushes the host side, drops words until one timeout
        passes without any, and reads FPGA_ID with REG_READ_REPEAT, which
        leaves the bridge's copy alone. A link that was never opened is opened.
        """
        if not self.opened:
            return self.open(settle=True)
        attempts = self.attempts if attempts is None else attempts
        for missed in range(attempts):
            self._settle()
            tag = self._next_tag()
            try:
                self._run(protocol.encode_reg_read_repeat(tag, FPGA_ID_ADDRESS, 1), protocol.OP_REG_READ_REPEAT, tag,
                          count=1)
            except (TransportError, protocol.ProtocolError):
                continue
            self._event("resync", f"{reason}; FPGA_ID probe answered after {missed} unanswered", reason=reason,
                        probe="FPGA_ID", unanswered=missed)
            return missed
        raise TransportError(f"no answer to FPGA_ID in {attempts} attempts of {self.timeout} s")

    def _register(self, op: int, build: Callable[[int], List[int]], what: str) -> Response:
        """One REG_READ or REG_WRITE, resent with its own tag and words until a whole response arrives.

        The bridge answers a resend from its copy when it had executed the
        command, so a write is made once. Before a command whose words equal
        those the copy may hold (its tag comes round every 256 commands), a
        read of FPGA_ID replaces the copy.
        """
        self._ensure_open()
        words = self._clear_of_copy(op, build)
        tag = self._next_tag()

        first: Optional[str] = None
        for attempt in range(self.attempts):
            if attempt:
                self._settle()
            try:
                response = self._run(words, op, tag)
            except (TransportError, protocol.ProtocolError) as error:
                first = first or str(error)
                continue
            self._copy_words = words[:-1]
            if attempt:
                self._event("resync", f"{first}; resent, answered after {attempt - 1} unanswered resends",
                            reason=first, probe=f"resend of op {op} tag 0x{tag:02x}", unanswered=attempt - 1)
            return response
        self._copy_words = None
        raise TransportError(f"{what}: no whole response to op {op} tag 0x{tag:02x} in {self.attempts} attempts of "
                             f"{self.timeout} s; first loss: {first}")

    def _clear_of_copy(self, op: int, build: Callable[[int], List[int]]) -> List[int]:
        """The words of the next register command, after a read of FPGA_ID where the copy could answer them."""
        words = build((self._tag + 1) & 0xFF)
        constant = op == protocol.OP_REG_READ and words[1] == FPGA_ID_ADDRESS
        if not constant and (self._copy_words is None or self._copy_words == words[:-1]):
            self._register(protocol.OP_REG_READ, lambda tag: protocol.encode_reg_read(tag, FPGA_ID_ADDRESS),
                           "read FPGA_ID")
            words = build((self._tag + 1) & 0xFF)
        return words

    def read(self, address: int) -> int:
        response = self._register(protocol.OP_REG_READ, lambda tag: protocol.encode_reg_read(tag, address),
                                  f"read 0x{address:04x}")
        self._check(response, f"read 0x{address:04x}")
        return response.values[0]

    def write(self, address: int, value: int) -> None:
        response = self._register(protocol.OP_REG_WRITE, lambda tag: protocol.encode_reg_write(tag, address, value),
                                  f"write 0x{address:04x}")
        self._check(response, f"write 0x{address:04x}")

    def read_repeat(self, address: int, count: int, rewind: Optional[Callable[[int], None]] = None) -> List[int]:
        """n reads of one address, in commands of at most 65,535.

        A lost response is never resent as it stands, because the reads may
        have advanced a read pointer. With rewind, the link is resynced,
        rewind(values read so far) sets the pointer up again and the command
        is sent again. Without it ResponseLost is raised after the resync.
        """
        self._ensure_open()
        values: List[int] = []
        losses = 0
        while count > 0:
            chunk = min(count, 0xFFFF)
            tag = self._next_tag()
            try:
                response = self._run(protocol.encode_reg_read_repeat(tag, address, chunk),
                                     protocol.OP_REG_READ_REPEAT, tag, count=chunk)
            except (TransportError, protocol.ProtocolError) as error:
                losses += 1
                self.resync(str(error))
                if rewind is None or losses >= self.attempts:
                    raise ResponseLost(f"repeated read of 0x{address:04x}: response lost ({error}); the link is "
                                       f"back, so set up the read pointer again and read again") from error
                rewind(len(values))
                continue
            self._check(response, f"repeated read of 0x{address:04x}")
            values.extend(response.values)
            count -= chunk
        return values

    # Result stream
    def result_read(self, max_words: int = 0xFFFF) -> List[Record]:
        """One RESULT_READ that acknowledges the last record received. Returns the new whole records it carried.

        A response lost on the link keeps its whole records, and the link is
        resynced. The records after them come again in the next RESULT_READ,
        because none was acknowledged. A record that arrived whole but cannot
        be decoded, such as one of an unknown format version, raises
        RecordError with the records before it in its records attribute.
        """
        records = self._result_read(max_words)
        if records is None:
            records = self._result_read(max_words) or []
        return records

    def _result_read(self, max_words: int) -> Optional[List[Record]]:
        self._ensure_open()
        tag = self._next_tag()
        last = self.sequence.last
        flags = protocol.ack_flags(self.epoch or 0, last is not None)
        previous, self._ack_sent = self._ack_sent, (self.epoch, last)
        self.last_poll = time.monotonic()
        try:
            response = self._run(protocol.encode_result_read(tag, max_words, last or 0, flags),
                                 protocol.OP_RESULT_READ, tag, max_words=max_words)
        except (TransportError, protocol.ProtocolError) as error:
            self.resync(f"RESULT_READ tag 0x{tag:02x}: {error}")
            cut = getattr(error, "response", None)
            return self._whole_records(cut) if cut is not None else []
        if response.status not in (protocol.STATUS_OK, protocol.STATUS_ACK_REFUSED):
            self._check(response, "result read")
        epoch = self.epoch
        records = self._whole_records(response)

        # The bridge refuses an acknowledgement of the record that it freed last (d = 0), which every poll
        # without a new record repeats, so only a refusal of a newly acknowledged record is reported
        repeated = previous == (epoch, last)
        if response.status == protocol.STATUS_ACK_REFUSED and epoch == response.epoch and not repeated:
            self.ack_refusals += 1
            self._event("ack refused", f"RESULT_READ tag 0x{tag:02x}: the acknowledgement of record {last} in epoch "
                                       f"{epoch} was not honoured (status 11)", sequence=last, epoch=epoch)
        return records

    def _whole_records(self, response: Response) -> Optional[List[Record]]:
        """The new whole records of a response, or None when its epoch word is taken as not yet confirmed.

        The e word carries no check word of its own, so a new epoch is taken
        only when two responses in a row carry it. The records of the first
        one are not taken, and come again because none is acknowledged.
        """
        if response.epoch is not None and response.epoch != self.epoch:
            if self._epoch_seen != response.epoch:
                self._epoch_seen = response.epoch
                return None
            if self.epoch is not None:
                self.board_resets += 1
                self.sequence.reset()
                self._event("board reset", f"epoch {self.epoch} became {response.epoch}: a board reset, so the "
                                           f"records that follow are new", old=self.epoch, new=response.epoch)
            self.epoch = response.epoch
        if response.epoch is not None:
            self._epoch_seen = response.epoch
        records = []
        for frame in response.frames:
            if not frame.checked:
                break
            if self.sequence.feed(frame.sequence) is None:
                self._event("copy", f"record {frame.sequence} received again and dropped", sequence=frame.sequence)
                continue
            try:
                records.append(decode_record(frame.words, sequence=frame.sequence))
            except RecordError as error:
                error.records = records
                raise
        return records

    def acknowledge(self) -> None:
        """Free the records received so far and take no more, so that a later process does not receive them."""
        if self.sequence.last is not None:
            self.result_read(protocol.RESULT_READ_EMPTY)

    def clip_read(self, slot: int, offset: int, count: int, retries: int = 5) -> ClipData:
        """Read count SDRAM words of a clip slot from a word offset.

        The chunks that pass their check are kept. After a cut (a timeout, a
        failed check word or a word that does not fit) the link is resynced and
        CLIP_READ is sent again from the first missing offset. The read gives up
        after retries commands in a row that bring no new chunk. A refusal
        raises ClipRefused, except status 4, which is asked again within the
        same bound.
        """
        self._ensure_open()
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

            if response is not None and response.done and response.status == protocol.STATUS_UNKNOWN_OP:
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
                self.resync(f"CLIP_READ of slot {slot} at offset {at}: {error}")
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
            raise ValueError(f"max_words must be at least {MIN_RESULT_WORDS}, the least budget of a poll")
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
