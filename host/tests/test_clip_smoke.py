"""CLIP_READ and the clip sign-off against SimBridge and the C++ model."""

import os
import subprocess
import tempfile
import unittest
import zlib
from array import array
from pathlib import Path

from bvm_host import contrast, protocol
from bvm_host.device import ClipChanged, ClipRefused, Device, DeviceError
from bvm_host.protocol import ProtocolError, ResponseDecoder
from bvm_host.records import split_records
from bvm_host.signoff import SignOff, replay, words_to_codes
from bvm_host.transport import MemoryTransport, TransportError

from .sim_bridge import SimBridge, encoded_word
from .test_cli import PipeRelay, run_cli

REPOSITORY = Path(__file__).resolve().parents[2]
MODEL_BUILD = Path(os.environ.get("BVM_MODEL_BUILD", REPOSITORY / "build" / "model"))
WIDTH = HEIGHT = 240
FRAME_WORDS = WIDTH // 3 * HEIGHT


def bitwise_crc(words, crc=0xFFFF):
    for word in words:
        crc ^= word
        for _ in range(16):
            crc = (crc << 1 ^ 0x1021 if crc & 0x8000 else crc << 1) & 0xFFFF
    return crc


def device_with_bridge(bridge, timeout=0.01):
    return Device(MemoryTransport(bridge), timeout=timeout)


class CountingTransport(MemoryTransport):
    """Counts a clk_usb cycle for every word that reaches the host, as a bridge that never stalls would."""

    def __init__(self, answer):
        super().__init__(answer)
        self.cycles = 0

    def read_words(self, count, timeout):
        words = super().read_words(count, timeout)
        self.cycles += len(words)
        return words

    def usb_cycles(self):
        return self.cycles


def codes_to_words(codes):
    return [codes[i] | codes[i + 1] << 10 | codes[i + 2] << 20 for i in range(0, len(codes), 3)]


