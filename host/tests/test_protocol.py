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


def crc16(words, crc=0xFFFF):
    """CRC-16 of result frames, bit by bit: polynomial 0x1021, preset 0xFFFF, each word whole and MSB first."""
    for word in words:
        crc ^= word
        for _ in range(16):
            crc = ((crc << 1) ^ 0x1021 if crc & 0x8000 else crc << 1) & 0xFFFF
    return crc


def checked(words):
    return words + [crc16(words)]


class EncodeTest(unittest.TestCase):
    def test_commands(self):
        self.assertEqual(protocol.encode_reg_read(0x12, 0x8000), checked([0x1012, 0x8000]))
        self.assertEqual(protocol.encode_reg_write(0x34, 0x0104, 0x1234ABCD),
                         checked([0x2034, 0x0104, 0xABCD, 0x1234]))
        self.assertEqual(protocol.encode_result_read(0x56, 4096, 0x1234, 0x0701), checked([0x3056, 4096, 0x1234,
                                                                                            0x0701]))
        self.assertEqual(protocol.encode_reg_read_repeat(0x78, 0x8104, 9), checked([0x4078, 0x8104, 9]))
        self.assertEqual(protocol.ack_flags(0x07, True), 0x0701)
        self.assertEqual(protocol.ack_flags(0xFF, False), 0xFF00)

    def test_check_word_of_a_known_command(self):
        # The refusal example of Host protocol, Clip read-back: r0 0x5738 has the check word 0x3D7C
        self.assertEqual(protocol.with_check([0x5738]), [0x5738, 0x3D7C])
        self.assertEqual(crc16([0x5738]), 0x3D7C)
        for words in ([0x1001, 0x8000], [0x2002, 0x0104, 0xFFFF, 0xFFFF], [0x40FF, 0x803C, 1]):
            self.assertEqual(protocol.record_crc(words), crc16(words))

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


def result_response(tag, epoch, frames, status=0):
    return [0x3000 | status << 8 | tag, epoch] + frames + [protocol.END_WORD]


class DecodeTest(unittest.TestCase):
    def test_register_responses(self):
        decoder = ResponseDecoder()
        read = decoder.expect(1, 0x10)
        write = decoder.expect(2, 0x11)
        repeat = decoder.expect(4, 0x12, count=2)
        unknown = decoder.expect(7, 0x13)
        failed = decoder.expect(1, 0x14)
        stream = (checked([0x1010, 0x4D46, 0x4256]) + checked([0x2111]) + checked([0x4012, 1, 0, 2, 0]) +
                  checked([0x7313]) + checked([0x1A14]))
        done = decoder.feed(stream)
        self.assertEqual(done, [read, write, repeat, unknown, failed])
        self.assertEqual(read.values, [0x42564D46])
        self.assertEqual(write.status, 1)
        self.assertEqual(repeat.values, [1, 2])
        self.assertEqual(unknown.status, 3)
        self.assertEqual(failed.status, protocol.STATUS_CHECK_FAILED)

    def test_register_response_check_word(self):
        # Flip each bit of each word of a REG_READ response: the decoder refuses every one
        good = checked([0x1010, 0x4D46, 0x4256])
        for index in range(len(good)):
            for bit in range(16):
                bad = list(good)
                bad[index] ^= 1 << bit
                with self.subTest(index=index, bit=bit):
                    decoder = ResponseDecoder()
                    decoder.expect(1, 0x10)
                    with self.assertRaises(ProtocolError):
                        decoder.feed(bad)

    def test_repeat_of_zero_and_refused_write(self):
        decoder = ResponseDecoder()
        repeat = decoder.expect(4, 0x20, count=0)
        write = decoder.expect(2, 0x21)
        self.assertEqual(decoder.feed(checked([0x4020]) + checked([0x2121])), [repeat, write])
        self.assertEqual(write.status, 1)

    def test_result_frames_parse_by_length(self):
        record = map_record(2, 3, 2)
        stream = result_response(0x20, 5, frame_words(41, record) + frame_words(42, record))
        decoder = ResponseDecoder()
        response = decoder.expect(3, 0x20, max_words=len(stream))
        for word in stream:
            decoder.feed([word])
        self.assertTrue(response.done)
        self.assertEqual(response.epoch, 5)
        self.assertEqual([f.sequence for f in response.frames], [41, 42])
        self.assertEqual(response.frames[0].words, record)

    def test_status_11_carries_records(self):
        record = map_record(0, 1, 1)
        decoder = ResponseDecoder()
        response = decoder.expect(3, 0x22, max_words=100)
        decoder.feed(result_response(0x22, 9, frame_words(0, record), status=11))
        self.assertEqual((response.done, response.status, response.epoch, len(response.frames)), (True, 11, 9, 1))

    def test_epoch_word_upper_byte_must_be_zero(self):
        decoder = ResponseDecoder()
        decoder.expect(3, 0x23, max_words=100)
        with self.assertRaisesRegex(ProtocolError, "epoch word"):
            decoder.feed(result_response(0x23, 0x0105, []))

    def test_version_2_frame_record(self):
        # Host protocol, Result frames: 3 + 2L words, 35 for a 16-word frame record
        framed = frame_words(7, FRAME_V2)
        self.assertEqual(len(framed), 35)
        self.assertEqual(framed[:4], [0xA55A, 7, 0xF010, 0xB521])
        self.assertEqual(framed[-3:-1], [0xFFFE, 0xFFFF])
        stream = result_response(0x21, 1, framed)
        decoder = ResponseDecoder()
        response = decoder.expect(3, 0x21, max_words=38)
        self.assertEqual(decoder.feed(stream), [response])
        self.assertEqual(response.length, 38)
        self.assertEqual(len(response.frames), 1)
        self.assertTrue(response.frames[0].checked)
        self.assertEqual(response.frames[0].words, FRAME_V2)
        record = decode_record(response.frames[0].words, sequence=response.frames[0].sequence)
        self.assertEqual((record.sequence, record.score2, record.scales[1].percentile2), (7, 4294967294, 129))

    def test_version_2_frame_record_with_a_bad_check_word(self):
        framed = frame_words(7, FRAME_V2)
        framed[-1] ^= 0x0100
        decoder = ResponseDecoder()
        response = decoder.expect(3, 0x22, max_words=38)
        with self.assertRaisesRegex(ProtocolError, "record 7: check word"):
            decoder.feed(result_response(0x22, 1, framed))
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
            decoder.feed([0x3010, 1, 0x1234])

    def test_response_longer_than_budget_is_refused(self):
        record = map_record(0, 1, 1)
        stream = result_response(0x10, 1, frame_words(1, record))
        decoder = ResponseDecoder()
        decoder.expect(3, 0x10, max_words=len(stream) - 1)
        with self.assertRaises(ProtocolError):
            decoder.feed(stream)

    def test_word_without_command_is_refused(self):
        with self.assertRaises(ProtocolError):
            ResponseDecoder().feed([0x1010])
