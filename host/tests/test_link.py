"""Host protocol version 2: check words, the command copy, the opening and the acknowledged stream."""

import unittest
from typing import Dict, List, Tuple

from bvm_host import protocol
from bvm_host.device import Device, DeviceError, ResponseLost, VersionError
from bvm_host.records import SequenceTracker
from bvm_host.transport import MemoryTransport

from .records_data import frame_record, map_record
from .sim_bridge import FPGA_ID, SimBridge
from .test_cli import run_over_pipes
from .test_protocol import checked

CONTRAST_ADDR = 0x100
CONTRAST_DATA = 0x104


class FaultyLink(MemoryTransport):
    """A link that flips one word of a chosen command on its way to the bridge, or of its response on the way back.

    Commands are counted from the first one sent after the fault is planted.
    """

    def __init__(self, bridge: SimBridge) -> None:
        super().__init__(self._carry)
        self.bridge = bridge
        self.sent: List[List[int]] = []
        self.outbound: Dict[int, Tuple[int, int]] = {}
        self.inbound: Dict[int, Tuple[int, int]] = {}

    def plant(self, outbound: Tuple[int, int] = None, inbound: Tuple[int, int] = None) -> None:
        self.sent.clear()
        if outbound is not None:
            self.outbound[0] = outbound
        if inbound is not None:
            self.inbound[0] = inbound

    def _carry(self, words: List[int]) -> List[int]:
        index = len(self.sent)
        self.sent.append(list(words))
        words = list(words)
        if index in self.outbound:
            position, mask = self.outbound.pop(index)
            words[position] ^= mask
        answer = self.bridge(words)
        if index in self.inbound and answer:
            position, mask = self.inbound.pop(index)
            answer[position % len(answer)] ^= mask
        return answer


def link_device(bridge: SimBridge = None, first_tag: int = 0x30) -> Tuple[Device, SimBridge, FaultyLink]:
    bridge = bridge or SimBridge()
    link = FaultyLink(bridge)
    device = Device(link, timeout=0.005, first_tag=first_tag)
    device.open()
    return device, bridge, link


class ReferenceWordsTest(unittest.TestCase):
    def test_example_of_host_protocol(self):
        # Host protocol, Commands and responses: REG_READ of FPGA_ID with tag 0x01
        self.assertEqual(protocol.encode_reg_read(0x01, 0x8000), [0x1001, 0x8000, 0xB3CF])
        bridge = SimBridge()
        self.assertEqual(bridge([0x1001, 0x8000, 0xB3CF]), [0x1001, 0x4D46, 0x4256, 0x174F])

    def test_bridge_refuses_a_bad_check_word_and_drops_the_rest(self):
        bridge = SimBridge()
        bad = [0x2005, 0x8004, 1, 0, 0x1234]
        answer = bridge(bad + protocol.encode_reg_read(6, 0x8000))
        self.assertEqual(answer, checked([0x2A05]))
        self.assertEqual((bridge.registers[0x8004], bridge.executed, bridge.check_failures), (0, [], 1))
        self.assertEqual(bridge(protocol.encode_reg_read(6, 0x8000))[1:3], [0x4D46, 0x4256])

    def test_unknown_op_is_answered_with_its_check_word(self):
        bridge = SimBridge()
        self.assertEqual(bridge([0x7011, 1, 2]), checked([0x7311]))


