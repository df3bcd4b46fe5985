"""CLIP_READ: encoding, granted and refused answers, chunk checks, cuts and reissues."""

import time
import unittest
from array import array
from collections import deque
from typing import Callable, Deque, List, Optional, Tuple

from bvm_host import protocol
from bvm_host.device import ClipChanged, ClipRefused, Device, DeviceError
from bvm_host.transport import MemoryTransport, TransportError

from .sim_bridge import FPGA_ID, SimBridge, encoded_word

SLOT_WORDS = 691200
CHUNK_WORDS = 512
CHUNK_MARK = 0xC33C
END_WORD = 0x5AA5
ATTEMPT = 9


def crc16(words: List[int], crc: int = 0xFFFF) -> int:
    """CRC-16 of result frames: polynomial 0x1021, preset 0xFFFF, each word whole and MSB first."""
    for word in words:
        crc ^= word
        for _ in range(16):
            crc = ((crc << 1) ^ 0x1021 if crc & 0x8000 else crc << 1) & 0xFFFF
    return crc


def store_word(slot: int, address: int) -> int:
    """A test word: {slot[6:0], address[19:0]} as three 9-bit fields, each luma sample 64 + field."""
    payload = (slot & 0x7F) << 20 | address
    return sum((64 + (payload >> 9 * i & 0x1FF)) << 10 * i for i in range(3))


def checked(words: List[int]) -> List[int]:
    """A command of host protocol version 2, which ends in the CRC-16 of its other words."""
    return words + [crc16(words)]


def command(tag: int, slot: int, offset: int, count: int) -> List[int]:
    return checked([5 << 12 | tag, slot, offset & 0xFFFF, offset >> 16, count & 0xFFFF, count >> 16])


def chunk_layout(count: int) -> List[Tuple[int, int]]:
    """(index of the chunk mark in the answer, length) of every chunk of a granted answer."""
    layout, index = [], 1
    for start in range(0, count, CHUNK_WORDS):
        length = min(CHUNK_WORDS, count - start)
        layout.append((index, length))
        index += 5 + 2 * length
    return layout


def granted(tag: int, slot: int, offset: int, count: int, attempt: int = ATTEMPT,
            word: Callable[[int, int], int] = store_word) -> List[int]:
    answer = [5 << 12 | tag]
    for start in range(0, count, CHUNK_WORDS):
        chunk_offset, length = offset + start, min(CHUNK_WORDS, count - start)
        chunk = [CHUNK_MARK, attempt << 8 | slot, chunk_offset & 0xFFFF, length << 4 | chunk_offset >> 16]
        for address in range(chunk_offset, chunk_offset + length):
            value = word(slot, address)
            chunk += [value & 0xFFFF, value >> 16]
        answer += chunk + [crc16(chunk)]
    return answer + [END_WORD]


def refused(tag: int, status: int) -> List[int]:
    r0 = 5 << 12 | status << 8 | tag
    return [r0, crc16([r0])]


def slot_words(slot: int, offset: int, count: int) -> List[int]:
    return [store_word(slot, address) for address in range(offset, offset + count)]


class Fault:
    """A change to the stand-in before one CLIP_READ is served, and one to its answer after."""

    def __init__(self, before: Optional[Callable[[SimBridge], None]] = None,
                 after: Optional[Callable[[SimBridge, List[int]], List[int]]] = None) -> None:
        self.before = before
        self.after = after


def cut(at: int) -> Fault:
    """A link reset that leaves the host the first `at` words of the answer."""
    return Fault(after=lambda bridge, answer: answer[:at])


def flip(at: int, mask: int) -> Fault:
    def after(bridge, answer):
        answer[at] ^= mask
        return answer
    return Fault(after=after)


def rewrite(index: int, value: int, count: int) -> Fault:
    """Set one header word of a chunk and give the chunk a check word that fits it."""
    def after(bridge, answer):
        for mark, length in chunk_layout(count):
            check = mark + 4 + 2 * length
            if mark <= index < check:
                answer[index] = value
                answer[check] = crc16(answer[mark:check])
                return answer
        raise AssertionError(f"word {index} is in no chunk")
    return Fault(after=after)


