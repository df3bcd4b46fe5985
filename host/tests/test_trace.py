import random
import unittest
from typing import List, Optional

from bvm_host import protocol, trace
from bvm_host.device import Device, SlaveError
from bvm_host.transport import MemoryTransport

from .sim_bridge import SimBridge


class TraceModel:
    """Register-level stand-in for the trace buffer, fed one sample at a time."""

    def __init__(self) -> None:
        self.edge = False
        self.pretrigger = 0
        self.value = 0
        self.mask = 0
        self.armed = self.triggered = self.done = self.software = False
        self.pending = False
        self.trigger_index = 0
        self.read_pointer = 0
        self.word = 0
        self.kept: List[int] = []
        self.remaining = 0
        self.pre_limit = 0
        self.last_match = False

    def status(self) -> int:
        return (self.armed | self.triggered << 1 | self.done << 2 | self.software << 3
                | self.trigger_index << 16)

    def feed(self, sample: int) -> None:
        match = (sample ^ self.value) & self.mask & (1 << 64) - 1 == 0
        hit = self.pending or (match and not self.last_match if self.edge else match)
        self.last_match = match
        if not self.armed:
            return
        self.kept.append(sample)
        if not self.triggered:
            if hit:
                self.triggered, self.software, self.pending = True, self.pending, False
                self.trigger_index = min(len(self.kept) - 1, self.pre_limit)
                self.remaining = trace.DEPTH - 1 - self.trigger_index
                self.kept = self.kept[-(self.trigger_index + 1):]
        else:
            self.remaining -= 1
        if self.triggered and self.remaining == 0:
            self.armed, self.done = False, True

    def access(self, offset: int, write: bool, value: int):
        fields = {0x08: "pretrigger", 0x10: "match_low", 0x14: "match_high", 0x18: "mask_low", 0x1C: "mask_high"}
        if write:
            if offset == 0x00:
                self.edge = bool(value & trace.CONTROL_EDGE)
                if value & trace.CONTROL_ARM:
                    self.armed, self.triggered, self.done, self.software = True, False, False, False
                    self.pending = bool(value & trace.CONTROL_TRIGGER)
                    self.pre_limit, self.trigger_index, self.read_pointer, self.word = self.pretrigger, 0, 0, 0
                    self.kept = []
                elif value & trace.CONTROL_TRIGGER and self.armed and not self.triggered:
                    self.pending = True
            elif offset == 0x0C:
                self.read_pointer, self.word = value & 0x7FF, 0
            elif offset in fields:
                self._set(fields[offset], value)
            else:
                return protocol.STATUS_SLAVE_ERROR, 0
            return protocol.STATUS_OK, 0
        if offset == 0x00:
            return protocol.STATUS_OK, self.edge << 2
        if offset == 0x04:
            return protocol.STATUS_OK, self.status()
        if offset == 0x0C:
            return protocol.STATUS_OK, self.word << 16 | self.read_pointer
        if offset in fields:
            return protocol.STATUS_OK, self._get(fields[offset])
        if offset == 0x20:
            if not self.done:
                return protocol.STATUS_SLAVE_ERROR, 0
            word = self.kept[self.read_pointer] >> 32 * self.word & 0xFFFFFFFF
            self.word += 1
            if self.word == 3:
                self.read_pointer, self.word = (self.read_pointer + 1) % trace.DEPTH, 0
            return protocol.STATUS_OK, word
        return protocol.STATUS_SLAVE_ERROR, 0

    def _set(self, name: str, value: int) -> None:
        if name == "pretrigger":
            self.pretrigger = value & 0x7FF
        elif name.startswith("match"):
            self.value = self._merge(self.value, name, value)
        else:
            self.mask = self._merge(self.mask, name, value)

    def _get(self, name: str) -> int:
        if name == "pretrigger":
            return self.pretrigger
        whole = self.value if name.startswith("match") else self.mask
        return whole >> 32 & 0xFFFFFFFF if name.endswith("high") else whole & 0xFFFFFFFF

    @staticmethod
    def _merge(whole: int, name: str, value: int) -> int:
        if name.endswith("high"):
            return whole & 0xFFFFFFFF | value << 32
        return whole & ~0xFFFFFFFF | value


class TraceBridge(SimBridge):
    def __init__(self) -> None:
        super().__init__()
        self.trace = TraceModel()
        self.repeats: List[tuple] = []

    def _access(self, address: int, write: bool, value: int = 0):
        if 0x8100 <= address <= 0x81FF:
            return self.trace.access(address & 0xFF, write, value)
        return super()._access(address, write, value)

    def _execute(self, op: int, tag: int, command: List[int]) -> List[int]:
        if op == protocol.OP_REG_READ_REPEAT:
            self.repeats.append((command[1], command[2]))
        return super()._execute(op, tag, command)