class CommandCheckTest(unittest.TestCase):
    """A word flipped on its way to the bridge: status 10 or an answer that does not fit, then the resend."""

    MASKS = (0x0001, 0x0100, 0x8000)

    def test_register_write(self):
        # CONTRAST_DATA steps its address on every write that is made, so a second write would show
        for position in range(5):
            for mask in self.MASKS:
                with self.subTest(position=position, mask=mask):
                    device, bridge, link = link_device()
                    device.write(CONTRAST_ADDR, 0x1000)
                    link.plant(outbound=(position, mask))
                    device.write(CONTRAST_DATA, 0x0BAD)
                    device.write(CONTRAST_DATA, 0x0C0D)
                    self.assertEqual(bridge.shadow[1][:3], [0x0BAD, 0x0C0D, 0])
                    self.assertEqual(bridge.contrast_address, 0x1002)
                    self.assertEqual(link.sent[0], link.sent[1], "the resend carries the same tag and words")
                    self.assertEqual(device.events[-1].kind, "resync")

    def test_register_read(self):
        for position in range(3):
            for mask in self.MASKS:
                with self.subTest(position=position, mask=mask):
                    device, bridge, link = link_device()
                    bridge.registers[0x8004] = 0x0301
                    link.plant(outbound=(position, mask))
                    self.assertEqual(device.read(0x8004), 0x0301)

    def test_result_read(self):
        # Nothing is freed or rewound by a RESULT_READ that fails its check, and the next one brings every record
        for position in range(5):
            for mask in self.MASKS:
                with self.subTest(position=position, mask=mask):
                    device, bridge, link = link_device()
                    for sequence in range(3):
                        bridge.add_record(frame_record(frame=sequence))
                    self.assertEqual(len(device.result_read(2 + 35 + 1)), 1)
                    link.plant(outbound=(position, mask))
                    self.assertEqual(device.result_read(), [])
                    records = device.result_read()
                    self.assertEqual([r.sequence for r in records], [1, 2])
                    self.assertEqual((device.sequence.gaps, device.sequence.copies), ([], 0))

    def test_repeat_is_not_resent_as_it_stands(self):
        device, bridge, link = link_device()
        link.plant(outbound=(2, 0x0001))
        with self.assertRaisesRegex(ResponseLost, "set up the read pointer again"):
            device.read_repeat(CONTRAST_DATA, 8)
        self.assertEqual(bridge.contrast_address, 0, "the repeated read that failed its check was not made")

        # With a rewind the read is set up again and completes
        device.write(CONTRAST_ADDR, 0x0000)
        bridge.shadow[0][:8] = list(range(10, 18))
        link.plant(inbound=(5, 0x0004))
        values = device.read_repeat(CONTRAST_DATA, 8, rewind=lambda done: device.write(CONTRAST_ADDR, done))
        self.assertEqual(values, list(range(10, 18)))


class ResponseCheckTest(unittest.TestCase):
    """A word flipped on its way to the host: the response is lost, and the resend is answered from the copy."""

    def test_register_write_response(self):
        for position in range(2):
            for mask in (0x0001, 0x0800, 0x8000):
                with self.subTest(position=position, mask=mask):
                    device, bridge, link = link_device()
                    device.write(CONTRAST_ADDR, 0x2000)
                    link.plant(inbound=(position, mask))
                    device.write(CONTRAST_DATA, 77)
                    self.assertEqual(bridge.shadow[2][:2], [77, 0])
                    self.assertEqual(bridge.copy_answers, 1)

    def test_register_read_response(self):
        for position in range(4):
            for mask in (0x0001, 0x8000):
                with self.subTest(position=position, mask=mask):
                    device, bridge, link = link_device()
                    link.plant(inbound=(position, mask))
                    self.assertEqual(device.read(0x8000), FPGA_ID)
                    self.assertEqual(bridge.copy_answers, 1)

    def test_result_read_response(self):
        # Flip each word of a response of three records: every record arrives once, in order
        reference = SimBridge()
        for sequence in range(3):
            reference.add_record(map_record(sequence, 2, 2, frame=sequence))
        length = len(reference([protocol.encode_result_read(1, 4096)][0]))
        for position in range(length):
            with self.subTest(position=position):
                device, bridge, link = link_device()
                for sequence in range(3):
                    bridge.add_record(map_record(sequence, 2, 2, frame=sequence))
                link.plant(inbound=(position, 0x0010))
                records = list(device.results(idle_reads=2))
                self.assertEqual([r.sequence for r in records], [0, 1, 2])
                self.assertEqual((device.sequence.gaps, device.sequence.copies), ([], 0))


