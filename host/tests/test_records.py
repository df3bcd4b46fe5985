import unittest

from bvm_host.records import RecordError, SequenceTracker, decode_record, split_records

from .records_data import frame_record, map_record


class RecordTest(unittest.TestCase):
    def test_frame_record(self):
        record = decode_record(frame_record(frame=9, flags=0x12))
        self.assertTrue(record.is_frame)
        self.assertEqual((record.frame_number, record.generation, record.attempt, record.slot),
                         (9, 2, 1, 7))
        self.assertEqual(record.dropped_maps, [1, 4])
        self.assertEqual((record.width, record.height), (480, 240))
        self.assertEqual(record.scales[1].percentile, 199)
        self.assertEqual(record.scales[1].scored, 1001)
        self.assertEqual(record.scales[4].masked, 14)
        self.assertEqual(record.score, 0x5AA5)

    def test_map_record(self):
        record = decode_record(map_record(3, 4, 2))
        self.assertEqual(record.scale, 3)
        self.assertEqual(len(record.blocks), 2)
        self.assertEqual(record.blocks[1], [(i * 37) & 0xFF for i in range(4, 8)])
        self.assertEqual(record.blocks[0][0], 0xA5)

    def test_bad_records(self):
        good = map_record(1, 2, 2)
        for broken in ([0xB4000000 | w & 0xFFFFFF if i == 0 else w for i, w in enumerate(good)],
                       [w + 0x00100000 if i == 0 else w for i, w in enumerate(good)],
                       good[:-1],
                       [w + 1 if i == 0 else w for i, w in enumerate(frame_record())],
                       good[:3]):
            with self.assertRaises(RecordError):
                decode_record(broken)

    def test_split(self):
        words = map_record(0, 2, 1) + frame_record()
        records = split_records(words)
        self.assertEqual([r.type for r in records], [2, 1])
        with self.assertRaises(RecordError):
            split_records(words[:-1])

    def test_sequence_gaps(self):
        tracker = SequenceTracker()
        for sequence in (0xFFFE, 0xFFFF, 0, 2, 3):
            tracker.feed(sequence)
        self.assertEqual(tracker.gaps, [(1, 2)])
        self.assertEqual(tracker.feed(7), 3)
