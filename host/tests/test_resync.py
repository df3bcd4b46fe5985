"""Link resync after a link loss or a board reset."""

import os
import tempfile
import unittest
from collections import deque
from typing import Deque, List

from bvm_host import protocol
from bvm_host.device import Device
from bvm_host.transport import FileTransport, MemoryTransport, Transport, TransportError

from .records_data import frame_record, map_record
from .sim_bridge import FPGA_ID, SimBridge
from .test_cli import run_cli, run_over_pipes


class LinkBridge(SimBridge):
    """SimBridge behind a link that can be cut and reset.

    With drain=False the words of a cut command that the FT600 still holds are
    read as the start of the next command, as the bridge did before it drained.
    """

    def __init__(self, drain: bool = True) -> None:
        super().__init__()
        self.drain = drain
        self.lost_writes = 0
        self.lost_answers = 0
        self.held: List[int] = []
        self.commands: List[List[int]] = []

    def link_reset(self, lost_writes: int = 0, held: List[int] = ()) -> None:
        self._words = []
        self.lost_writes = lost_writes
        self.held = list(held)

    def __call__(self, words: List[int]) -> List[int]:
        self.commands.append(list(words))
        if self.lost_writes:
            self.lost_writes -= 1
            return []
        if self.held:
            if not self.drain:
                words = self.held + list(words)
            self.held = []
        answer = super().__call__(words)
        if self.lost_answers:
            self.lost_answers -= 1
            return []
        return answer


class LateLink(Transport):
    """Delivers the answers to the first `late` commands only when the host writes again."""

    def __init__(self, bridge, late: int) -> None:
        self.bridge = bridge
        self.late = late
        self.arrived: Deque[int] = deque()
        self.in_flight: List[int] = []

    def write_words(self, words: List[int]) -> None:
        # Land the held answer first, to keep command order
        self.arrived.extend(self.in_flight)
        self.in_flight = []
        answer = self.bridge(list(words))
        if self.late > 0:
            self.late -= 1
            self.in_flight = answer
        else:
            self.arrived.extend(answer)

    def read_words(self, count: int, timeout: float) -> List[int]:
        words = []
        while self.arrived and len(words) < count:
            words.append(self.arrived.popleft())
        return words

    def flush(self) -> None:
        self.arrived.clear()


def device_on(bridge, timeout: float = 0.01, first_tag: int = 1) -> Device:
    return Device(MemoryTransport(bridge), timeout=timeout, first_tag=first_tag)


def opened(bridge, timeout: float = 0.01) -> Device:
    device = device_on(bridge, timeout)
    device.open()
    bridge.commands.clear()
    return device


def probe(tag: int) -> List[int]:
    return protocol.encode_reg_read_repeat(tag, 0x8000, 1)


