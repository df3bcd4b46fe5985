"""Protocol-level stand-in for the bridge, the register bus, the result FIFO and the clip store."""

import zlib
from array import array
from collections import deque
from dataclasses import dataclass
from typing import Callable, Deque, Dict, List, Optional, Sequence, Tuple

from bvm_host import protocol

FPGA_ID = 0x42564D46
BLOCK_ID = 0x42564D01
RECORD_VERSION = 2

PROTOCOL_VERSION = 0x803C
RESET_COUNTS = 0x80E8

MODE = 0x8004
STORE_STATUS = 0x802C
DOMAIN_STATUS = 0x8030
BLOCK_STATUS = 0x010
INPUT_TABLE = range(0x8040, 0x80E0, 4)

# Shadowed block registers with their reset values and field masks
SHADOWED = {
    0x028: (0x04380780, 0xFFFFFFFF),
    0x02C: (0x1F, 0x1F),
    0x030: (655, 0xFFFF),
    0x038: (6554, 0xFFFF),
    0x03C: (32, 0xFF),
    0x0A0: (0x4444, 0xFFFF),
}
SHADOWED.update({0x040 + 4 * s: (48, 0x1FFF) for s in range(5)})
SHADOWED.update({0x060 + 4 * s: (1, 0xFF) for s in range(5)})
SHADOWED.update({base + 8 * k: (0x01030301, 0xFFFFFFFF) for k in range(4) for base in (0x080, 0x084)})

# VIDEO_FORMAT, VIDEO_TIMING and VIDEO_RATE with their reset values, plain storage here
VIDEO = {0x800C: 0x04380780, 0x8010: 0x04650898, 0x8014: 1485}


def encoded_word(frame_id: int, address: int) -> int:
    """A store word that carries {frame id[6:0], word address[19:0]} in three codes, each 64 plus 9 bits of it."""
    payload = (frame_id & 0x7F) << 20 | (address & 0xFFFFF)
    return sum((64 + (payload >> 9 * i & 0x1FF)) << 10 * i for i in range(3))


def input_info(attempt: int, slot: int, frame_number: int) -> int:
    return (attempt & 0xFF) << 24 | 1 << 23 | (slot & 0x1F) << 16 | (frame_number & 0xFFFF)