class ClipReadTest(unittest.TestCase):
    def setUp(self):
        self.bridge = SimBridge()
        self.bridge.clip_complete = True
        self.bridge.attempt = 9
        self.device = device_with_bridge(self.bridge)

    def expected(self, slot, offset, count):
        return [encoded_word(slot, address) for address in range(offset, offset + count)]

    def test_crc_matches_the_bitwise_definition(self):
        words = [0xC33C, 0x0903, 0x1234, 0x2000] + list(range(0, 65536, 257))
        self.assertEqual(protocol.record_crc(words), bitwise_crc(words))
        self.assertEqual(protocol.record_crc([0x5300]), bitwise_crc([0x5300]))

    def test_encoding(self):
        words = [0x5021, 3, 0x2345, 0x1, 0xFFFF, 0xF]
        self.assertEqual(protocol.encode_clip_read(0x21, 3, 0x12345, 0xFFFFF), words + [bitwise_crc(words)])
        with self.assertRaises(ValueError):
            protocol.encode_clip_read(1, 0, 1 << 20, 0)

    def test_answer_length_and_chunks(self):
        for count in (0, 1, 511, 512, 513, 1300):
            with self.subTest(count=count):
                tag = self.device._next_tag()
                answer = self.bridge(protocol.encode_clip_read(tag, 2, 700, count))
                self.assertEqual(len(answer), protocol.clip_answer_length(count))
                self.assertEqual(answer[-1], protocol.END_WORD)
                decoder = ResponseDecoder()
                response = decoder.expect(protocol.OP_CLIP_READ, tag, count=count, slot=2, offset=700)
                decoder.feed(answer)
                self.assertTrue(response.done)
                self.assertEqual([w for c in response.chunks for w in c.words], self.expected(2, 700, count))
                self.assertEqual({c.attempt for c in response.chunks}, {9} if count else set())

    def test_read_whole_range(self):
        data = self.device.clip_read(19, 691200 - 1030, 1030)
        self.assertEqual(list(data.words), self.expected(19, 691200 - 1030, 1030))
        self.assertEqual((data.attempt, data.commands, data.cuts), (9, 1, 0))

    def test_refusals_in_order(self):
        cases = [(dict(domain_status=2), 0, 4), (dict(registers={0x8004: 2}, clip_complete=False), 0, 5),
                 (dict(clip_complete=False), 25, 6), (dict(), 24, 7), (dict(), 0, 8),
                 (dict(), 20, 9), (dict(registers={0x8004: 2}, clip_complete=False), 23, 9)]
        for settings, slot, status in cases:
            with self.subTest(status=status):
                bridge = SimBridge()
                bridge.clip_complete = True
                for name, value in settings.items():
                    if name == "registers":
                        bridge.registers.update(value)
                    else:
                        setattr(bridge, name, value)
                device = device_with_bridge(bridge)
                with self.assertRaises(ClipRefused) as caught:
                    device.clip_read(slot, 691000, 201, retries=0)
                self.assertEqual(caught.exception.status, status)
                self.assertIn(protocol.CLIP_STATUS_TEXT[status], str(caught.exception))

    def test_range_checked_at_full_width(self):
        # Bits 15:4 of a2 set, with a small offset in bits 3:0
        tag = 0x31
        answer = self.bridge(protocol.with_check([0x5000 | tag, 1, 0, 0x10, 4, 0]))
        self.assertEqual(answer, [0x5831, protocol.record_crc([0x5831])])
        answer = self.bridge(protocol.with_check([0x5000 | tag, 0x0101, 0, 0, 4, 0]))
        self.assertEqual(answer[0], 0x5731)

    def test_cut_after_every_word_around_a_chunk_end(self):
        # The first chunk ends at word 1 + 1029, its check word
        for at in range(1020, 1045):
            with self.subTest(at=at):
                self.bridge.cut_clip_read(at)
                data = self.device.clip_read(4, 100, 1500)
                self.assertEqual(list(data.words), self.expected(4, 100, 1500))
                self.assertEqual(data.cuts, 1)
                resent = self.bridge.clip_reads[-1]
                self.assertEqual(resent[2:], (612, 988) if at >= 1030 else (100, 1500))

    def test_corrupt_word_is_cut(self):
        for at in (1, 3, 4, 6, 1029, 1030, 1031, 2000):
            with self.subTest(at=at):
                self.bridge.corrupt_clip_read(at, 0x0100)
                data = self.device.clip_read(4, 100, 1500)
                self.assertEqual(list(data.words), self.expected(4, 100, 1500))
                self.assertEqual(data.cuts, 1)

    def test_sdram_reset_before_and_after_the_header(self):
        self.bridge.sdram_reset_in_clip_read(0)
        with self.assertRaises(ClipRefused) as caught:
            self.device.clip_read(1, 0, 100, retries=1)
        self.assertEqual(caught.exception.status, protocol.CLIP_NO_CLIP)
        self.assertEqual([r[1:] for r in self.bridge.clip_reads], [(1, 0, 100), (1, 0, 100)])

        self.bridge.clip_complete = True
        self.bridge.sdram_reset_in_clip_read(600)
        with self.assertRaises(ClipRefused) as caught:
            self.device.clip_read(1, 0, 1000)
        self.assertEqual(caught.exception.status, protocol.CLIP_NO_CLIP)
        self.assertEqual(self.bridge.clip_reads[-1][1:], (1, 0, 1000))

    def test_no_progress_gives_up(self):
        for _ in range(4):
            self.bridge.cut_clip_read(3)
        with self.assertRaisesRegex(TransportError, "no new chunk in 4 commands in a row"):
            self.device.clip_read(0, 0, 600, retries=3)

    def test_attempt_change_is_refused(self):
        self.bridge.cut_clip_read(1100)
        original = self.bridge._clip_read

        def new_attempt(tag, command):
            if len(self.bridge.clip_reads) == 1:
                self.bridge.attempt = 10
            return original(tag, command)

        self.bridge._clip_read = new_attempt
        with self.assertRaises(ClipChanged):
            self.device.clip_read(0, 0, 1500)

    def test_bitstream_without_clip_read(self):
        self.bridge.clip_read_served = False
        with self.assertRaisesRegex(DeviceError, "does not serve clip read-back"):
            self.device.clip_read(0, 0, 10)
        self.assertEqual(self.device.read(0x8000), 0x42564D46)

    def test_unexpected_fields_are_not_kept(self):
        tag = 7
        answer = self.bridge(protocol.encode_clip_read(tag, 3, 0, 600))
        answer[2] ^= 1
        decoder = ResponseDecoder()
        response = decoder.expect(protocol.OP_CLIP_READ, tag, count=600, slot=3)
        with self.assertRaisesRegex(ProtocolError, "slot field"):
            decoder.feed(answer)
        self.assertEqual(response.chunks, [])

    def test_input_table(self):
        words = [encoded_word(5, a) for a in range(100)]
        self.bridge.set_input_entry(5, words, attempt=9, frame_number=70005)
        entry = self.device.read_input_entry(5)
        self.assertEqual(entry.crc, zlib.crc32(array("I", words).tobytes()))
        self.assertEqual((entry.attempt, entry.valid, entry.slot, entry.frame_number), (9, True, 5, 70005 & 0xFFFF))
        self.assertFalse(self.device.read_input_entry(6).valid)
        with self.assertRaises(DeviceError):
            self.device.write(0x8040, 1)