class ResyncTest(unittest.TestCase):
    def test_link_opened_at_once(self):
        bridge = LinkBridge()
        device = device_on(bridge)
        self.assertEqual(device.resync(), 0)
        self.assertEqual(bridge.commands, [protocol.encode_reg_read_repeat(1, 0x803C, 1),
                                           protocol.encode_reg_read(2, 0x8000)])

    def test_probe_of_an_open_link(self):
        bridge = LinkBridge()
        device = opened(bridge)
        self.assertEqual(device.resync(), 0)
        self.assertEqual(bridge.commands, [probe(3)])
        self.assertEqual([e.kind for e in device.events], ["resync"])

    def test_commands_lost_after_reset(self):
        for lost in (1, 3, 9):
            with self.subTest(lost=lost):
                bridge = LinkBridge()
                device = opened(bridge)
                bridge.link_reset(lost_writes=lost)
                self.assertEqual(device.resync(), lost)
                self.assertEqual(len(bridge.commands), lost + 1)
                self.assertEqual(device.read(0x8000), FPGA_ID)

    def test_raises_when_every_attempt_is_lost(self):
        bridge = LinkBridge()
        device = opened(bridge)
        bridge.link_reset(lost_writes=4)
        with self.assertRaisesRegex(TransportError, "no answer to FPGA_ID in 4 attempts"):
            device.resync(attempts=4)
        self.assertEqual(len(bridge.commands), 4)

    def test_raises_when_nothing_answers(self):
        sent = []
        device = Device(MemoryTransport(lambda words: sent.append(words) or []), timeout=0.01, attempts=3)
        with self.assertRaisesRegex(TransportError, "PROTOCOL_VERSION"):
            device.resync()
        self.assertEqual(len(sent), 3)
        self.assertTrue(all(words[:3] == [words[0], 0x803C, 1] and words[0] >> 12 == protocol.OP_REG_READ_REPEAT
                            for words in sent))

    def test_late_answer_is_not_taken_for_a_new_one(self):
        for late in (1, 2, 5):
            with self.subTest(late=late):
                bridge = LinkBridge()
                bridge.registers[0x8004] = 0x0301
                device = Device(LateLink(bridge, late), timeout=0.01)
                missed = device.resync()
                self.assertGreaterEqual(missed, late)
                self.assertEqual(device.read(0x8004), 0x0301)
                self.assertEqual(device.read(0x8000), FPGA_ID)

    def test_always_late_never_succeeds(self):
        device = Device(LateLink(LinkBridge(), late=1000), timeout=0.01, attempts=6)
        with self.assertRaises(TransportError):
            device.resync()

    def test_core_in_reset_counts_as_answer(self):
        bridge = LinkBridge()
        device = opened(bridge)
        bridge.core_in_reset = True
        self.assertEqual(device.resync(), 0)

    def test_link_not_opened_while_the_core_is_in_reset(self):
        # PROTOCOL_VERSION is an FPGA register, so its read waits for the register bus
        bridge = LinkBridge()
        bridge.core_in_reset = True
        device = Device(MemoryTransport(bridge), timeout=0.01, attempts=3)
        with self.assertRaisesRegex(TransportError, "PROTOCOL_VERSION"):
            device.open()

    def test_unread_response_is_dropped(self):
        bridge = LinkBridge()
        device = opened(bridge)
        device.transport.write_words(protocol.encode_reg_read_repeat(0x40, 0x8000, 50))
        self.assertEqual(device.resync(), 0)
        self.assertEqual(device.read(0x8000), FPGA_ID)

    def test_read_is_resent_after_a_lost_command(self):
        bridge = LinkBridge()
        device = opened(bridge)
        bridge.link_reset(lost_writes=2)
        self.assertEqual(device.read(0x8004), 0)
        self.assertEqual(len(bridge.commands), 3)
        self.assertEqual(bridge.commands[0], bridge.commands[2], "the resend is the lost command, tag and words")
        self.assertEqual(device.events[-1].data["unanswered"], 1)

    def test_each_command_in_one_write(self):
        bridge = LinkBridge()
        device = opened(bridge)
        bridge.add_record(frame_record())
        device.read(0x8000)
        device.write(0x8004, 5)
        device.read_repeat(0x8004, 3)
        device.result_read()
        self.assertEqual(len(bridge.commands), 5, "the first RESULT_READ is sent twice to take the epoch")
        for words in bridge.commands:
            self.assertEqual(len(words), protocol.COMMAND_WORDS[words[0] >> 12], words)
            self.assertEqual(words[-1], protocol.record_crc(words[:-1]))

    def test_tags_step_by_one(self):
        bridge = LinkBridge()
        device = device_on(bridge, first_tag=0xFE)
        device.read(0x8004)
        bridge.link_reset(lost_writes=1)
        device.result_read()
        device.write(0x8004, 1)
        tags = [words[0] & 0xFF for words in bridge.commands]
        self.assertEqual(tags, [0xFE, 0xFF, 0x00, 0x01, 0x02, 0x03])


