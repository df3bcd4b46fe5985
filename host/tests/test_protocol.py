import unittest

from bvm_host import protocol
from bvm_host.protocol import ProtocolError, ResponseDecoder

from bvm_host.records import decode_record

from .records_data import FRAME_V2, map_record


def frame_words(sequence, record):
    words = [protocol.FRAME_MARK, sequence]
    for word in record:
        words += [word & 0xFFFF, word >> 16]
    return words + [protocol.record_crc(words)]


class EncodeTest(unittest.TestCase):
    def test_commands(self):
        self.assertEqual(protocol.encode_reg_read(0x12, 0x8000), [0x1012, 0x8000])
        self.assertEqual(protocol.encode_reg_write(0x34, 0x0104, 0x1234ABCD), [0x2034, 0x0104, 0xABCD, 0x1234])
        self.assertEqual(protocol.encode_result_read(0x56, 1032), [0x3056, 1032])
        self.assertEqual(protocol.encode_reg_read_repeat(0x78, 0x8104, 9), [0x4078, 0x8104, 9])

    def test_ranges(self):
        with self.assertRaises(ValueError):
            protocol.encode_reg_read(0x100, 0)
        with self.assertRaises(ValueError):
            protocol.encode_reg_write(1, 0x10000, 0)
        with self.assertRaises(ValueError):
            protocol.encode_reg_write(1, 0, 1 << 32)

    def test_bytes_are_little_endian(self):
        self.assertEqual(protocol.words_to_bytes([0x1234, 0xA55A]), b"\x34\x12\x5a\xa5")
        self.assertEqual(protocol.bytes_to_words(b"\x34\x12\x5a\xa5"), [0x1234, 0xA55A])
        with self.assertRaises(ValueError):
            protocol.bytes_to_words(b"\x01")


class DecodeTest(unittest.TestCase):
    def test_register_responses(self):
        decoder = ResponseDecoder()
        read = decoder.expect(1, 0x10)
        write = decoder.expect(2, 0x11)
        repeat = decoder.expect(4, 0x12, count=2)
        unknown = decoder.expect(7, 0x13)
        done = decoder.feed([0x1010, 0x4D46, 0x4256, 0x2111, 0x4012, 1, 0, 2, 0, 0x7313])
        self.assertEqual(done, [read, write, repeat, unknown])
        self.assertEqual(read.values, [0x42564D46])
        self.assertEqual(write.status, 1)
        self.assertEqual(repeat.values, [1, 2])
        self.assertEqual(unknown.status, 3)

    def test_result_frames_parse_by_length(self):
        record = map_record(2, 3, 2)
        stream = [0x3020] + frame_words(41, record) + frame_words(42, record) + [protocol.END_WORD]
        decoder = ResponseDecoder()
        response = decoder.expect(3, 0x20, max_words=len(stream))
        for word in stream:
            decoder.feed([word])
        self.assertTrue(response.done)
        self.assertEqual([f.sequence for f in response.frames], [41, 42])
        self.assertEqual(response.frames[0].words, record)

    def test_version_2_frame_record(self):
        # Host protocol, Result frames: 3 + 2L words, 35 for a 16-word frame record
        framed = frame_words(7, FRAME_V2)
        self.assertEqual(len(framed), 35)
        self.assertEqual(framed[:4], [0xA55A, 7, 0xF010, 0xB521])
        self.assertEqual(framed[-3:-1], [0xFFFE, 0xFFFF])
        stream = [0x3021] + framed + [protocol.END_WORD]
        decoder = ResponseDecoder()
        response = decoder.expect(3, 0x21, max_words=37)
        self.assertEqual(decoder.feed(stream), [response])
        self.assertEqual(response.length, 37)
        self.assertEqual(len(response.frames), 1)
        self.assertTrue(response.frames[0].checked)
        self.assertEqual(response.frames[0].words, FRAME_V2)
        record = decode_record(response.frames[0].words, sequence=response.frames[0].sequence)
        self.assertEqual((record.sequence, record.score2, record.scales[1].percentile2), (7, 4294967294, 129))

    def test_version_2_frame_record_with_a_bad_check_word(self):
        framed = frame_words(7, FRAME_V2)
        framed[-1] ^= 0x0100
        decoder = ResponseDecoder()
        response = decoder.expect(3, 0x22, max_words=37)
        with self.assertRaisesRegex(ProtocolError, "record 7: check word"):
            decoder.feed([0x3022] + framed + [protocol.END_WORD])
        self.assertFalse(response.frames[0].checked)

    def test_wrong_tag_is_refused(self):
        decoder = ResponseDecoder()
        decoder.expect(1, 0x10)
        with self.assertRaises(ProtocolError):
            decoder.feed([0x1011])

    def test_lost_framing_is_refused(self):
        decoder = ResponseDecoder()
        decoder.expect(3, 0x10, max_words=100)
        with self.assertRaises(ProtocolError):
            decoder.feed([0x3010, 0x1234])

    def test_response_longer_than_budget_is_refused(self):
        record = map_record(0, 1, 1)
        stream = [0x3010] + frame_words(1, record) + [protocol.END_WORD]
        decoder = ResponseDecoder()
        decoder.expect(3, 0x10, max_words=len(stream) - 1)
        with self.assertRaises(ProtocolError):
            decoder.feed(stream)

    def test_word_without_command_is_refused(self):
        with self.assertRaises(ProtocolError):
            ResponseDecoder().feed([0x1010])
