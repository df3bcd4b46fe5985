import unittest

from bvm_host.records import RecordError, SequenceTracker, UnknownVersion, decode_record, split_records

from .records_data import FRAME_V1, FRAME_V2, MAP_V2, frame_record, map_record


class FrameRecordTest(unittest.TestCase):
    def test_version_2_header(self):
        record = decode_record(FRAME_V2)
        self.assertTrue(record.is_frame)
        self.assertEqual((record.version, record.type, record.scale, record.length), (2, 1, 15, 16))
        self.assertEqual((record.frame_number, record.generation, record.attempt, record.slot),
                         (42, 7, 3, 11))
        self.assertEqual((record.width, record.height), (480, 240))
        self.assertEqual(record.flags, 0x25)
        self.assertEqual(record.dropped_maps, [0, 2])
        self.assertIs(record.restarted, True)

    def test_version_2_scales(self):
        record = decode_record(FRAME_V2)
        got = [(r.percentile, r.scored, r.percentile2, r.masked) for r in record.scales]
        self.assertEqual(got, [(188, 51076, 150, 16),
                               (161, 11236, 129, 3),
                               (163, 2116, 127, 0),
                               (0, 0, 0, 0),
                               (60, 1, 30, 16777215)])
        self.assertEqual(record.score, 733)
        self.assertEqual(record.score2, 4294967294)

    def test_version_2_without_restart(self):
        words = list(FRAME_V2)
        words[2] = 0x07030B00
        record = decode_record(words)
        self.assertIs(record.restarted, False)
        self.assertEqual(record.dropped_maps, [])
        self.assertEqual(record.describe().splitlines()[0],
                         "frame record: frame 42, generation 7, attempt 3, slot 11, length 16")

    def test_version_2_print(self):
        text = decode_record(FRAME_V2, sequence=9).describe().splitlines()
        self.assertEqual(text[0], "sequence 9: frame record: frame 42, generation 7, attempt 3, slot 11, length 16, "
                                  "restarted")
        self.assertEqual(text[1], "  size 480 x 240, dropped maps 0x5")
        self.assertEqual(text[2], "  scale 0: P 188, P2 150, scored 51076, masked 16")
        self.assertEqual(text[5], "  scale 3: P 0, P2 0, scored 0, masked 0")
        self.assertEqual(text[6], "  scale 4: P 60, P2 30, scored 1, masked 16777215")
        self.assertEqual(text[7], "  score 733, score2 4294967294")
        self.assertEqual(len(text), 8)

    def test_version_1_still_read(self):
        record = decode_record(FRAME_V1)
        self.assertEqual((record.version, record.length, record.frame_number, record.slot), (1, 15, 42, 11))
        self.assertEqual(record.dropped_maps, [0, 2])
        self.assertIsNone(record.restarted)
        self.assertEqual([(r.percentile, r.scored, r.masked) for r in record.scales],
                         [(188, 51076, 16), (161, 11236, 3), (163, 2116, 0), (0, 0, 0), (60, 1, 16777215)])
        self.assertEqual([r.percentile2 for r in record.scales], [None] * 5)
        self.assertEqual(record.score, 733)
        self.assertIsNone(record.score2)
        text = record.describe().splitlines()
        self.assertEqual(text[1], "  size 480 x 240, dropped maps 0x5")
        self.assertEqual(text[2], "  scale 0: P 188, scored 51076, masked 16")
        self.assertEqual(text[-1], "  score 733")

    def test_length_follows_version(self):
        # A 15-word record that claims version 2, and a 16-word one that claims version 1
        short = [0xB521F00F] + FRAME_V1[1:]
        long = [0xB511F010] + FRAME_V2[1:]
        for words in (short, long):
            with self.assertRaisesRegex(RecordError, "frame record of length"):
                decode_record(words)