class CopyTest(unittest.TestCase):
    def test_write_whose_answer_is_lost_three_times_is_made_once(self):
        device, bridge, link = link_device()
        device.write(CONTRAST_ADDR, 0x3000)
        answers = []

        def lose_three(words):
            answer = bridge(words)
            answers.append(answer)
            return [] if len(answers) <= 3 else answer

        device.transport = MemoryTransport(lose_three)
        device.write(CONTRAST_DATA, 5)
        self.assertEqual((bridge.shadow[3][:2], bridge.copy_answers), ([5, 0], 3))
        self.assertEqual(device.events[-1].data["unanswered"], 2)

    @staticmethod
    def last_command_of_another_process():
        # The process before ends on a CONTRAST_DATA write with tag 0x42, which the copy keeps
        bridge = SimBridge()
        before = Device(MemoryTransport(bridge), timeout=0.005, first_tag=0x3F)
        before.open()
        before.write(CONTRAST_ADDR, 0x0000)
        before.write(CONTRAST_DATA, 7)
        assert bridge.copy[0][0] & 0xFF == 0x42
        return bridge

    def test_new_process_after_the_last_command_of_another(self):
        # The next process starts at 0x40, so its first write comes with tag 0x42 and the same words
        bridge = self.last_command_of_another_process()
        after = Device(MemoryTransport(bridge), timeout=0.005, first_tag=0x40)
        after.write(CONTRAST_DATA, 7)
        self.assertEqual(bridge.shadow[0][:3], [7, 7, 0])
        self.assertEqual(bridge.copy_answers, 0)

    def test_opening_without_the_fpga_id_read_would_lose_the_write(self):
        # Planted: open with the version read alone. The write is answered from the copy and not made
        class VersionOnly(Device):
            def open(self, settle=False):
                tag = self._next_tag()
                self._run(protocol.encode_reg_read_repeat(tag, 0x803C, 1), protocol.OP_REG_READ_REPEAT, tag, count=1)
                self.opened = True
                self._copy_words = []
                return 0

        bridge = self.last_command_of_another_process()
        after = VersionOnly(MemoryTransport(bridge), timeout=0.005, first_tag=0x41)
        after.write(CONTRAST_DATA, 7)
        self.assertEqual(bridge.shadow[0][:2], [7, 0])
        self.assertEqual(bridge.copy_answers, 1)

    def test_tag_that_comes_round_meets_a_fpga_id_read_first(self):
        # RESULT_READs after a write until its tag comes round again, then the same words
        device, bridge, link = link_device()
        device.write(CONTRAST_ADDR, 0x4000)
        device.write(CONTRAST_DATA, 9)
        tag = device._tag
        while (device._tag + 1) & 0xFF != tag:
            device.result_read()
        link.plant()
        device.write(CONTRAST_DATA, 9)
        self.assertEqual((bridge.shadow[4][:3], bridge.copy_answers), ([9, 9, 0], 0))
        self.assertEqual([words[1] for words in link.sent], [0x8000, CONTRAST_DATA])

    def test_tag_that_comes_round_without_the_guard(self):
        # Planted: no read of FPGA_ID, and the second write is taken for a resend
        class Unguarded(Device):
            def _clear_of_copy(self, op, build):
                return build((self._tag + 1) & 0xFF)

        bridge = SimBridge()
        device = Unguarded(MemoryTransport(bridge), timeout=0.005, first_tag=0x30)
        device.write(CONTRAST_ADDR, 0x4000)
        device.write(CONTRAST_DATA, 9)
        tag = device._tag
        while (device._tag + 1) & 0xFF != tag:
            device.result_read()
        device.write(CONTRAST_DATA, 9)
        self.assertEqual((bridge.shadow[4][:2], bridge.copy_answers), ([9, 0], 1))


class VersionOneBridge:
    """A bridge of release 2.2: commands without a check word, PSLVERR at 0x803C, unknown ops answered with r0."""

    LENGTHS = {1: 2, 2: 4, 3: 2, 4: 3, 5: 6}

    def __init__(self) -> None:
        self.words: List[int] = []
        self.commands: List[List[int]] = []

    def __call__(self, words: List[int]) -> List[int]:
        self.words += words
        out = []
        while self.words:
            op, tag = self.words[0] >> 12, self.words[0] & 0xFF
            length = self.LENGTHS.get(op, 1)
            if len(self.words) < length:
                break
            command, self.words = self.words[:length], self.words[length:]
            self.commands.append(command)
            if op == protocol.OP_REG_READ_REPEAT:
                out += [op << 12 | 1 << 8 | tag] + [0] * (2 * command[2])
            elif op == protocol.OP_REG_READ:
                out += [op << 12 | tag, 0x4D46, 0x4256]
            else:
                out += [op << 12 | 3 << 8 | tag]
        return out