class SimBridge:
    """The bridge of host protocol version 2 as the Host protocol document gives it, with the registers behind it.

    Commands end in a check word, and every response but RESULT_READ and a
    granted CLIP_READ ends in one. The bridge keeps a copy of the last
    REG_READ or REG_WRITE that it executed, and the result FIFO frees records
    only when an acknowledgement names them. Each call stands for one USB
    write of the host, so the words that a status 3 or 10 leaves are dropped
    at the end of the call, where RXF# rises.
    """

    def __init__(self, version: int = 2) -> None:
        self.registers: Dict[int, int] = {0x0000: BLOCK_ID, 0x0004: RECORD_VERSION, 0x8000: FPGA_ID, 0x8004: 0,
                                          0x0008: 0, PROTOCOL_VERSION: version}
        self.registers.update({address: reset for address, (reset, _) in SHADOWED.items()})
        self.registers.update(VIDEO)
        self.read_only = {0x0000, 0x0004, 0x8000, PROTOCOL_VERSION}
        self.core_in_reset = False
        self.commit_pending = False
        self.contrast_address = 0
        self.shadow = [[0] * 4096 for _ in range(5)]
        self.sequence = 0
        self.writes: List[Tuple[int, int]] = []
        self._words: List[int] = []
        self.reset_counts = 0x0101

        # Result FIFO: every record not yet freed, oldest first, and the acknowledgement state
        self.fifo: Deque[Tuple[int, List[int]]] = deque()
        self.epoch = 1
        self.sent_any = False
        self.sent_last = 0
        self.freed_last = 0xFFFF
        self.acks: List[Tuple[int, int, int, bool]] = []

        # Copy of the last register command executed, and what the bridge answered
        self.copy: Optional[Tuple[Tuple[int, ...], List[int]]] = None
        self.copy_answers = 0
        self.check_failures = 0
        self.executed: List[List[int]] = []

        # Block status and the frame store. STATUS is plain storage, because the resync tests write 0x010
        self.registers[BLOCK_STATUS] = 0
        self.registers[MODE] = 0
        self.domain_status = 0x8
        self.store: Dict[int, array] = {}
        self.clip_complete = False
        self.attempt = 0
        self.passes = 0
        self.frame_number = 0
        self.input_table = [(0, 0)] * protocol.CLIP_SLOTS

        # Recording scripted by a test, applied after some STORE_STATUS reads
        self.on_record: Optional[Callable[["SimBridge"], None]] = None
        self._recording: Optional[Callable[[], None]] = None
        self._recording_reads = 0

        # Faults planted in the next CLIP_READ answers, and every CLIP_READ served
        self.clip_faults: Deque[Tuple[str, int, int]] = deque()
        self.clip_reads: List[Tuple[int, int, int, int]] = []

        # A bridge without clip read-back answers CLIP_READ as an unknown op
        self.clip_read_served = True

    # Result FIFO side
    def add_record(self, words: List[int], sequence: Optional[int] = None) -> None:
        if sequence is None:
            sequence = self.sequence
        self.fifo.append((sequence & 0xFFFF, list(words)))
        self.sequence = sequence + 1

    def discard_record(self) -> None:
        """A record cut by a core reset, discarded with its sequence number."""
        self.sequence += 1

    # Resets
    def _reset_block(self) -> None:
        self.registers.update({address: reset for address, (reset, _) in SHADOWED.items()})
        self.registers[BLOCK_STATUS] = 0
        self.registers[0x0008] = 0
        self.commit_pending = False
        self.contrast_address = 0
        self.shadow = [[0] * 4096 for _ in range(5)]

    def core_reset(self, cut_record: bool = False) -> None:
        """A core-domain reset alone: the block's registers return to their reset values."""
        self._reset_block()
        self.reset_counts += 0x0100
        if cut_record:
            self.discard_record()

    def board_reset(self) -> None:
        """A board reset: every register, the result FIFO, the copy and the sequence start again, the epoch steps."""
        self._reset_block()
        self.registers[MODE] = 0
        self.registers.update(VIDEO)
        self.reset_counts = (self.reset_counts + 0x0100) & 0xFF00 | (self.reset_counts + 1) & 0xFF
        self.epoch = (self.epoch + 1) & 0xFF
        self.sequence = 0
        self.fifo.clear()
        self.sent_any = False
        self.freed_last = 0xFFFF
        self.copy = None
        self._words = []
        self.sdram_reset()
        self.attempt = 0
        self.input_table = [(0, 0)] * protocol.CLIP_SLOTS

    @property
    def generation(self) -> int:
        return self.registers[BLOCK_STATUS] & 0xFF

    @generation.setter
    def generation(self, value: int) -> None:
        self.registers[BLOCK_STATUS] = self.registers[BLOCK_STATUS] & ~0xFF | value & 0xFF

    def barrier(self) -> None:
        if self.commit_pending:
            self.generation = self.generation + 1
        self.commit_pending = False

    # Frame store
    @property
    def mode(self) -> int:
        return self.registers[MODE] & 3

    @property
    def replay_count(self) -> int:
        return self.registers[MODE] >> 8 & 0xFF

    def store_status(self) -> int:
        finished = self.replay_count != 0 and self.passes >= self.replay_count
        recorded = protocol.CLIP_SLOTS if self.clip_complete else 0
        return (self.mode | int(self.clip_complete) << 2 | int(finished) << 3 | (self.attempt & 0xFF) << 8 |
                recorded << 16 | min(self.passes, 63) << 26)

    def slot_word(self, slot: int, address: int) -> int:
        words = self.store.get(slot)
        if words is not None and address < len(words):
            return words[address]
        return encoded_word(slot, address)

    def set_input_entry(self, slot: int, words: Sequence[int], attempt: int, frame_number: int) -> None:
        """Write the table entry that the unpacker writes after passing words of slot to the block."""
        crc = zlib.crc32(array("I", words).tobytes())
        self.input_table[slot] = (crc, input_info(attempt, slot, frame_number))

    def record_clip(self, frames: Sequence[Sequence[int]], records: Sequence[Sequence[int]] = (),
                    block_frames: Optional[Sequence[Sequence[int]]] = None, passes: Optional[int] = None,
                    after_status_reads: int = 0) -> None:
        """Complete the recording of the current attempt with 20 frames of store words.

        A frame passes the barrier first, which applies a pending commit. The
        replay is taken as done for the replay count (or passes), the records
        queue in the result FIFO, and the input table takes the words that the
        block was given (block_frames, default frames). With after_status_reads
        the whole recording lands only after that many STORE_STATUS reads.
        """
        if len(frames) != protocol.CLIP_SLOTS:
            raise ValueError(f"a clip holds {protocol.CLIP_SLOTS} frames, not {len(frames)}")
        block_frames = frames if block_frames is None else block_frames

        def land() -> None:
            self.barrier()
            for slot, words in enumerate(frames):
                self.store[slot] = array("I", words)
                self.set_input_entry(slot, block_frames[slot], self.attempt, self.frame_number + slot)
            self.frame_number += protocol.CLIP_SLOTS
            self.clip_complete = True
            self.passes = self.replay_count if passes is None else passes
            for record in records:
                self.add_record(record)

        self._recording = land
        self._recording_reads = after_status_reads
        if after_status_reads == 0:
            self._land_recording()

    def _land_recording(self) -> None:
        land, self._recording = self._recording, None
        if land is not None:
            land()

    def sdram_reset(self) -> None:
        self.clip_complete = False
        self.store.clear()

    def _write_mode(self, value: int) -> None:
        entering = value & 3 == 2 and self.mode != 2
        if self.mode == 2 and not self.clip_complete and value & 3 != 2:
            self.store.clear()
        self.registers[MODE] = value & 0xFF03
        if entering:
            self.attempt = self.attempt % 255 + 1
            self.clip_complete = False
            self.passes = 0
            self._recording = None
            if self.on_record is not None:
                self.on_record(self)

    # Faults of the next CLIP_READ answers
    def cut_clip_read(self, at_word: int) -> None:
        """Cut the next answer before word at_word, as a link reset does."""
        self.clip_faults.append(("cut", at_word, 0))

    def corrupt_clip_read(self, at_word: int, mask: int = 0x0001) -> None:
        """XOR mask into word at_word of the next answer and send the rest unchanged."""
        self.clip_faults.append(("corrupt", at_word, mask))

    def pass_clip_read(self) -> None:
        """Send the next answer whole, so that the fault planted after it meets a later answer."""
        self.clip_faults.append(("pass", 0, 0))

    def sdram_reset_in_clip_read(self, at_word: int) -> None:
        """An SDRAM-domain reset: before word 1 (the header not yet there) the answer is refused with
        status 4, from word 1 on it stops before word at_word. The clip is lost either way."""
        self.clip_faults.append(("sdram_reset", at_word, 0))

    # Register bus
    def _access(self, address: int, write: bool, value: int = 0) -> Tuple[int, int]:
        if address == RESET_COUNTS:
            return (protocol.STATUS_SLAVE_ERROR, 0) if write else (protocol.STATUS_OK, self.reset_counts)
        if address in INPUT_TABLE:
            if write:
                return protocol.STATUS_SLAVE_ERROR, 0
            crc, info = self.input_table[(address - 0x8040) // 8]
            return protocol.STATUS_OK, info if address & 4 else crc
        if address in (STORE_STATUS, DOMAIN_STATUS):
            if write:
                return protocol.STATUS_SLAVE_ERROR, 0
            if address == DOMAIN_STATUS:
                return protocol.STATUS_OK, self.domain_status
            if self._recording is not None:
                self._recording_reads -= 1
                if self._recording_reads <= 0:
                    self._land_recording()
            return protocol.STATUS_OK, self.store_status()
        if address == MODE and write:
            self._write_mode(value)
            self.writes.append((address, value))
            return protocol.STATUS_OK, 0
        if address == 0x00C:
            if write:
                self.commit_pending = self.commit_pending or bool(value & 1)
                return protocol.STATUS_OK, 0
            return protocol.STATUS_OK, int(self.commit_pending)
        if address == 0x100:
            if write:
                self.contrast_address = value & 0x7FFF
            return protocol.STATUS_OK, self.contrast_address
        if address == 0x104:
            entry, scale = self.contrast_address & 0xFFF, self.contrast_address >> 12 & 7
            if write and self.commit_pending:
                return protocol.STATUS_SLAVE_ERROR, 0
            if write:
                for s in (range(5) if scale == 7 else [scale] if scale < 5 else []):
                    self.shadow[s][entry] = value & 0xFFFF
                result = 0
            else:
                result = self.shadow[scale if scale < 5 else 0][entry]
            self.contrast_address = (self.contrast_address & 0x7000) | ((entry + 1) & 0xFFF)
            return protocol.STATUS_OK, result
        if address not in self.registers or (write and address in self.read_only):
            return protocol.STATUS_SLAVE_ERROR, 0
        if address in SHADOWED and write:
            if self.commit_pending:
                return protocol.STATUS_SLAVE_ERROR, 0
            value &= SHADOWED[address][1]
        if write:
            self.registers[address] = value
            self.writes.append((address, value))
            return protocol.STATUS_OK, 0
        return protocol.STATUS_OK, self.registers[address]

    def __call__(self, words: List[int]) -> List[int]:
        self._words.extend(words)
        out: List[int] = []
        while self._words:
            c0 = self._words[0]
            op, tag = c0 >> 12, c0 & 0xFF
            need = protocol.COMMAND_WORDS.get(op, 1)
            if op == protocol.OP_CLIP_READ and not self.clip_read_served:
                need = 1
            if len(self._words) < need:
                break
            command, self._words = self._words[:need], self._words[need:]
            if need == 1:
                out.extend(self._short(op, protocol.STATUS_UNKNOWN_OP, tag))
            elif command[-1] != protocol.record_crc(command[:-1]):
                self.check_failures += 1
                out.extend(self._short(op, protocol.STATUS_CHECK_FAILED, tag))
            else:
                out.extend(self._execute(op, tag, command[:-1]))
        return out

    def _header(self, op: int, status: int, tag: int) -> int:
        return op << 12 | status << 8 | tag

    def _short(self, op: int, status: int, tag: int) -> List[int]:
        """r0 and its check word, after which the words left in this write are dropped."""
        self._words = []
        return protocol.with_check([self._header(op, status, tag)])

    def _execute(self, op: int, tag: int, command: List[int]) -> List[int]:
        if op in (protocol.OP_REG_READ, protocol.OP_REG_WRITE):
            key = tuple(command)
            if self.copy is not None and self.copy[0] == key:
                self.copy_answers += 1
                return list(self.copy[1])
            self.executed.append(list(command))
            answer = protocol.with_check(self._register(op, tag, command))
            self.copy = (key, answer)
            return answer
        if op == protocol.OP_REG_READ_REPEAT:
            return protocol.with_check(self._repeat(op, tag, command[1], command[2]))
        if op == protocol.OP_RESULT_READ:
            return self._result_read(tag, command)
        if op == protocol.OP_CLIP_READ and self.clip_read_served:
            return self._clip_read(tag, command)
        return self._short(op, protocol.STATUS_UNKNOWN_OP, tag)

    def _register(self, op: int, tag: int, command: List[int]) -> List[int]:
        if op == protocol.OP_REG_READ:
            if self.core_in_reset:
                return [self._header(op, 2, tag), 0, 0]
            status, value = self._access(command[1], False)
            return [self._header(op, status, tag), value & 0xFFFF, value >> 16]
        if self.core_in_reset:
            return [self._header(op, 2, tag)]
        status, _ = self._access(command[1], True, command[2] | command[3] << 16)
        return [self._header(op, status, tag)]

    def _repeat(self, op: int, tag: int, address: int, count: int) -> List[int]:
        if count == 0:
            return [self._header(op, 2 if self.core_in_reset else 0, tag)]
        if self.core_in_reset:
            return [self._header(op, 2, tag)] + [0] * (2 * count)
        status, value = self._access(address, False)
        out = [self._header(op, status, tag), value & 0xFFFF, value >> 16]
        for _ in range(count - 1):
            value = self._access(address, False)[1] if status == 0 else 0
            out += [value & 0xFFFF, value >> 16]
        return out

    def _honoured(self, ack_seq: int, flags: int) -> bool:
        distance = (ack_seq - self.freed_last) & 0xFFFF
        return (flags >> 8 == self.epoch and self.sent_any and
                1 <= distance <= (self.sent_last - self.freed_last) & 0xFFFF)

    def _result_read(self, tag: int, command: List[int]) -> List[int]:
        max_words, ack_seq, flags = command[1], command[2], command[3]
        status = 0
        if flags & 1:
            honoured = self._honoured(ack_seq, flags)
            self.acks.append((ack_seq, flags >> 8, self.epoch, honoured))
            if honoured:
                distance = (ack_seq - self.freed_last) & 0xFFFF
                while self.fifo and 1 <= (self.fifo[0][0] - self.freed_last) & 0xFFFF <= distance:
                    self.fifo.popleft()
                self.freed_last = ack_seq
            else:
                status = protocol.STATUS_ACK_REFUSED

        # Send from the oldest record not freed
        budget = max(max_words, protocol.RESULT_READ_EMPTY) - protocol.RESULT_READ_EMPTY
        out = [self._header(protocol.OP_RESULT_READ, status, tag), self.epoch]
        for sequence, record in self.fifo:
            if 3 + 2 * len(record) > budget:
                break
            budget -= 3 + 2 * len(record)
            framed = [protocol.FRAME_MARK, sequence]
            for word in record:
                framed += [word & 0xFFFF, word >> 16]
            out += protocol.with_check(framed)
            self.sent_any, self.sent_last = True, sequence
        return out + [protocol.END_WORD]

    def _clip_status(self, command: List[int]) -> Tuple[int, int, int]:
        slot, offset, count = command[1], command[2] | (command[3] & 0xF) << 16, command[4] | (command[5] & 0xF) << 16
        range_beyond = command[3] >> 4 or command[5] >> 4 or offset + count > protocol.SLOT_WORDS
        if self.domain_status & 2:
            status = protocol.CLIP_SDRAM_IN_RESET
        elif protocol.RING_BASE <= slot < protocol.RING_BASE + protocol.RING_SLOTS:
            held = slot == self.held_slot()
            status = (protocol.CLIP_NOT_HELD if not held else protocol.CLIP_RANGE_BEYOND if range_beyond else
                      protocol.CLIP_GRANTED)
        elif self.mode == 2 and not self.clip_complete:
            status = protocol.CLIP_RECORDING
        elif not self.clip_complete:
            status = protocol.CLIP_NO_CLIP
        elif slot > 19:
            status = protocol.CLIP_SLOT_BEYOND
        elif range_beyond:
            status = protocol.CLIP_RANGE_BEYOND
        else:
            status = protocol.CLIP_GRANTED
        return status, offset, count

    def held_slot(self) -> Optional[int]:
        return None

    def _clip_read(self, tag: int, command: List[int]) -> List[int]:
        status, offset, count = self._clip_status(command)
        slot = command[1]
        self.clip_reads.append((tag, slot, offset, count))
        fault = self.clip_faults.popleft() if self.clip_faults else None
        if fault is not None and fault[0] == "sdram_reset":
            self.sdram_reset()
            if fault[1] < 1:
                status = protocol.CLIP_SDRAM_IN_RESET
        if status != protocol.CLIP_GRANTED:
            return protocol.with_check([self._header(protocol.OP_CLIP_READ, status, tag)])

        # Build the granted answer chunk by chunk, with attempt 0 for a held frame
        out = [self._header(protocol.OP_CLIP_READ, 0, tag)]
        attempt = 0 if slot >= protocol.RING_BASE else self.attempt & 0xFF
        for chunk_offset, length in protocol.clip_chunks(offset, count):
            chunk = [protocol.CHUNK_MARK, attempt << 8 | (slot & 0x1F), chunk_offset & 0xFFFF,
                     length << 4 | chunk_offset >> 16]
            for address in range(chunk_offset, chunk_offset + length):
                word = self.slot_word(slot, address)
                chunk += [word & 0xFFFF, word >> 16]
            out += chunk + [protocol.record_crc(chunk)]
        out.append(protocol.END_WORD)

        if fault is None:
            return out
        kind, at_word, mask = fault
        if kind == "pass":
            return out
        if kind == "corrupt":
            out[at_word] ^= mask
            return out
        return out[:at_word]


HOLD_REQUEST = 0x8034
HOLD_STATUS = 0x8038
HOLD_CRC = 0x80E0
HOLD_INFO = 0x80E4
SOFT_RESET = 0x8008
DROPPED_FRAMES = 0x018
DROPPED_RECORDS = 0x01C

# Answer words that a command costs at least, so that register polls let frames pass
COMMAND_COST = 100


@dataclass
class Grant:
    """A ring frame granted to the block reader."""

    chain: int
    slot: int
    number: int
    store_frame: int
    block_frame: int
    words: Sequence[int]
    restart: bool


class ContinuousBridge(SimBridge):
    """SimBridge with continuous mode on the ring slots 20 to 23, the hold and its registers.

    Time runs in answer words, at least COMMAND_COST a command. Every half of
    frame_words one step happens: a grant of the newest stored frame, marked
    when a hold is armed, then its rd_done. The records of a granted frame
    queue at the next grant, because the block ends a frame after the reader.
    The frames follow one chain of the given frames, whose records the model
    wrote with a restart on the first. A commit, a change into continuous mode,
    an SDRAM-domain reset and the end of the list start the chain again.
    """

    def __init__(self, frames: Sequence[Sequence[int]], records: Sequence[Sequence[Sequence[int]]],
                 frame_words: int = 16000, fifo_words: Optional[int] = None) -> None:
        super().__init__()
        self.frames = frames
        self.chain_records = records
        self.frame_words = frame_words
        self.fifo_words = fifo_words
        self.time = 0
        self.next_step = frame_words // 2
        self.reading = False
        self.chain = 0
        self.restart_next = True
        self.store_frame = 0
        self.block_frame = 0
        self.newest: Optional[int] = None
        self.pending: Optional[Grant] = None
        self.grants = 0
        self.dropped_records = 0
        self.dropped_frames = 0

        # Manager state, with served kept through an SDRAM-domain reset
        self.level = 0
        self.served = 0
        self.armed = False
        self.in_flight: Optional[Grant] = None
        self.held: Optional[Grant] = None
        self.out_index = 3
        self.hold_crc = 0
        self.hold_info = 0

        # Faults planted by a test
        self.block_fault: Optional[Callable[[Grant], Sequence[int]]] = None
        self.record_fault: Optional[Callable[[Grant, List[List[int]]], None]] = None
        self.hold_info_stuck = False
        self.hold_info_kept = False
        self.on_held: Optional[Callable[["ContinuousBridge"], None]] = None

    def held_slot(self) -> Optional[int]:
        return self.held.slot if self.held is not None else None

    def hold_status(self) -> int:
        shown = self.held or self.in_flight
        frame, slot = (shown.store_frame & 0xFFFF, shown.slot) if shown is not None else (0, 0)
        lost = self.served != 0 and not (self.armed or self.in_flight or self.held)
        return (frame | slot << 16 | self.served << 21 | int(self.armed) << 24 | int(self.in_flight is not None) << 25 |
                int(self.held is not None) << 26 | int(lost) << 27 | int(self.level != self.served) << 29 |
                self.out_index << 30)

    # Registers
    def _access(self, address: int, write: bool, value: int = 0) -> Tuple[int, int]:
        if address == HOLD_REQUEST:
            if write:
                self.level = value & 3
                if not self.hold_info_kept:
                    self.hold_info &= ~(1 << 31)
                self._serve()
            return protocol.STATUS_OK, self.level
        reads = {HOLD_STATUS: self.hold_status, HOLD_CRC: lambda: self.hold_crc, HOLD_INFO: lambda: self.hold_info,
                 DROPPED_RECORDS: lambda: self.dropped_records, DROPPED_FRAMES: lambda: self.dropped_frames}
        if address in reads:
            return (protocol.STATUS_SLAVE_ERROR, 0) if write else (protocol.STATUS_OK, reads[address]())
        if address == SOFT_RESET:
            if write and value & 2:
                self.sdram_reset()
            return protocol.STATUS_OK, 0
        return super()._access(address, write, value)

    def _write_mode(self, value: int) -> None:
        if value & 3 != self.mode:
            self.restart_next = True
        super()._write_mode(value)

    def barrier(self) -> None:
        if self.commit_pending:
            self.restart_next = True
        super().barrier()

    def core_reset(self, cut_record: bool = False) -> None:
        """The block abandons its frame, whose records are lost, and its frame numbers start again."""
        super().core_reset(cut_record)
        self.pending = None
        self.block_frame = 0
        self.restart_next = True
        self.dropped_records = 0
        self.dropped_frames = 0

    def board_reset(self) -> None:
        super().board_reset()
        self.level = self.served = 0
        self.hold_crc = self.hold_info = 0
        self.pending = None
        self.block_frame = 0
        self.dropped_records = self.dropped_frames = 0

    def sdram_reset(self) -> None:
        super().sdram_reset()
        if self.reading:
            self.pending = None
            self.dropped_frames += 1
            self.block_frame += 1
        self.reading = False
        self.armed = False
        self.in_flight = None
        self.held = None
        self.out_index = 3
        self.newest = None
        self.store_frame = 0
        self.restart_next = True

    # Time
    def _execute(self, op: int, tag: int, command: List[int]) -> List[int]:
        answer = super()._execute(op, tag, command)
        self.time += max(len(answer), COMMAND_COST)
        while self.time >= self.next_step:
            self.next_step += self.frame_words // 2
            if self.reading:
                self._read_done()
            else:
                self._grant()
        return answer

    def _serve(self) -> None:
        if self.level != self.served and self.in_flight is None:
            self.held = None
            self.served = self.level
            self.armed = self.level != 0

    def _grant(self) -> None:
        if self.pending is not None:
            self._score(self.pending)
            self.pending = None
        if self.mode != 1:
            return
        self.barrier()
        if self.restart_next:
            self.chain = 0
        ring = [protocol.RING_BASE + i for i in range(protocol.RING_SLOTS) if i != self.out_index]
        slot = min(s for s in ring if s != self.newest)
        words = self.frames[self.chain]
        self.store[slot] = array("I", words)
        self.newest = slot
        self.store_frame += 3
        number = self.served if self.armed else 0
        grant = Grant(chain=self.chain, slot=slot, number=number, store_frame=self.store_frame,
                      block_frame=self.block_frame, words=words, restart=self.restart_next)
        self.armed = False
        if number:
            self.in_flight = grant
        self.pending = grant
        self.block_frame += 1
        self.grants += 1
        self.chain += 1
        self.restart_next = self.chain == len(self.frames)
        self.reading = True

    def _read_done(self) -> None:
        self.reading = False
        grant, self.in_flight = self.in_flight, None
        if grant is not None and grant.number == self.level:
            self.held = grant
            self.out_index = grant.slot - protocol.RING_BASE
            if self.on_held is not None:
                self.on_held(self)
        self._serve()

    def _fifo_used(self) -> int:
        return sum(len(words) + 1 for _, words in self.fifo)

    def _score(self, grant: Grant) -> None:
        """Queue the frame's records as the block sends them, dropping those that do not fit."""
        records = [list(words) for words in self.chain_records[grant.chain]]
        for words in records:
            words[1] = grant.block_frame
            words[2] = self.generation << 24 | (grant.number << 5 | grant.slot) << 8 | words[2] & 0xFF
        if grant.number and self.record_fault is not None:
            self.record_fault(grant, records)
        frame_record = records[-1]
        for words in records:
            if words is frame_record:
                continue
            if self.fifo_words is not None and self._fifo_used() + len(words) + 1 > self.fifo_words:
                self.dropped_records += 1
                frame_record[2] |= 1 << (words[0] >> 12 & 0xF)
                continue
            self.add_record(words)
        if self.fifo_words is not None and self._fifo_used() + len(frame_record) + 1 > self.fifo_words:
            self.dropped_records += 1
            return
        self.add_record(frame_record)
        if grant.number and not self.hold_info_stuck:
            seen = grant.words if self.block_fault is None else self.block_fault(grant)
            self.hold_crc = zlib.crc32(array("I", seen).tobytes())
            self.hold_info = 1 << 31 | grant.number << 21 | grant.slot << 16 | grant.store_frame & 0xFFFF