class MapRecordTest(unittest.TestCase):
    def test_version_2_fields(self):
        record = decode_record(MAP_V2)
        self.assertFalse(record.is_frame)
        self.assertEqual((record.version, record.type, record.scale, record.length), (2, 2, 2, 10))
        self.assertEqual((record.low, record.high), (3, 2))
        self.assertEqual((record.frame_number, record.generation, record.attempt, record.slot),
                         (42, 7, 3, 11))
        self.assertIs(record.restarted, True)
        self.assertEqual(record.blocks, [[18, 0, 200], [160, 33, 0]])
        self.assertEqual(record.persistence, [[5, 0, 255], [1, 42, 3]])

    def test_version_2_print(self):
        text = decode_record(MAP_V2).describe().splitlines()
        self.assertEqual(text, [
            "map record scale 2: frame 42, generation 7, attempt 3, slot 11, length 10, restarted",
            "  blocks 3 x 2, max_vis then count",
            "   18   0 200",
            "  160  33   0",
            "    5   0 255",
            "    1  42   3",
        ])

    def test_continued_chain(self):
        words = list(MAP_V2)
        words[2] = 0x07030B00
        record = decode_record(words)
        self.assertIs(record.restarted, False)
        self.assertTrue(record.describe().endswith("length 10\n  blocks 3 x 2, max_vis then count\n   18   0 200"
                                                   "\n  160  33   0\n    5   0 255\n    1  42   3"))

    def test_version_1_has_no_counts(self):
        words = [0xB512200A] + MAP_V2[1:]
        record = decode_record(words)
        self.assertEqual(record.blocks, [[18, 0, 200], [160, 33, 0]])
        self.assertEqual(record.persistence, [])
        self.assertEqual(record.describe().splitlines()[1:], ["  blocks 3 x 2", "   18   0 200", "  160  33   0"])


class FlagTest(unittest.TestCase):
    def test_reserved_flag_bits_refused(self):
        for flags in (0x40, 0x80):
            words = list(FRAME_V2)
            words[2] = 0x07030B25 | flags
            with self.assertRaisesRegex(RecordError, "bits 7:6"):
                decode_record(words)

    def test_map_record_takes_only_the_restart_flag(self):
        words = list(MAP_V2)
        words[2] = 0x07030B21
        with self.assertRaisesRegex(RecordError, "only the restart bit"):
            decode_record(words)


class VersionTest(unittest.TestCase):
    def test_unknown_version_refused(self):
        for version in (3, 0, 15):
            words = [FRAME_V2[0] & ~0x00F00000 | version << 20] + FRAME_V2[1:]
            with self.assertRaises(UnknownVersion) as caught:
                decode_record(words)
            self.assertEqual(caught.exception.version, version)
            self.assertEqual(str(caught.exception),
                             f"record format version {version} is not read by this tool, "
                             f"which reads versions 1 and 2")

    def test_unknown_version_map(self):
        with self.assertRaisesRegex(RecordError, "version 3 .* versions 1 and 2"):
            decode_record([0xB532200A] + MAP_V2[1:])


class RecordTest(unittest.TestCase):
    def test_generated_records(self):
        record = decode_record(frame_record(frame=9, flags=0x32))
        self.assertEqual(record.dropped_maps, [1, 4])
        self.assertTrue(record.restarted)
        self.assertEqual(record.scales[1].percentile2, 99)
        self.assertEqual((record.score, record.score2), (0x5AA5, 0xA55A))
        record = decode_record(map_record(3, 4, 2))
        self.assertEqual(record.scale, 3)
        self.assertEqual(record.blocks[1], [(i * 37) & 0xFF for i in range(4, 8)])
        self.assertEqual(record.persistence[1], [i % 7 for i in range(4, 8)])
        self.assertEqual(record.blocks[0][0], 0xA5)

    def test_bad_records(self):
        good = map_record(1, 2, 2)
        for broken in ([0xB4000000 | w & 0xFFFFFF if i == 0 else w for i, w in enumerate(good)],
                       good[:-1],
                       [w + 1 if i == 0 else w for i, w in enumerate(frame_record())],
                       [w | 0x00050000 if i == 0 else w for i, w in enumerate(good)],
                       good[:3]):
            with self.assertRaises(RecordError):
                decode_record(broken)

    def test_split(self):
        words = map_record(0, 2, 1) + FRAME_V1 + MAP_V2 + frame_record()
        records = split_records(words)
        self.assertEqual([(r.type, r.version) for r in records], [(2, 2), (1, 1), (2, 2), (1, 2)])
        with self.assertRaises(RecordError):
            split_records(words[:-1])

    def test_sequence_gaps(self):
        tracker = SequenceTracker()
        for sequence in (0xFFFE, 0xFFFF, 0, 2, 3):
            tracker.feed(sequence)
        self.assertEqual(tracker.gaps, [(1, 2)])
        self.assertEqual(tracker.feed(7), 3)
