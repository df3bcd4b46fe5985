import unittest

from bvm_host import contrast, trace
from bvm_host.device import CoreInReset, Device, SlaveError
from bvm_host.records import UnknownVersion
from bvm_host.transport import MemoryTransport, TransportError

from .records_data import FRAME_V2, MAP_V2, frame_record, map_record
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
        self.assertEqual(len(device.result_read(2 + 35 + 1)), 1)
        self.assertEqual(len(device.result_read(2 + 35)), 0)
        self.assertEqual(len(device.result_read(1000)), 1)

    def test_version_2_records_through_the_bridge(self):
        device, bridge = device_with_bridge()
        bridge.add_record(MAP_V2, sequence=20)
        bridge.add_record(FRAME_V2, sequence=21)
        records = device.result_read(2 + 23 + 35 + 1)
        self.assertEqual([r.words for r in records], [MAP_V2, FRAME_V2])
        self.assertEqual(records[0].persistence, [[5, 0, 255], [1, 42, 3]])
        self.assertEqual(records[1].score2, 4294967294)

    def test_unknown_version_keeps_the_records_before(self):
        device, bridge = device_with_bridge()
        bridge.add_record(FRAME_V2, sequence=30)
        bridge.add_record([0xB531F010] + FRAME_V2[1:], sequence=31)
        bridge.add_record(FRAME_V2, sequence=32)
        with self.assertRaises(UnknownVersion) as caught:
            device.result_read()
        self.assertEqual([r.sequence for r in caught.exception.records], [30])
        self.assertEqual(caught.exception.version, 3)

    def test_small_budget_refused_for_streaming(self):
        device, _ = device_with_bridge()
        with self.assertRaises(ValueError):
            list(device.results(max_words=100))


class ContrastTest(unittest.TestCase):
    def test_default_tables(self):
        tables = contrast.default_tables()
        self.assertEqual(len(tables), 4)
        self.assertEqual((tables[3][0], tables[3][256], tables[3][1023]), (9284, 4642, 1858))
        self.assertEqual((tables[0][0], tables[0][1023]), (2321, 464))
        self.assertEqual([t[0] for t in tables], [2321, 4642, 6963, 9284])
        self.assertIsNone(contrast.order_violation(tables))

    def test_address_fields(self):
        self.assertEqual(contrast.address(7, 1, 0), 0x7000)
        self.assertEqual(contrast.address(2, 4, 1023), 0x2FFF)
        self.assertEqual(contrast.address(0, 3, 5), 0x0805)

    def test_load_four_steps_and_read_back(self):
        device, bridge = device_with_bridge()
        tables = [[k * 10000 + (v * 7) % 5000 for v in range(1024)] for k in range(4)]
        contrast.load_tables(device, tables, scale=2)
        self.assertTrue(bridge.commit_pending)
        self.assertEqual(bridge.shadow[2], sum(tables, []))
        self.assertEqual(bridge.shadow[1], [0] * 4096)
        self.assertEqual(bridge.contrast_address, 0x2000)
        bridge.barrier()
        self.assertEqual(contrast.read_tables(device, 2), tables)
        self.assertEqual(contrast.read_tables(device, 2, step=3, count=1), [tables[2]])

    def test_load_one_step_every_scale(self):
        device, bridge = device_with_bridge()
        contrast.load_tables(device, [contrast.default_table(3)], step=3, commit=False)
        self.assertFalse(bridge.commit_pending)
        for scale in range(5):
            self.assertEqual(bridge.shadow[scale][2048:3072], contrast.default_table(3))
            self.assertEqual(bridge.shadow[scale][:2048], [0] * 2048)
            self.assertEqual(bridge.shadow[scale][3072:], [0] * 1024)

    def test_order_rule(self):
        device, bridge = device_with_bridge()
        tables = contrast.default_tables()
        tables[2][600] = tables[1][600] - 1
        self.assertEqual(contrast.order_violation(tables), f"C[3][600] = {tables[2][600]} is below C[2][600] = "
                                                           f"{tables[1][600]}")
        with self.assertRaises(ValueError):
            contrast.load_tables(device, tables)
        self.assertEqual(bridge.shadow[0], [0] * 4096)
        self.assertFalse(bridge.commit_pending)
        contrast.load_tables(device, tables, any_order=True)
        self.assertEqual(bridge.shadow[4][2048 + 600], tables[2][600])

        # Equal steps keep the rule, and a lone step has nothing to compare with
        equal = [[500] * 1024 for _ in range(4)]
        self.assertIsNone(contrast.order_violation(equal))
        self.assertIsNone(contrast.order_violation([[0] * 1024], first_step=4))

    def test_load_waits_for_pending_commit(self):
        device, bridge = device_with_bridge()
        bridge.commit_pending = True
        with self.assertRaises(TimeoutError):
            contrast.load_tables(device, contrast.default_tables(), wait_before=0.01)
        self.assertEqual(bridge.shadow[0], [0] * 4096)

    def test_bad_arguments(self):
        device, _ = device_with_bridge()
        with self.assertRaises(ValueError):
            contrast.check_table([0] * 1023)
        with self.assertRaises(ValueError):
            contrast.check_table([0] * 1023 + [65536])
        with self.assertRaises(ValueError):
            contrast.load_tables(device, contrast.default_tables(), step=2)
        with self.assertRaises(ValueError):
            contrast.load_tables(device, [contrast.default_table(1)], scale=5)
        with self.assertRaises(ValueError):
            contrast.load_tables(device, [contrast.default_table(1)], step=0)
        with self.assertRaises(ValueError):
            contrast.read_tables(device, 7)
        with self.assertRaises(ValueError):
            contrast.default_table(5)

    def test_table_text(self):
        text = "# head\n1 2 3   # three\n\t4\n0010\n"
        self.assertEqual(contrast.parse_table_text(text), [1, 2, 3, 4, 10])
        for bad in ("0x10", "-1", "1.5", "12a"):
            with self.assertRaises(ValueError):
                contrast.parse_table_text(bad)
        tables = contrast.default_tables()
        self.assertEqual(contrast.parse_table_text(contrast.format_tables(tables)), sum(tables, []))


class TraceTest(unittest.TestCase):
    def test_samples(self):
        words = [0x89ABCDEF, 0x01234567, 0b101_10011, 1, 2, 0]
        samples = trace.assemble(words)
        self.assertEqual(samples[0], 0b101_10011 << 64 | 0x0123456789ABCDEF)
        sample = trace.split(samples[0])
        self.assertEqual((sample.probe, sample.phase, sample.mark), (0x0123456789ABCDEF, 0b10011, 0b101))
        with self.assertRaises(ValueError):
            trace.assemble(words[:4])