class ClipScene:
    """20 frames of synthetic content in SimBridge, with the replay's records made by the model."""

    def __init__(self, folder):
        self.folder = Path(folder)
        generator, self.model = MODEL_BUILD / "bvm_gen", MODEL_BUILD / "bvm_model"
        for tool in (generator, self.model):
            if not tool.exists():
                raise AssertionError(f"{tool} is missing; build the model tools first (make model-tools)")
        raw = self.folder / "content.raw"
        subprocess.run([str(generator), "--generator", "mixed", "--seed", "5", "--width", str(WIDTH), "--height",
                        str(HEIGHT), "--frames", "20", "--option", "step=1", "-o", str(raw)], check=True,
                       capture_output=True)
        codes = array("H", raw.read_bytes())
        size = WIDTH * HEIGHT
        self.frames = [codes_to_words(codes[f * size:(f + 1) * size]) for f in range(20)]
        (self.folder / "scene.params").write_text(f"width = {WIDTH}\nheight = {HEIGHT}\n")

        self.bridge = SimBridge()
        self.bridge.registers[0x028] = HEIGHT << 16 | WIDTH
        self.bridge.shadow = [sum(contrast.default_tables(), []) for _ in range(5)]
        # The sign-off commits, so the replay's records carry generation 4
        self.bridge.generation = 3
        self.bridge.attempt = 40
        self.bridge.add_record([0xB521F010] + [0] * 15)

    scored = {}

    def records(self, frames, attempt, first_frame=1000):
        """The records of one pass, as the model scores frames of store words."""
        content = b"".join(words_to_codes(f).tobytes() for f in frames)
        key = (zlib.crc32(content), attempt, first_frame)
        if key in self.scored:
            return [list(words) for words in self.scored[key]]
        raw = self.folder / "scene_frames.raw"
        raw.write_bytes(content)
        identity = self.folder / "scene_identity.txt"
        identity.write_text("".join(f"{first_frame + slot} 4 {attempt} {slot} {int(slot == 0)}\n"
                                    for slot in range(20)))
        output = self.folder / "scene_records.bin"
        subprocess.run([str(self.model), "--params", str(self.folder / "scene.params"), "--frames", str(raw),
                        "--identity", str(identity), "--scales-built", "0x1F", "-o", str(output)], check=True,
                       capture_output=True)
        data = output.read_bytes()
        self.scored[key] = [r.words for r in split_records([int.from_bytes(data[i:i + 4], "little")
                                                            for i in range(0, len(data), 4)])]
        return [list(words) for words in self.scored[key]]

    def arm(self, block_frames=None, tamper=None, passes=1):
        # Score the frames now, because the link stand-in answers within its timeout
        seen = self.frames if block_frames is None else block_frames
        records = []
        for number in range(passes):
            records += self.records(seen, self.bridge.attempt % 255 + 1, 1000 + 20 * number)
        if tamper:
            tamper(records)
        self.bridge.on_record = lambda bridge: bridge.record_clip(self.frames, records, block_frames=seen,
                                                                  after_status_reads=3)


