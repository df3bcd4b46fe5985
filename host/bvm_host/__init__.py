"""Host library for the banding-visibility prototype's USB link."""

from .protocol import (
    CHUNK_MARK,
    END_WORD,
    FRAME_MARK,
    OP_CLIP_READ,
    OP_REG_READ,
    OP_REG_READ_REPEAT,
    OP_REG_WRITE,
    OP_RESULT_READ,
    PROTOCOL_VERSION,
    STATUS_ACK_REFUSED,
    STATUS_CHECK_FAILED,
    STATUS_CORE_IN_RESET,
    STATUS_OK,
    STATUS_SLAVE_ERROR,
    STATUS_UNKNOWN_OP,
    ClipChunk,
    ProtocolError,
    Response,
    ResponseDecoder,
    ResultFrame,
)
from .records import Record, RecordError, SequenceTracker, UnknownVersion, decode_record, split_records
from .transport import FileTransport, MemoryTransport, Transport, TransportError
from .device import (ClipChanged, ClipData, ClipRefused, CoreInReset, Device, DeviceError, HoldInfo, HoldStatus, InputEntry,
                     LinkEvent, ResponseLost, SlaveError, VersionError)

__all__ = [
    "CHUNK_MARK", "END_WORD", "FRAME_MARK", "OP_CLIP_READ", "OP_REG_READ", "OP_REG_READ_REPEAT", "OP_REG_WRITE",
    "OP_RESULT_READ", "PROTOCOL_VERSION", "STATUS_ACK_REFUSED", "STATUS_CHECK_FAILED", "STATUS_CORE_IN_RESET",
    "STATUS_OK", "STATUS_SLAVE_ERROR", "STATUS_UNKNOWN_OP",
    "ClipChunk", "ProtocolError", "Response", "ResponseDecoder", "ResultFrame",
    "Record", "RecordError", "SequenceTracker", "UnknownVersion", "decode_record", "split_records",
    "FileTransport", "MemoryTransport", "Transport", "TransportError",
    "ClipChanged", "ClipData", "ClipRefused", "CoreInReset", "Device", "DeviceError", "HoldInfo", "HoldStatus",
    "InputEntry", "LinkEvent", "ResponseLost", "SlaveError", "VersionError",
]
