"""Protocol-level stand-in for the bridge, the register bus and the result FIFO."""

from collections import deque
from typing import Deque, Dict, List, Optional, Tuple

from bvm_host import protocol

FPGA_ID = 0x42564D46
BLOCK_ID = 0x42564D01
RECORD_VERSION = 2

# Shadowed block registers with their reset values and field masks
SHADOWED = {
    0x028: (0x04380780, 0xFFFFFFFF),
    0x02C: (0x1F, 0x1F),
    0x030: (655, 0xFFFF),
    0x038: (6554, 0xFFFF),
    0x03C: (32, 0xFF),
}


class SimBridge:
    def __init__(self) -> None:
        self.registers: Dict[int, int] = {0x0000: BLOCK_ID, 0x0004: RECORD_VERSION, 0x8000: FPGA_ID, 0x8004: 0,
                                          0x0008: 0}
        self.registers.update({address: reset for address, (reset, _) in SHADOWED.items()})
        self.read_only = {0x0000, 0x0004, 0x8000}
        self.core_in_reset = False
        self.commit_pending = False
        self.contrast_address = 0
        self.shadow = [[0] * 4096 for _ in range(5)]
        self.fifo: Deque[Tuple[int, List[int]]] = deque()
        self.sequence = 0
        self.writes: List[Tuple[int, int]] = []
        self._words: List[int] = []

    # Result FIFO side
    def add_record(self, words: List[int], sequence: Optional[int] = None) -> None:
        if sequence is None:
            sequence = self.sequence
        self.fifo.append((sequence & 0xFFFF, list(words)))
        self.sequence = sequence + 1

    def barrier(self) -> None:
        self.commit_pending = False

    # Register bus
    def _access(self, address: int, write: bool, value: int = 0) -> Tuple[int, int]:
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
            need = {1: 2, 2: 4, 3: 2, 4: 3}.get(op, 1)
            if len(self._words) < need:
                break
            command, self._words = self._words[:need], self._words[need:]
            out.extend(self._execute(op, tag, command))
        return out

    def _header(self, op: int, status: int, tag: int) -> int:
        return op << 12 | status << 8 | tag

    def _execute(self, op: int, tag: int, command: List[int]) -> List[int]:
        if op == protocol.OP_REG_READ:
            if self.core_in_reset:
                return [self._header(op, 2, tag), 0, 0]
            status, value = self._access(command[1], False)
            return [self._header(op, status, tag), value & 0xFFFF, value >> 16]
        if op == protocol.OP_REG_WRITE:
            if self.core_in_reset:
                return [self._header(op, 2, tag)]
            status, _ = self._access(command[1], True, command[2] | command[3] << 16)
            return [self._header(op, status, tag)]
        if op == protocol.OP_REG_READ_REPEAT:
            address, count = command[1], command[2]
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
        if op == protocol.OP_RESULT_READ:
            budget = max(command[1], 2) - 2
            out = [self._header(op, 0, tag)]
            while self.fifo:
                sequence, record = self.fifo[0]
                if 3 + 2 * len(record) > budget:
                    break
                self.fifo.popleft()
                budget -= 3 + 2 * len(record)
                framed = [protocol.FRAME_MARK, sequence]
                for word in record:
                    framed += [word & 0xFFFF, word >> 16]
                out += framed + [protocol.record_crc(framed)]
            return out + [protocol.END_WORD]
        return [self._header(op, protocol.STATUS_UNKNOWN_OP, tag)]
