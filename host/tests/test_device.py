import unittest

from bvm_host import contrast, trace
from bvm_host.device import CoreInReset, Device, SlaveError
from bvm_host.transport import MemoryTransport, TransportError

from .records_data import frame_record, map_record
from .sim_bridge import FPGA_ID, SimBridge


def device_with_bridge():
    bridge = SimBridge()
    return Device(MemoryTransport(bridge), timeout=0.01), bridge


class RegisterTest(unittest.TestCase):
    def test_read_write(self):
        device, bridge = device_with_bridge()
        self.assertEqual(device.read(0x8000), FPGA_ID)
        device.write(0x8004, 0x0301)
        self.assertEqual(device.read(0x8004), 0x0301)
        self.assertEqual(bridge.writes, [(0x8004, 0x0301)])

    def test_errors(self):
        device, bridge = device_with_bridge()
        with self.assertRaises(SlaveError):
            device.read(0x9000)
        with self.assertRaises(SlaveError):
            device.write(0x8000, 1)
        bridge.core_in_reset = True
        with self.assertRaises(CoreInReset):
            device.read(0x8000)
        with self.assertRaises(CoreInReset):
            device.read_repeat(0x8000, 3)

    def test_repeat_splits_long_reads(self):
        device, bridge = device_with_bridge()
        bridge.registers[0x8104] = 0x55
        self.assertEqual(device.read_repeat(0x8104, 70000), [0x55] * 70000)

    def test_silent_device_times_out(self):
        device = Device(MemoryTransport(lambda words: []), timeout=0.01)
        with self.assertRaises(TransportError):
            device.read(0x8000)


class ResultTest(unittest.TestCase):
    def test_stream_with_gap(self):
        device, bridge = device_with_bridge()
        bridge.add_record(map_record(0, 4, 3), sequence=10)
        bridge.add_record(frame_record(), sequence=11)
        bridge.add_record(frame_record(), sequence=13)
        records = list(device.results())
        self.assertEqual([r.sequence for r in records], [10, 11, 13])
        self.assertEqual(device.sequence.gaps, [(12, 13)])

    def test_budget_keeps_records_whole(self):
        device, bridge = device_with_bridge()
        bridge.add_record(frame_record())
        bridge.add_record(frame_record())
        self.assertEqual(len(device.result_read(1 + 32 + 1)), 1)
        self.assertEqual(len(device.result_read(1 + 32)), 0)
        self.assertEqual(len(device.result_read(1000)), 1)

    def test_small_budget_refused_for_streaming(self):
        device, _ = device_with_bridge()
        with self.assertRaises(ValueError):
            list(device.results(max_words=100))


class ContrastTest(unittest.TestCase):
    def test_default_table(self):
        table = contrast.default_table()
        self.assertEqual((table[0], table[256], table[1023]), (9284, 4642, 1858))

    def test_load_and_read_back(self):
        device, bridge = device_with_bridge()
        table = [(v * 7) & 0xFFFF for v in range(1024)]
        contrast.load_table(device, table, scale=2)
        self.assertTrue(bridge.commit_pending)
        bridge.barrier()
        self.assertEqual(contrast.read_table(device, 2), table)
        self.assertEqual(bridge.shadow[1], [0] * 1024)

    def test_load_waits_for_pending_commit(self):
        device, bridge = device_with_bridge()
        bridge.commit_pending = True
        with self.assertRaises(TimeoutError):
            contrast.load_table(device, contrast.default_table(), wait_before=0.01)
        self.assertEqual(bridge.shadow[0], [0] * 1024)

    def test_bad_tables(self):
        with self.assertRaises(ValueError):
            contrast.check_table([0] * 1023)
        with self.assertRaises(ValueError):
            contrast.check_table([0] * 1023 + [65536])


class TraceTest(unittest.TestCase):
    def test_samples(self):
        words = [0x89ABCDEF, 0x01234567, 0b101_10011, 1, 2, 0]
        samples = trace.assemble(words)
        self.assertEqual(samples[0], 0b101_10011 << 64 | 0x0123456789ABCDEF)
        sample = trace.split(samples[0])
        self.assertEqual((sample.probe, sample.phase, sample.mark), (0x0123456789ABCDEF, 0b10011, 0b101))
        with self.assertRaises(ValueError):
            trace.assemble(words[:4])