def make_samples(count: int, seed: int, pattern: Optional[int] = None, at: Optional[int] = None) -> List[int]:
    generator = random.Random(seed)
    samples = [generator.getrandbits(72) for _ in range(count)]
    for index, sample in enumerate(samples):
        if pattern is not None and sample & 0xFFFF == pattern:
            samples[index] ^= 1
    if at is not None:
        samples[at] = samples[at] & ~0xFFFF | pattern
    return samples


def device_with_trace():
    bridge = TraceBridge()
    device = Device(MemoryTransport(bridge), timeout=0.01)
    device.open()
    bridge.repeats.clear()
    return device, bridge


class LayoutTest(unittest.TestCase):
    def test_samples(self):
        words = [0x89ABCDEF, 0x01234567, 0b101_10011, 1, 2, 0]
        samples = trace.assemble(words)
        self.assertEqual(samples[0], 0b101_10011 << 64 | 0x0123456789ABCDEF)
        sample = trace.split(samples[0])
        self.assertEqual((sample.probe, sample.phase, sample.mark), (0x0123456789ABCDEF, 0b10011, 0b101))
        with self.assertRaises(ValueError):
            trace.assemble(words[:4])

    def test_status_fields(self):
        status = trace.TraceStatus.decode(0x07FF000E)
        self.assertEqual(status, trace.TraceStatus(False, True, True, True, 2047))


class CaptureTest(unittest.TestCase):
    def test_arm_writes(self):
        device, bridge = device_with_trace()
        trace.arm(device, 0x0123456789ABCDEF, 0xFFFF0000FFFF0000, 1000, edge=True)
        model = bridge.trace
        self.assertEqual((model.value, model.mask, model.pretrigger), (0x0123456789ABCDEF, 0xFFFF0000FFFF0000, 1000))
        self.assertTrue(model.armed and model.edge)
        self.assertEqual(device.read(trace.CONTROL), trace.CONTROL_EDGE)
        self.assertTrue(trace.status(device).armed)

    def test_arm_limits(self):
        device, _ = device_with_trace()
        with self.assertRaises(ValueError):
            trace.arm(device, 0, 0, trace.DEPTH)
        with self.assertRaises(ValueError):
            trace.arm(device, 1 << 64, 0, 0)
        with self.assertRaises(ValueError):
            trace.arm(device, 0, -1, 0)

    def test_read_capture_oldest_first(self):
        device, bridge = device_with_trace()
        trace.arm(device, 0xBEEF, 0xFFFF, 700)
        samples = make_samples(5000, seed=3, pattern=0xBEEF, at=3000)
        for sample in samples:
            bridge.trace.feed(sample)
        capture = trace.read_capture(device)
        self.assertEqual(bridge.repeats, [(trace.DATA, trace.DEPTH * trace.WORDS_PER_SAMPLE)])
        self.assertEqual(capture.trigger_index, 700)
        self.assertFalse(capture.software)
        self.assertEqual(len(capture.samples), trace.DEPTH)
        self.assertEqual(capture.trigger.probe & 0xFFFF, 0xBEEF)
        self.assertEqual(capture.samples, [trace.split(s) for s in samples[2300:2300 + trace.DEPTH]])

    def test_read_capture_resets_pointer(self):
        device, bridge = device_with_trace()
        trace.arm(device, 0, 0, 0)
        samples = make_samples(trace.DEPTH, seed=4)
        for sample in samples:
            bridge.trace.feed(sample)
        device.write(trace.READ_POINTER, 17)
        device.read(trace.DATA)
        capture = trace.read_capture(device)
        self.assertEqual(capture.trigger_index, 0)
        self.assertEqual(capture.samples[0], trace.split(samples[0]))

    def test_early_trigger_and_software_trigger(self):
        device, bridge = device_with_trace()
        trace.arm(device, 0xBEEF, 0xFFFF, 2000, edge=True)
        for sample in make_samples(150, seed=5, pattern=0xBEEF):
            bridge.trace.feed(sample)
        trace.software_trigger(device)
        self.assertEqual(device.read(trace.CONTROL), trace.CONTROL_EDGE)
        for sample in make_samples(3000, seed=6, pattern=0xBEEF):
            bridge.trace.feed(sample)
        status = trace.wait_done(device, timeout=0.1, poll=0)
        self.assertEqual((status.trigger_index, status.software), (150, True))

    def test_not_done(self):
        device, bridge = device_with_trace()
        with self.assertRaises(RuntimeError):
            trace.read_capture(device)
        trace.arm(device, 0xBEEF, 0xFFFF, 10)
        with self.assertRaises(TimeoutError):
            trace.wait_done(device, timeout=0.02, poll=0.005)
        with self.assertRaises(SlaveError):
            trace.read_samples(device, samples=1)
        self.assertTrue(bridge.trace.armed)