class OpeningTest(unittest.TestCase):
    def test_first_two_commands(self):
        bridge = SimBridge()
        link = FaultyLink(bridge)
        device = Device(link, timeout=0.005, first_tag=0x10)
        self.assertEqual(device.open(), 0)
        self.assertEqual(link.sent, [protocol.encode_reg_read_repeat(0x10, 0x803C, 1),
                                     protocol.encode_reg_read(0x11, 0x8000)])
        self.assertEqual((device.version, bridge.copy_answers), (2, 0))

    def test_first_command_opens_the_link(self):
        bridge = SimBridge()
        link = FaultyLink(bridge)
        Device(link, timeout=0.005).write(0x8004, 1)
        self.assertEqual([words[1] for words in link.sent], [0x803C, 0x8000, 0x8004])

    def test_version_1_refused_and_left_idle(self):
        # Whatever the random first tag, the release 2.2 bridge reads the check word as an unknown op
        for attempt in range(40):
            with self.subTest(attempt=attempt):
                bridge = VersionOneBridge()
                device = Device(MemoryTransport(bridge), timeout=0.005)
                with self.assertRaisesRegex(VersionError, "PSLVERR at PROTOCOL_VERSION .* version 1"):
                    device.open()
                self.assertEqual(len(bridge.commands), 2, bridge.commands)
                self.assertNotIn(bridge.commands[1][0] >> 12, VersionOneBridge.LENGTHS)
                self.assertEqual(bridge.words, [])

    def test_other_version_refused(self):
        device = Device(MemoryTransport(SimBridge(version=3)), timeout=0.005)
        with self.assertRaisesRegex(VersionError, "speaks host protocol version 3 .* version 2 only"):
            device.read(0x8000)

    def test_wrong_fpga_id(self):
        bridge = SimBridge()
        bridge.registers[0x8000] = 0x12345678
        with self.assertRaisesRegex(DeviceError, "FPGA_ID reads 0x12345678"):
            Device(MemoryTransport(bridge), timeout=0.005).open()

    def test_command_line_refuses_version_1(self):
        code, out, err = run_over_pipes(VersionOneBridge(), ["--timeout", "0.1", "read", "0x8000"])
        self.assertEqual((code, out), (1, ""))
        self.assertIn("bvm_host: the device answers PSLVERR at PROTOCOL_VERSION (0x803c), so it speaks host "
                      "protocol version 1", err)


class SequenceRuleTest(unittest.TestCase):
    def test_distances(self):
        cases = [(101, 0), (103, 2), (100 + 32767, 32766), (100 + 32768, None), (99, None), (100, None)]
        for sequence, expected in cases:
            with self.subTest(sequence=sequence):
                tracker = SequenceTracker()
                tracker.feed(100)
                self.assertEqual(tracker.feed(sequence & 0xFFFF), expected)

    def test_wrap(self):
        tracker = SequenceTracker()
        for sequence in (65534, 65535, 0, 1):
            self.assertEqual(tracker.feed(sequence), 0)
        self.assertEqual((tracker.records, tracker.gaps), (4, []))