class LostWriteTest(unittest.TestCase):
    def test_write_made_answer_lost(self):
        # The resend is answered from the copy, so the write is made once
        bridge = LinkBridge()
        device = opened(bridge)
        bridge.lost_answers = 1
        device.write(0x8004, 0x0302)
        self.assertEqual(device.read(0x8004), 0x0302)
        self.assertEqual(bridge.writes, [(0x8004, 0x0302)])
        self.assertEqual(bridge.copy_answers, 1)
        self.assertEqual(bridge.commands[0], bridge.commands[1])

    def test_contrast_data_write_answer_lost_steps_once(self):
        # Design review, finding 21: CONTRAST_DATA steps its address on each write
        bridge = LinkBridge()
        device = opened(bridge)
        device.write(0x100, 0x2000)
        for value in (11, 22, 33):
            bridge.lost_answers = 1 if value == 22 else 0
            device.write(0x104, value)
        self.assertEqual(bridge.shadow[2][:4], [11, 22, 33, 0])
        self.assertEqual(bridge.contrast_address, 0x2003)

    @staticmethod
    def cut_write(drain: bool):
        # Cut a REG_WRITE of 0x00102001 to 0x0020 after the bridge took c0 and the address
        bridge = LinkBridge(drain=drain)
        bridge.registers.update({0x0010: 0, 0x0020: 0})
        device = opened(bridge)
        first: List[List[int]] = []

        def link(sent):
            if first:
                return bridge(sent)
            first.append(sent)
            bridge.link_reset(held=sent[:2])
            return []

        device.transport = MemoryTransport(link)
        device.write(0x0020, 0x00102001)
        return device, bridge

    def test_write_cut_in_the_bridge(self):
        device, bridge = self.cut_write(drain=True)
        self.assertEqual(device.read(0x0020), 0x00102001)
        self.assertEqual(device.read(0x0010), 0)
        self.assertEqual(bridge.writes, [(0x0020, 0x00102001)])

    def test_write_cut_without_drain_fails_its_check(self):
        # The bridge of Design review L6 reads the held words and the resend as one command, whose check fails
        device, bridge = self.cut_write(drain=False)
        self.assertEqual(bridge.check_failures, 1)
        self.assertEqual(device.read(0x0010), 0)
        self.assertEqual(device.read(0x0020), 0x00102001)
        self.assertEqual(bridge.writes, [(0x0020, 0x00102001)])


class ResultCutTest(unittest.TestCase):
    def test_cut_record_is_sent_again(self):
        # Cut the answer in the middle of record 11, which the next RESULT_READ sends again
        bridge = LinkBridge()
        device = opened(bridge)
        device.result_read()
        bridge.add_record(frame_record(frame=1), sequence=10)
        bridge.add_record(map_record(0, 4, 3, frame=2), sequence=11)
        cuts = []

        def cut(words):
            answer = bridge(words)
            if cuts:
                return answer
            cuts.append(answer)
            return answer[:2 + 2 + 2 * 16 + 1 + 2 + 8]

        device.transport = MemoryTransport(cut)
        first = device.result_read()
        self.assertEqual([r.sequence for r in first], [10])
        bridge.add_record(frame_record(frame=2), sequence=12)
        records = list(device.results())
        self.assertEqual([r.sequence for r in records], [11, 12])
        self.assertEqual((device.sequence.records, device.sequence.gaps, device.sequence.copies), (3, [], 0))
        self.assertEqual([e.kind for e in device.events], ["resync"])


