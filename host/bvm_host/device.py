"""Register and result access through the bridge."""

from typing import Iterator, List, Optional

from . import protocol
from .protocol import Response, ResponseDecoder
from .records import Record, RecordError, SequenceTracker, decode_record
from .transport import Transport, TransportError

FPGA_ID_ADDRESS = 0x8000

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

    def _run(self, words: List[int], op: int, tag: int, count: int = 0, max_words: int = 0) -> Response:
        response = self.decoder.expect(op, tag, count=count, max_words=max_words)
        self.transport.write_words(words)
        while not response.done:
            got = self.transport.read_words(256, self.timeout)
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