def sdram_in_reset_once() -> Fault:
    def before(bridge):
        bridge.domain_status |= 2

    def after(bridge, answer):
        bridge.domain_status &= ~2
        return answer
    return Fault(before=before, after=after)


def state(**settings) -> Fault:
    def before(bridge):
        for name, value in settings.items():
            setattr(bridge, name, value)
    return Fault(before=before)


class FaultBridge(SimBridge):
    """The stand-in with a stored clip, whose CLIP_READ answers pass through planted faults, one per command."""

    def __init__(self) -> None:
        super().__init__()
        self.clip_complete = True
        self.attempt = ATTEMPT
        self.faults: Deque[Optional[Fault]] = deque()
        self.clip_commands: List[List[int]] = []

    def __call__(self, words: List[int]) -> List[int]:
        if len(words) != 7 or words[0] >> 12 != protocol.OP_CLIP_READ:
            return super().__call__(words)
        self.clip_commands.append(list(words))
        fault = self.faults.popleft() if self.faults else None
        if fault is not None and fault.before is not None:
            fault.before(self)
        answer = super().__call__(words)
        if fault is not None and fault.after is not None:
            answer = fault.after(self, answer)
        return answer


def fields(words: List[int]) -> Tuple[int, int, int, int]:
    """(tag, slot, offset, count) of a CLIP_READ command."""
    return words[0] & 0xFF, words[1], words[2] | words[3] << 16, words[4] | words[5] << 16


class Recorder(MemoryTransport):
    def __init__(self, answer) -> None:
        super().__init__(answer)
        self.sent: List[List[int]] = []

    def write_words(self, words: List[int]) -> None:
        self.sent.append(list(words))
        super().write_words(words)


class ClipReadBase(unittest.TestCase):
    def setUp(self) -> None:
        self.bridge = FaultBridge()
        self.device = Device(MemoryTransport(self.bridge), timeout=0.01)

    def read(self, slot: int, offset: int, count: int, retries: int = 5):
        return self.device.clip_read(slot, offset, count, retries=retries)

    def assert_read(self, data, slot: int, offset: int, count: int) -> None:
        self.assertEqual(len(data.words), count)
        self.assertEqual(list(data.words), slot_words(slot, offset, count))
        if count:
            self.assertEqual(data.attempt, ATTEMPT)

    def assert_link_usable(self) -> None:
        self.assertEqual(self.device.read(0x8000), FPGA_ID)


class EncodingTest(ClipReadBase):
    def test_command_words(self):
        cases = [(0x00, 0, 0, 0), (0xFF, 19, 691199, 1), (0x21, 3, 0x12345, 0xFFFFF), (0x80, 7, 65535, 65537),
                 (0x01, 0x0100, 0xFFFFF, 0x10000), (0x7E, 0xFFFF, 1 << 16, 512)]
        for tag, slot, offset, count in cases:
            with self.subTest(tag=tag, slot=slot, offset=offset, count=count):
                words = protocol.encode_clip_read(tag, slot, offset, count)
                self.assertEqual(words, command(tag, slot, offset, count))
                self.assertEqual(words[3] >> 4, 0)
                self.assertEqual(words[5] >> 4, 0)

    def test_fields_outside_their_width_are_refused(self):
        for slot, offset, count in ((0, 1 << 20, 0), (0, 0, 1 << 20), (0, -1, 0), (0x10000, 0, 0)):
            with self.subTest(slot=slot, offset=offset, count=count):
                with self.assertRaises(ValueError):
                    protocol.encode_clip_read(1, slot, offset, count)
        with self.assertRaises(ValueError):
            protocol.encode_clip_read(0x100, 0, 0, 0)

    def test_device_sends_these_words(self):
        transport = Recorder(self.bridge)
        device = Device(transport, timeout=0.01)
        device.open()
        transport.sent.clear()
        device.clip_read(3, 70000, 10)
        self.assertEqual(len(transport.sent), 1)
        sent = transport.sent[0]
        self.assertEqual(sent, command(sent[0] & 0xFF, 3, 70000, 10))