class AcknowledgementTest(unittest.TestCase):
    def test_records_stay_until_acknowledged(self):
        device, bridge, link = link_device()
        for frame in range(3):
            bridge.add_record(frame_record(frame=frame))
        self.assertEqual(len(device.result_read()), 3)
        self.assertEqual(len(bridge.fifo), 3, "records are freed by the next RESULT_READ")
        self.assertEqual(device.result_read(), [])
        self.assertEqual(len(bridge.fifo), 0)
        self.assertEqual(bridge.acks, [(2, 1, 1, True)])

        # An idle poll acknowledges the record freed last again, and status 11 is not reported for it
        device.result_read()
        self.assertEqual(bridge.acks[-1], (2, 1, 1, False))
        self.assertEqual((device.ack_refusals, [e.kind for e in device.events]), (0, []))

    def test_cut_at_every_word_of_a_response(self):
        lengths = [(0, 3, 2), (1, 4, 4), (2, 1, 1), (3, 8, 3)]
        for cut in range(2 + sum(3 + 2 * (4 + w * h) for _, w, h in lengths) + 1):
            with self.subTest(cut=cut):
                bridge = SimBridge()
                for scale, width, height in lengths:
                    bridge.add_record(map_record(scale, width, height, frame=1))
                device = Device(MemoryTransport(bridge), timeout=0.005, first_tag=0x50)
                device.open()
                first = []

                def cut_once(words):
                    answer = bridge(words)
                    if words[0] >> 12 == protocol.OP_RESULT_READ and not first:
                        first.append(answer)
                        return answer[:cut]
                    return answer

                device.transport = MemoryTransport(cut_once)
                records = list(device.results(idle_reads=2))
                self.assertEqual([r.sequence for r in records], [0, 1, 2, 3])
                self.assertEqual((device.sequence.gaps, device.sequence.copies), ([], 0))
                device.acknowledge()
                self.assertEqual(len(bridge.fifo), 0)

    def test_copies_dropped_when_an_acknowledgement_is_refused(self):
        # Planted: the bridge refuses one acknowledgement, so it sends again records that the host holds
        class Forgetful(SimBridge):
            refuse = 1

            def _honoured(self, ack_seq, flags):
                if self.refuse and ack_seq == 1:
                    self.refuse -= 1
                    return False
                return super()._honoured(ack_seq, flags)

        device, bridge, link = link_device(Forgetful())
        for frame in range(2):
            bridge.add_record(frame_record(frame=frame))
        self.assertEqual(len(device.result_read()), 2)
        bridge.add_record(frame_record(frame=2))
        self.assertEqual([r.sequence for r in device.result_read()], [2])
        self.assertEqual((device.sequence.copies, device.ack_refusals), (2, 1))
        self.assertEqual([e.kind for e in device.events], ["copy", "copy", "ack refused"])


class StaleAcknowledgementTest(unittest.TestCase):
    """Design review, finding 22: a board reset while the host holds sequence 1,000, 32,767 or 40,000."""

    @staticmethod
    def reset_after(last: int, device_class=Device):
        bridge = SimBridge()
        device = device_class(MemoryTransport(bridge), timeout=0.005, first_tag=0x60)
        bridge.add_record(frame_record(frame=1), sequence=last)
        assert [r.sequence for r in device.result_read()] == [last]
        bridge.board_reset()
        for frame in range(3):
            bridge.add_record(frame_record(frame=frame))
        return device, bridge

    def test_records_after_the_reset_are_new(self):
        for last in (1000, 32767, 40000):
            with self.subTest(last=last):
                device, bridge = self.reset_after(last)
                records = device.result_read()
                self.assertEqual([r.sequence for r in records], [0, 1, 2])
                self.assertEqual(bridge.acks[-1], (last, 1, 2, False))
                self.assertEqual(len(bridge.fifo), 3, "no record is freed before it has been sent")
                self.assertEqual((device.board_resets, device.sequence.gaps, device.sequence.copies), (1, [], 0))
                self.assertEqual(device.ack_refusals, 0)
                device.result_read()
                self.assertEqual((len(bridge.fifo), bridge.acks[-1]), (0, (2, 2, 2, True)))

    def test_host_that_ignores_the_epoch(self):
        # Planted: the host keeps last_seq through the new epoch, and drops the new records or counts a gap
        class Unaware(Device):
            def _whole_records(self, response):
                self.epoch = response.epoch
                return super()._whole_records(response)

        for last, kept, copies in ((1000, [], 3), (32767, [], 3), (40000, [0, 1, 2], 0)):
            with self.subTest(last=last):
                device, bridge = self.reset_after(last, Unaware)
                self.assertEqual([r.sequence for r in device.result_read()], kept)
                self.assertEqual(device.sequence.copies, copies)
                self.assertEqual(bool(device.sequence.gaps), last == 40000)


if __name__ == "__main__":
    unittest.main()