class SignOffSmokeTest(unittest.TestCase):
    def setUp(self):
        scratch = tempfile.TemporaryDirectory()
        self.addCleanup(scratch.cleanup)
        self.folder = Path(scratch.name)
        self.scene = ClipScene(self.folder)
        self.lines = []

    def sign_off(self, wait=5.0, transport=None, passes=1, commit=True):
        device = Device(transport or MemoryTransport(self.scene.bridge), timeout=0.01)
        run = SignOff(device, str(self.folder / "out"), wait=wait, poll=0.0, model=str(self.scene.model),
                      passes=passes, commit=commit, log=self.lines.append)
        return run.run()

    def verdicts(self, result, pass_number=1):
        return {slot.slot: slot.verdict for slot in result.slots if slot.pass_number == pass_number}

    def test_clean_clip_agrees(self):
        self.scene.arm()
        self.scene.bridge.cut_clip_read(2000)
        result = self.sign_off(transport=CountingTransport(self.scene.bridge))
        self.assertEqual(result.problems, [])
        self.assertEqual(set(self.verdicts(result).values()), {"agree"}, "\n".join(self.lines))
        self.assertTrue(result.passed)
        self.assertEqual(self.lines[-1], "20 passed, 0 failed")
        self.assertIn("signoff: slot  0: 19200 words read back", "\n".join(self.lines))
        self.assertIn("1 cut and 2 commands", "\n".join(self.lines))

        # Whole answers take 771,840 USB words, and the cut one cost 971 more
        self.assertEqual((result.words_read, result.usb_words), (384000, 772811))
        self.assertRegex(self.lines[-3], r"0\.49\d words and 1\.000 USB words per clk_usb cycle$")

        # The kept frames give the table's CRC, and the report is kept beside them
        out = self.folder / "out"
        self.assertEqual(zlib.crc32((out / "slot07.words").read_bytes()), self.scene.bridge.input_table[7][0])
        self.assertTrue((out / "signoff.txt").read_text().endswith("20 passed, 0 failed\n"))

    @staticmethod
    def corrupt_slot_7(frames):
        # Spike every seventh word of the block's read, enough to move max_vis and so the later counts
        block = [list(f) for f in frames]
        for index in range(0, FRAME_WORDS, 7):
            block[7][index] = 64 | 1000 << 10 | 64 << 20
        return block

    def test_input_fault_is_told_apart(self):
        self.scene.arm(block_frames=self.corrupt_slot_7(self.scene.frames))
        result = self.sign_off()
        verdicts = self.verdicts(result)
        self.assertEqual(verdicts.pop(7), "input mismatch", "\n".join(self.lines))
        self.assertEqual({verdicts[slot] for slot in range(7)}, {"agree"})
        self.assertEqual({verdicts[slot] for slot in range(8, 20)}, {"agree with carried counts"})
        self.assertFalse(result.passed)
        self.assertEqual(self.lines[-1], "19 passed, 1 failed")

    def test_wrong_count_after_an_input_fault(self):
        def tamper(records):
            map_of_slot_10 = [r for r in records if r[0] >> 16 & 0xF == 2][10 * 5]
            map_of_slot_10[5] += 1 << 8

        self.scene.arm(block_frames=self.corrupt_slot_7(self.scene.frames), tamper=tamper)
        verdicts = self.verdicts(self.sign_off())
        self.assertEqual((verdicts[7], verdicts[9], verdicts[10]),
                         ("input mismatch", "agree with carried counts", "arithmetic mismatch"))

    def test_arithmetic_fault_is_told_apart(self):
        def tamper(records):
            frame_of_slot_12 = [r for r in records if r[0] >> 16 & 0xF == 1][12]
            frame_of_slot_12[14] ^= 1

        self.scene.arm(tamper=tamper)
        result = self.sign_off()
        verdicts = self.verdicts(result)
        self.assertEqual(verdicts.pop(12), "arithmetic mismatch")
        self.assertEqual(set(verdicts.values()), {"agree"})
        self.assertIn("frame record, word 14", "\n".join(self.lines))

    def test_two_passes(self):
        # A record of slot 3 in pass 1 differs, and the input table covers pass 2 only
        def tamper(records):
            [r for r in records if r[0] >> 16 & 0xF == 1][3][14] ^= 1

        self.scene.arm(passes=2, tamper=tamper)
        result = self.sign_off(passes=2)
        self.assertEqual(self.scene.bridge.writes[-1], (0x8004, 0x0202))
        first, second = self.verdicts(result, 1), self.verdicts(result, 2)
        self.assertEqual(first.pop(3), "mismatch, input not checked")
        self.assertEqual(set(first.values()) | set(second.values()), {"agree"})
        self.assertEqual(self.lines[-1], "39 passed, 1 failed")

    def test_dropped_maps_are_not_checked(self):
        def tamper(records):
            frames = [r for r in records if r[0] >> 16 & 0xF == 1]
            frames[5][2] |= 0x04
            records.remove([r for r in records if r[1] == frames[5][1] and r[0] >> 12 & 0xF == 2][0])

        self.scene.arm(tamper=tamper)
        verdicts = self.verdicts(self.sign_off())
        self.assertEqual(verdicts[5], "not checked")
        self.assertIn("dropped the map records of scale mask 0x04", "\n".join(self.lines))

    def test_generation_must_match(self):
        # Without the commit the block stays at generation 3 and the records name 4
        self.scene.arm()
        result = self.sign_off(commit=False)
        self.assertFalse(result.passed)
        self.assertEqual(result.problems, ["the records carry generation(s) [4] and the block's active generation "
                                           "is 3, so the parameters that scored them are not known"])

    def test_missing_model_fails(self):
        self.scene.arm()
        device = device_with_bridge(self.scene.bridge)
        result = SignOff(device, str(self.folder / "out"), wait=5.0, poll=0.0, model=str(self.folder / "none"),
                         log=self.lines.append).run()
        self.assertFalse(result.passed)
        self.assertIn("is missing", "\n".join(self.lines))
        self.assertEqual(self.lines[-1], "0 passed, 1 failed")

    def test_clip_never_completes(self):
        result = self.sign_off(wait=0.2)
        self.assertFalse(result.passed)
        self.assertIn("waited 0.2 s for the clip to be complete and replayed", result.problems[0])
        self.assertEqual(self.lines[-1], "0 passed, 1 failed")

    def test_over_named_pipes_and_replay(self):
        self.scene.arm()
        commands, responses = str(self.folder / "to_device"), str(self.folder / "from_device")
        os.mkfifo(commands)
        os.mkfifo(responses)
        PipeRelay(commands, responses, self.scene.bridge).start()
        fd_in = os.open(responses, os.O_RDONLY | os.O_NONBLOCK)
        try:
            out = str(self.folder / "out")
            code, text, err = run_cli(["--write", commands, "--read", responses, "--timeout", "0.2", "signoff", out,
                                       "--poll", "0", "--wait", "10", "--model", str(self.scene.model)])
        finally:
            os.close(fd_in)
        self.assertEqual(code, 0, text + err)
        self.assertTrue(text.endswith("20 passed, 0 failed\n"))

        code, text, _ = run_cli(["replay", out, "7", "--model-only", "--model", str(self.scene.model)])
        self.assertEqual(code, 0, text)
        self.assertIn("model agrees with the kept records of slot 7", text)
        # Run the chain of slots 0 to 7 in the block testbench built beside the model
        code, text, _ = run_cli(["replay", out, "7", "--model", str(self.scene.model)])
        self.assertEqual(code, 0, text)
        self.assertIn("chain of slots 0 to 7", text)
        self.assertIn("block testbench passed on 8 frames", text)
        self.assertIn("the kept records, the RTL and the model agree on slot 7", text)
        self.assertTrue(text.endswith("4 passed, 0 failed\n"))
        case = (Path(out) / "replay-1-07" / "replay.case").read_text()
        self.assertIn("generator = file\npath = frames.raw\nframes = 8\nrestart = 0\n", case)

        # Without a testbench beside the model, every check that needs it fails
        alone = self.folder / "alone"
        alone.mkdir()
        (alone / "bvm_model").symlink_to(self.scene.model)
        code, text, _ = run_cli(["replay", out, "7", "--model", str(alone / "bvm_model")])
        self.assertEqual(code, 1)
        self.assertIn("could not check: " + str(alone / "tb-fpga" / "Vbvm_block") + " is missing", text)
        self.assertTrue(text.endswith("1 passed, 3 failed\n"))

    def test_replay_tells_where_the_kept_records_differ(self):
        # The RTL agrees with the model and not with the tampered record of slot 12
        def tamper(records):
            [r for r in records if r[0] >> 16 & 0xF == 1][12][14] ^= 1

        self.scene.arm(tamper=tamper)
        self.sign_off()
        lines = []
        agree = replay(str(self.folder / "out"), 12, model=str(self.scene.model), log=lines.append)
        text = "\n".join(lines)
        self.assertFalse(agree)
        self.assertIn("replay: slot 11: kept records equal the RTL's", text)
        self.assertIn("replay: slot 12: kept records differ from the RTL's: frame record, S (word 14)", text)
        self.assertIn("replay: RTL agrees with the model on slot 12", text)
        self.assertEqual(lines[-1], "2 passed, 2 failed")


if __name__ == "__main__":
    unittest.main()