class GrantedAnswerTest(ClipReadBase):
    def test_answers_by_count(self):
        for count in (0, 1, 511, 512, 513, 1024, 1025):
            for offset in (0, 700, 65300, SLOT_WORDS - count):
                with self.subTest(count=count, offset=offset):
                    tag = (count + offset) & 0xFF
                    answer = self.bridge(command(tag, 5, offset, count))
                    want = granted(tag, 5, offset, count)
                    chunks = -(-count // CHUNK_WORDS)
                    self.assertEqual(len(want), 2 + 5 * chunks + 2 * count)
                    self.assertEqual(answer, want)

                    data = self.read(5, offset, count)
                    self.assert_read(data, 5, offset, count)
                    self.assertEqual((data.commands, data.cuts), (1, 0))

    def test_granted_in_every_mode_while_the_clip_is_complete(self):
        for mode in (0, 1, 2, 3):
            with self.subTest(mode=mode):
                self.bridge.registers[0x8004] = mode
                self.assert_read(self.read(12, 1000, 700), 12, 1000, 700)

    def test_count_zero_is_r0_and_the_end_word(self):
        self.assertEqual(self.bridge(command(0x44, 2, 100, 0)), [0x5044, END_WORD])
        self.assertEqual(self.bridge(command(0x45, 2, SLOT_WORDS, 0)), [0x5045, END_WORD])
        self.assertEqual(len(self.read(2, SLOT_WORDS, 0).words), 0)

    def test_chunk_offsets_above_16_bits(self):
        answer = self.bridge(command(1, 11, 0x1FF00, 600))
        (first, _), (second, length) = chunk_layout(600)
        self.assertEqual(answer[first + 2:first + 4], [0xFF00, 512 << 4 | 0x1])
        self.assertEqual(answer[second + 2:second + 4], [0x0100, length << 4 | 0x2])

    def test_whole_slot_is_granted(self):
        answer = self.bridge(command(2, 19, 0, SLOT_WORDS))
        self.assertEqual(answer[0], 0x5002)
        self.assertEqual(len(answer), 2 + 5 * (SLOT_WORDS // CHUNK_WORDS) + 2 * SLOT_WORDS)
        self.assertEqual(answer[-1], END_WORD)

    def test_data_words_equal_to_marks(self):
        # Halves equal to the end word and the chunk mark are data, known only by their place
        self.bridge.store[6] = array("I", [0x5AA5C33C, 0xC33C5AA5, 0x5AA55AA5, 0xC33CC33C] * 300)
        data = self.read(6, 0, 1200)
        self.assertEqual(list(data.words), list(self.bridge.store[6]))
        self.assertEqual(data.cuts, 0)

    def test_stand_in_words_follow_the_test_encoding(self):
        for slot, address in ((0, 0), (7, 123456), (19, SLOT_WORDS - 1)):
            self.assertEqual(encoded_word(slot, address), store_word(slot, address))
            codes = [store_word(slot, address) >> 10 * i & 0x3FF for i in range(3)]
            self.assertTrue(all(64 <= code <= 575 for code in codes))


class RefusalTest(ClipReadBase):
    def setUp(self) -> None:
        super().setUp()
        self.bridge.clip_complete = False

    # Each case meets the conditions of its own status and of every later one
    CASES = [
        (4, dict(domain_status=0xA, mode=2, complete=False)),
        (5, dict(mode=2, complete=False)),
        (6, dict(mode=0, complete=False)),
        (6, dict(mode=1, complete=False)),
        (7, dict(mode=3, complete=True)),
        (8, dict(mode=0, complete=True, slot=4)),
    ]

    def prepare(self, settings) -> None:
        self.bridge.domain_status = settings.get("domain_status", 0x8)
        self.bridge.registers[0x8004] = settings["mode"]
        self.bridge.clip_complete = settings["complete"]

    def test_each_status(self):
        for status, settings in self.CASES:
            with self.subTest(status=status, settings=settings):
                self.prepare(settings)
                slot = settings.get("slot", 25)
                tag = 0x60 + status
                self.assertEqual(self.bridge(command(tag, slot, 691000, 201)), refused(tag, status))
                with self.assertRaises(ClipRefused) as caught:
                    self.read(slot, 691000, 201, retries=0)
                self.assertEqual(caught.exception.status, status)
                self.assert_link_usable()

    def test_slot_checked_at_full_width(self):
        self.bridge.clip_complete = True
        for slot in (24, 31, 0x20, 0x40, 0x100, 0x8000, 0xFFFF):
            with self.subTest(slot=slot):
                self.assertEqual(self.bridge(command(3, slot, 0, 1)), refused(3, 7))
        self.assertEqual(self.bridge(command(3, 19, 0, 1))[0], 0x5003)

    def test_ring_slot_not_held_ahead_of_the_clip_statuses(self):
        # Slots 20 to 23 hold no frame here, with a clip kept, with none and during a recording
        for mode, complete in ((0, True), (0, False), (2, False), (1, True)):
            self.prepare(dict(mode=mode, complete=complete))
            for slot in (20, 21, 22, 23):
                with self.subTest(mode=mode, complete=complete, slot=slot):
                    self.assertEqual(self.bridge(command(3, slot, 691000, 201)), refused(3, 9))

    def test_range_checked_at_full_width(self):
        self.bridge.clip_complete = True
        beyond = [
            checked([0x5004, 2, 0, 0x10, 1, 0]),
            checked([0x5004, 2, 0, 0, 1, 0x10]),
            checked([0x5004, 2, 0, 0x8000, 0, 0]),
            command(4, 2, 0xFFFFF, 0xFFFFF),
            command(4, 2, 0xFFFFF, 1),
            command(4, 2, 0x80000, 0x80000),
            command(4, 2, 0x80000, 0x7FFF0),
            command(4, 2, SLOT_WORDS, 1),
            command(4, 2, 0, SLOT_WORDS + 1),
            command(4, 2, 1, SLOT_WORDS),
            command(4, 2, 345600, 345601),
        ]
        for words in beyond:
            with self.subTest(words=words):
                self.assertEqual(self.bridge(words), refused(4, 8))
        for offset, count in ((SLOT_WORDS - 1, 1), (345600, 345600), (SLOT_WORDS, 0)):
            with self.subTest(offset=offset, count=count):
                self.assertEqual(self.bridge(command(4, 2, offset, count))[0], 0x5004)

    def test_refusal_that_fails_its_check_is_not_taken(self):
        # A refusal whose check word fails is a cut, so the host asks again and takes the second answer
        for index, mask in ((1, 0x0001), (1, 0x8000), (0, 0x0100), (0, 0x0001)):
            with self.subTest(word=index, mask=mask):
                self.bridge.clip_commands.clear()
                self.bridge.faults.append(flip(index, mask))
                with self.assertRaises(ClipRefused) as caught:
                    self.read(1, 0, 10)
                self.assertEqual(caught.exception.status, 6)
                self.assertEqual(len(self.bridge.clip_commands), 2)
                self.assert_link_usable()


class ChunkCheckTest(ClipReadBase):
    OFFSET, COUNT = 100, 1300

    def expect_reissue_from(self, chunk: int) -> None:
        data = self.read(4, self.OFFSET, self.COUNT)
        self.assert_read(data, 4, self.OFFSET, self.COUNT)
        self.assertEqual(data.cuts, 1)
        first_missing = self.OFFSET + CHUNK_WORDS * chunk
        reissue = fields(self.bridge.clip_commands[-1])
        self.assertEqual(reissue[1:], (4, first_missing, self.OFFSET + self.COUNT - first_missing))
        self.assertEqual(self.bridge.clip_commands[-1], command(reissue[0], *reissue[1:]))
        self.assert_link_usable()

    def test_bad_word_in_each_part_of_a_chunk(self):
        layout = chunk_layout(self.COUNT)
        for chunk in (0, 1, 2):
            mark, length = layout[chunk]
            places = {"mark": mark, "attempt and slot": mark + 1, "offset": mark + 2, "length": mark + 3,
                      "first data word": mark + 4, "last data word": mark + 3 + 2 * length,
                      "check word": mark + 4 + 2 * length}
            for name, index in places.items():
                for mask in (0x0001, 0x8000):
                    with self.subTest(chunk=chunk, word=name, mask=mask):
                        self.bridge.clip_commands.clear()
                        self.bridge.faults.append(flip(index, mask))
                        self.expect_reissue_from(chunk)

    def test_fields_not_as_expected_with_a_good_check(self):
        (_, _), (mark, length) = chunk_layout(self.COUNT)[:2]
        offset = self.OFFSET + CHUNK_WORDS
        wrong = {
            "slot": (mark + 1, ATTEMPT << 8 | 5),
            "reserved bits of the slot word": (mark + 1, ATTEMPT << 8 | 0x20 | 4),
            "offset low": (mark + 2, (offset + 512) & 0xFFFF),
            "offset high": (mark + 3, length << 4 | 1),
            "length": (mark + 3, (length - 1) << 4),
            "reserved bits of the length word": (mark + 3, 1 << 14 | length << 4),
        }
        for name, (index, value) in wrong.items():
            with self.subTest(field=name):
                self.bridge.clip_commands.clear()
                self.bridge.faults.append(rewrite(index, value, self.COUNT))
                self.expect_reissue_from(1)

    def test_attempt_not_as_expected(self):
        # A chunk of another attempt is never kept with the others
        (_, _), (mark, _) = chunk_layout(self.COUNT)[:2]
        self.bridge.faults.append(rewrite(mark + 1, (ATTEMPT + 1) << 8 | 4, self.COUNT))
        try:
            data = self.read(4, self.OFFSET, self.COUNT)
        except ClipChanged:
            return
        self.assert_read(data, 4, self.OFFSET, self.COUNT)
        self.assertGreaterEqual(len(self.bridge.clip_commands), 2)


class CutTest(ClipReadBase):
    OFFSET, COUNT = 100, 1500

    def cut_read(self, at: int):
        self.bridge.clip_commands.clear()
        self.bridge.faults.append(cut(at))
        data = self.read(4, self.OFFSET, self.COUNT)
        self.assert_read(data, 4, self.OFFSET, self.COUNT)
        return data

    def kept_before(self, at: int) -> int:
        """Words of every chunk whose check word came before the cut."""
        kept = 0
        for mark, length in chunk_layout(self.COUNT):
            if mark + 4 + 2 * length < at:
                kept += length
        return kept

    def check_reissues(self, at: int) -> None:
        commands = [fields(words) for words in self.bridge.clip_commands]
        kept = self.kept_before(at)
        if kept == self.COUNT:
            # Every chunk came whole, so a further command may ask only for nothing
            for tag, slot, offset, count in commands[1:]:
                self.assertEqual(count, 0)
            return
        self.assertEqual(len(commands), 2)
        self.assertEqual(commands[1][1:], (4, self.OFFSET + kept, self.COUNT - kept))
        self.assertNotEqual(commands[1][0], commands[0][0], "the reissue reuses the tag of the cut command")

    def test_cut_at_every_word_around_the_first_chunk_end(self):
        (mark, length), (next_mark, _) = chunk_layout(self.COUNT)[:2]
        self.assertEqual(next_mark, mark + 5 + 2 * length)
        for at in range(next_mark - 12, next_mark + 12):
            with self.subTest(at=at):
                self.cut_read(at)
                self.check_reissues(at)
                self.assert_link_usable()

    def test_cut_at_every_word_around_the_last_chunk_end(self):
        total = len(granted(0, 4, self.OFFSET, self.COUNT))
        for at in range(total - 14, total):
            with self.subTest(at=at):
                self.cut_read(at)
                self.check_reissues(at)
                self.assert_link_usable()

    def test_cut_before_and_at_r0(self):
        for at in (0, 1, 2, 5):
            with self.subTest(at=at):
                self.cut_read(at)
                self.check_reissues(at)

    def test_cut_after_the_first_chunk_of_every_answer(self):
        layout = chunk_layout(self.COUNT)
        (_, _), (second, _) = layout[:2]
        for _ in layout:
            self.bridge.faults.append(cut(second + 10))
        data = self.read(4, self.OFFSET, self.COUNT, retries=1)
        self.assertEqual(list(data.words), slot_words(4, self.OFFSET, self.COUNT))
        offsets = [fields(words)[2] for words in self.bridge.clip_commands]
        self.assertEqual(offsets, [self.OFFSET + CHUNK_WORDS * i for i in range(len(layout))])
        self.assertEqual(data.cuts, len(layout) - 1)

    def test_no_progress_gives_up(self):
        for _ in range(10):
            self.bridge.faults.append(cut(3))
        started = time.monotonic()
        with self.assertRaises(TransportError):
            self.read(4, self.OFFSET, self.COUNT, retries=3)
        self.assertLess(time.monotonic() - started, 5.0)
        self.assertLessEqual(len(self.bridge.clip_commands), 5)


class RefusedReissueTest(ClipReadBase):
    OFFSET, COUNT = 0, 1500

    def test_status_4_then_granted(self):
        # After a link cut the read-back FIFO's reset exchange may still run, so the reissue meets status 4
        (_, _), (mark, _) = chunk_layout(self.COUNT)[:2]
        self.bridge.faults.extend([cut(mark + 3), sdram_in_reset_once(), sdram_in_reset_once()])
        data = self.read(4, self.OFFSET, self.COUNT)
        self.assert_read(data, 4, self.OFFSET, self.COUNT)
        commands = [fields(words)[1:] for words in self.bridge.clip_commands]
        self.assertEqual(commands, [(4, 0, 1500)] + [(4, 512, 988)] * 3)

    def test_clip_lost_before_the_reissue(self):
        (_, _), (mark, _) = chunk_layout(self.COUNT)[:2]
        self.bridge.faults.extend([cut(mark + 3), state(clip_complete=False)])
        with self.assertRaises(ClipRefused) as caught:
            self.read(4, self.OFFSET, self.COUNT)
        self.assertEqual(caught.exception.status, 6)
        self.assertEqual(fields(self.bridge.clip_commands[-1])[1:], (4, 512, 988))
        self.assert_link_usable()

    def test_recording_entered_before_the_reissue(self):
        (_, _), (mark, _) = chunk_layout(self.COUNT)[:2]
        self.bridge.faults.append(cut(mark + 3))

        def recording(bridge):
            bridge.registers[0x8004] = 2
            bridge.clip_complete = False
        self.bridge.faults.append(Fault(before=recording))
        with self.assertRaises(ClipRefused) as caught:
            self.read(4, self.OFFSET, self.COUNT)
        self.assertEqual(caught.exception.status, 5)

    def test_sdram_reset_after_the_header(self):
        # The answer stops where it stands, and the clip is gone for the reissue
        (_, _), (mark, _) = chunk_layout(self.COUNT)[:2]
        self.bridge.sdram_reset_in_clip_read(mark + 100)
        with self.assertRaises(ClipRefused) as caught:
            self.read(4, self.OFFSET, self.COUNT)
        self.assertEqual(caught.exception.status, 6)
        self.assertEqual(fields(self.bridge.clip_commands[-1])[1:], (4, 512, 988))
        self.assert_link_usable()

    def test_sdram_reset_before_the_header(self):
        # Status 4 is asked again, and by then the clip is gone
        self.bridge.sdram_reset_in_clip_read(0)
        with self.assertRaises(ClipRefused) as caught:
            self.read(4, self.OFFSET, self.COUNT)
        self.assertEqual(caught.exception.status, 6)
        self.assertEqual([fields(words)[1:] for words in self.bridge.clip_commands], [(4, 0, 1500)] * 2)

    def test_status_4_that_lasts(self):
        self.bridge.faults.append(cut(1100))
        self.bridge.faults.extend(sdram_in_reset_once() for _ in range(20))
        started = time.monotonic()
        with self.assertRaises(DeviceError) as caught:
            self.read(4, self.OFFSET, self.COUNT, retries=3)
        self.assertEqual(caught.exception.status, 4)
        self.assertLess(time.monotonic() - started, 5.0)


if __name__ == "__main__":
    unittest.main()