class FlushTest(unittest.TestCase):
    def setUp(self):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        self.to_device = os.path.join(folder.name, "to_device")
        self.from_device = os.path.join(folder.name, "from_device")
        os.mkfifo(self.to_device)
        os.mkfifo(self.from_device)

        # Open the relay ends, which read nothing yet
        self.relay_in = os.open(self.to_device, os.O_RDONLY | os.O_NONBLOCK)
        self.addCleanup(os.close, self.relay_in)
        self.transport = FileTransport(self.to_device, self.from_device)
        self.addCleanup(self.transport.close)
        self.relay_out = os.open(self.from_device, os.O_WRONLY)
        self.addCleanup(os.close, self.relay_out)

    def test_memory_transport(self):
        transport = MemoryTransport(lambda words: [w ^ 0xFFFF for w in words])
        transport.write_words([1, 2, 3])
        transport.flush()
        self.assertEqual(transport.read_words(10, 0.01), [])
        transport.write_words([4])
        self.assertEqual(transport.read_words(10, 0.01), [0xFFFB])

    def test_input_words_dropped(self):
        os.write(self.relay_out, protocol.words_to_bytes(list(range(1000))))
        self.transport.flush()
        self.assertEqual(self.transport.read_words(10, 0.01), [])
        os.write(self.relay_out, protocol.words_to_bytes([0x1234, 0x5678]))
        self.assertEqual(self.transport.read_words(10, 0.5), [0x1234, 0x5678])

    def test_half_word_dropped(self):
        os.write(self.relay_out, b"\x01\x02\x03")
        self.assertEqual(self.transport.read_words(10, 0.5), [0x0201])
        self.transport.flush()
        os.write(self.relay_out, protocol.words_to_bytes([0xABCD]))
        self.assertEqual(self.transport.read_words(10, 0.5), [0xABCD])

    def test_output_words_not_yet_taken_dropped(self):
        # Host protocol, USB link loss, step 1: no old word reaches the FT600 after the flush
        self.transport.write_words(protocol.encode_reg_write(5, 0x8004, 1))
        self.transport.flush()
        try:
            left = os.read(self.relay_in, 64)
        except BlockingIOError:
            left = b""
        self.assertEqual(protocol.bytes_to_words(left), [], "words written before the flush reach the relay")

    def test_resync_over_pipes(self):
        # Leave an old answer waiting on the input
        os.write(self.relay_out, protocol.words_to_bytes([0x1003, 0, 0]))
        device = Device(self.transport, timeout=0.05)
        relay = SimBridge()
        written = []

        def answer_pending():
            data = os.read(self.relay_in, 64)
            written.append(protocol.bytes_to_words(data))
            os.write(self.relay_out, protocol.words_to_bytes(relay(written[-1])))

        original = self.transport.write_words

        def write_and_answer(words):
            original(words)
            answer_pending()

        self.transport.write_words = write_and_answer
        device = Device(self.transport, timeout=0.05, first_tag=1)
        self.assertEqual(device.resync(), 0)
        self.assertEqual(written, [protocol.encode_reg_read_repeat(1, 0x803C, 1), protocol.encode_reg_read(2, 0x8000)])


class ResyncCliTest(unittest.TestCase):
    def run_with_relay(self, bridge, args):
        return run_over_pipes(bridge, ["--timeout", "0.1"] + args)

    def test_resync_after_lost_commands(self):
        bridge = LinkBridge()
        bridge.link_reset(lost_writes=2)
        code, out, err = self.run_with_relay(bridge, ["resync"])
        self.assertEqual(code, 0, err)
        self.assertEqual(out, "link open after 2 unanswered attempts, protocol version 2\n")
        self.assertEqual(len(bridge.commands), 4)

    def test_resync_gives_up(self):
        code, out, err = self.run_with_relay(lambda words: [], ["resync", "--attempts", "3"])
        self.assertEqual(code, 1)
        self.assertEqual(out, "")
        self.assertIn("bvm_host: no answer to the PROTOCOL_VERSION read in 3 attempts", err)

    def test_attempts_must_be_positive(self):
        with self.assertRaises(SystemExit) as raised:
            run_cli(["--write", "x", "--read", "y", "resync", "--attempts", "0"])
        self.assertEqual(raised.exception.code, 2)


if __name__ == "__main__":
    unittest.main()
