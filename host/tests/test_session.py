"""Continuous session with held frames against ContinuousBridge and the C++ model."""

import os
import subprocess
import tempfile
import unittest
from array import array
from pathlib import Path

from bvm_host import contrast, protocol
from bvm_host.device import ClipRefused, Device, HoldInfo, HoldStatus
from bvm_host.records import FLAG_RESTART, decode_record, split_records
from bvm_host.session import Session, compare_hold, replay_hold
from bvm_host.transport import MemoryTransport

from .sim_bridge import ContinuousBridge, SimBridge
from .test_cli import PipeRelay, run_cli
from .test_clip_smoke import MODEL_BUILD, codes_to_words

WIDTH = HEIGHT = 240
FRAME_WORDS = WIDTH // 3 * HEIGHT
CHAIN = 8

# 1.5 frames of records at 240 x 240 (122 words a frame with the frame words), as 4,096 words are at 1080p
FIFO_WORDS = 183


def is_frame(words):
    return words[0] >> 16 & 0xF == 1


class ContinuousScene:
    """A chain of frames with the records that the model writes for it."""

    cache = {}

    def __init__(self, folder, width=WIDTH, height=HEIGHT, chain=CHAIN):
        self.folder = Path(folder)
        self.width, self.height = width, height
        generator, self.model = MODEL_BUILD / "bvm_gen", MODEL_BUILD / "bvm_model"
        for tool in (generator, self.model):
            if not tool.exists():
                raise AssertionError(f"{tool} is missing; build the model tools first (make model-tools)")
        key = (width, height, chain)
        if key not in self.cache:
            raw = self.folder / "chain.raw"
            subprocess.run([str(generator), "--generator", "mixed", "--seed", "11", "--width", str(width),
                            "--height", str(height), "--frames", str(chain), "--option", "step=1", "-o", str(raw)],
                           check=True, capture_output=True)
            params = self.folder / "chain.params"
            params.write_text(f"width = {width}\nheight = {height}\n")
            output = self.folder / "chain.bin"
            subprocess.run([str(self.model), "--params", str(params), "--frames", str(raw), "--restart", "0",
                            "--scales-built", "0x1F", "-o", str(output)], check=True, capture_output=True)
            codes = array("H", raw.read_bytes())
            size = width * height
            frames = [codes_to_words(codes[f * size:(f + 1) * size]) for f in range(chain)]
            data = output.read_bytes()
            records = [r.words for r in split_records([int.from_bytes(data[i:i + 4], "little")
                                                       for i in range(0, len(data), 4)])]
            per_frame, current = [], []
            for words in records:
                current.append(words)
                if is_frame(words):
                    per_frame.append(current)
                    current = []
            self.cache[key] = (frames, per_frame)
        self.frames, self.records = self.cache[key]

    def bridge(self, fifo_words=FIFO_WORDS, frame_words=16000):
        bridge = ContinuousBridge(self.frames, self.records, frame_words=frame_words, fifo_words=fifo_words)
        bridge.registers[0x028] = self.height << 16 | self.width
        bridge.shadow = [sum(contrast.default_tables(), []) for _ in range(5)]
        bridge.generation = 6
        return bridge


class SessionCase(unittest.TestCase):
    """A session against ContinuousBridge in a scratch folder, with its lines kept."""

    default_holds = 3

    def setUp(self):
        scratch = tempfile.TemporaryDirectory()
        self.addCleanup(scratch.cleanup)
        self.folder = Path(scratch.name)
        self.scene = ContinuousScene(self.folder)
        self.bridge = self.scene.bridge()
        self.lines = []

    def run_session(self, **options):
        settings = dict(holds=self.default_holds, interval_frames=3, hold_frames=6, wait=20.0, poll=0.0,
                        read_words=4096, model=str(self.scene.model), report=0)
        settings.update(options)
        device = Device(MemoryTransport(self.bridge), timeout=0.01)
        return Session(device, str(self.folder / "out"), log=self.lines.append, **settings).run()

    def text(self):
        return "\n".join(self.lines)

    def when_first_held(self, action):
        """Run action on the stand-in once, as the first marked frame is held."""
        def once(bridge):
            bridge.on_held = None
            action(bridge)

        self.bridge.on_held = once


class SessionTest(SessionCase):
    def verdicts(self, result):
        return [hold.verdict for hold in result.holds]

    def test_clean_session_agrees(self):
        result = self.run_session(holds=6)
        self.assertEqual(result.problems, [], self.text())
        self.assertEqual(self.verdicts(result), ["agree"] * 6, self.text())
        self.assertTrue(result.passed)
        self.assertEqual(self.lines[-1], "6 passed, 0 failed")
        self.assertEqual([hold.number for hold in result.holds], [1, 2, 3, 1, 2, 3])

        # Each hold was read in five requests with no record dropped for lack of room
        self.assertEqual(result.dropped_records, 0)
        self.assertEqual((result.lost, result.dropped_map_frames), (0, 0))
        self.assertIn("session: hold 1: 19200 words read back from slot", self.text())
        self.assertIn("in 5 requests, CRC-32", self.text())
        self.assertEqual([r[3] for r in self.bridge.clip_reads[:5]], [4096] * 4 + [2816])

        # Some held frames continued their chain and had their counts checked by the chain rule
        self.assertTrue(any("counts by the chain rule from frame" in hold.detail for hold in result.holds),
                        self.text())
        self.assertIn("holds: agree 6, input mismatch 0, arithmetic mismatch 0, not scored 0", self.text())

        # Every record is kept, and a frame that agrees leaves no folder
        data = (self.folder / "out" / "records.bin").read_bytes()
        kept = split_records([int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)])
        self.assertEqual(len(kept), result.records)
        self.assertEqual(sum(r.is_frame for r in kept), result.frames)
        self.assertEqual(list((self.folder / "out").glob("hold-*")), [])
        self.assertTrue((self.folder / "out" / "session.txt").read_text().endswith("6 passed, 0 failed\n"))

    def test_one_request_a_frame_drops_records(self):
        # A held frame read in one request lets the result FIFO overflow, which the counters then show
        result = self.run_session(holds=2, read_words=65536)
        self.assertGreater(result.dropped_records, 0, self.text())
        self.assertIn(f"{result.dropped_records} dropped (DROPPED_RECORDS)", self.text())
        self.assertIn("fault: the block dropped", self.text())
        self.assertFalse(result.passed)

    def test_input_mismatch(self):
        # The block reads one corrupted word of every marked frame
        def corrupted(grant):
            words = list(grant.words)
            words[1000] ^= 1 << 3
            return words

        self.bridge.block_fault = corrupted
        result = self.run_session(holds=2)
        self.assertEqual(self.verdicts(result), ["input mismatch"] * 2, self.text())
        self.assertFalse(result.passed)
        self.assertEqual(self.lines[-1], "0 passed, 2 failed")
        hold = result.holds[0]
        self.assertEqual(hold.input, "differs")
        self.assertIn("HOLD_CRC 0x", hold.detail)

        # The frame is kept, and the replay tells that the block was given another frame
        kept = self.folder / "out" / "hold-0001"
        self.assertTrue((kept / "frame.words").exists())
        lines = []
        self.assertTrue(replay_hold(str(kept), model=str(self.scene.model), model_only=True, log=lines.append))
        self.assertIn("so the block was given another frame", "\n".join(lines))

    def test_arithmetic_mismatch_in_a_score(self):
        def tamper(grant, records):
            records[-1][14] ^= 1

        self.bridge.record_fault = tamper
        result = self.run_session(holds=2)
        self.assertEqual(self.verdicts(result), ["arithmetic mismatch"] * 2, self.text())
        self.assertIn("frame record, S (word 14)", result.holds[0].detail)
        self.assertFalse(result.passed)

    def test_arithmetic_mismatch_in_a_count(self):
        # Raise one count of scale 0 on held frames that continue their chain
        def tamper(grant, records):
            if not grant.restart:
                records[0][4] += 1 << 8

        self.bridge.record_fault = tamper
        result = self.run_session(holds=4)
        continued = [hold for hold in result.holds if "restarted" not in hold.detail]
        self.assertTrue(continued, self.text())
        for hold in continued:
            self.assertEqual(hold.verdict, "arithmetic mismatch", self.text())
            self.assertIn("map record of scale 0, block (0, 0)", hold.detail)

    def test_not_scored_when_hold_info_never_valid(self):
        self.bridge.hold_info_stuck = True
        result = self.run_session(holds=2)
        self.assertEqual(self.verdicts(result), ["not scored"] * 2, self.text())
        self.assertIn("HOLD_INFO not valid for this frame after 6 scored frames", result.holds[0].detail)
        self.assertFalse(result.passed)
        self.assertEqual(self.lines[-2:], ["could not check: no hold was scored", "0 passed, 1 failed"])

    def test_stale_hold_info_is_not_taken(self):
        # HOLD_INFO keeps showing hold 1 as valid, and no later marked frame reaches it
        marked = []

        def stop_after_first(grant, records):
            self.bridge.hold_info_stuck = bool(marked)
            marked.append(grant)

        self.bridge.hold_info_kept = True
        self.bridge.record_fault = stop_after_first
        result = self.run_session(holds=2)
        self.assertEqual(self.verdicts(result), ["agree", "not scored"], self.text())
        self.assertIn("HOLD_INFO not valid for this frame after 6 scored frames, HOLD_INFO valid with number 1",
                      result.holds[1].detail)

    def test_commit_during_the_session(self):
        # A commit with unchanged values as the first frame is held, so that the later holds name a new generation
        def commit_once(bridge):
            bridge.on_held = None
            bridge.commit_pending = True

        self.bridge.on_held = commit_once
        result = self.run_session(holds=3)
        self.assertEqual(self.verdicts(result), ["agree"] * 3, self.text())
        self.assertIn("session: generation 8: parameters and contrast tables read, the shadow values taken as the ones "
                      "in force", self.text())

    def test_core_reset_during_the_session(self):
        # A core reset as the first frame is held: the session loads its parameters again and reads them back.
        # The results are read before every register access, because time runs in answer words in the stand-in
        self.when_first_held(lambda bridge: bridge.core_reset())
        result = self.run_session(holds=3, result_interval=0.0)
        self.assertEqual(result.core_resets, 1, self.text())
        self.assertIn("core reset seen, RESET_COUNTS 0x0101 -> 0x0201", self.text())
        self.assertIn("loaded again after the core reset and read back equal", self.text())
        self.assertEqual(self.bridge.registers[0x028], HEIGHT << 16 | WIDTH)
        self.assertEqual(self.bridge.shadow[4], sum(contrast.default_tables(), []))
        self.assertEqual(self.verdicts(result)[1:], ["agree"] * 2, self.text())
        self.assertEqual(result.faults, [], self.text())

    def test_generation_no_longer_in_force(self):
        # A commit in the barrier after every marked frame, so that from the second hold on the held frame's
        # generation has passed when its records arrive
        def commit_after(grant, records):
            self.bridge.commit_pending = True

        self.bridge.record_fault = commit_after
        result = self.run_session(holds=2)
        self.assertEqual(self.verdicts(result), ["agree", "not scored"], self.text())
        self.assertIn("which is no longer in force", result.holds[1].detail)

    def test_lost_by_an_sdram_reset(self):
        # Reset the SDRAM domain as the first frame is held
        def reset_once(bridge):
            bridge.on_held = None
            bridge.sdram_reset()

        self.bridge.on_held = reset_once
        result = self.run_session(holds=3)
        self.assertEqual(self.verdicts(result), ["not scored", "agree", "agree"], self.text())
        self.assertIn("lost, HOLD_STATUS 0x", result.holds[0].detail)
        self.assertTrue(result.passed)
        self.assertEqual(self.lines[-1], "2 passed, 0 failed")

    def test_lost_in_mid_read_back(self):
        # The SDRAM-domain reset cuts the second request, and its reissue is refused with status 9
        self.bridge.pass_clip_read()
        self.bridge.sdram_reset_in_clip_read(3000)
        result = self.run_session(holds=2)
        self.assertEqual(self.verdicts(result), ["not scored", "agree"], self.text())
        self.assertIn("lost during the read-back, CLIP_READ of slot", result.holds[0].detail)
        self.assertIn("at offset 4096 refused with status 9, slot not held", result.holds[0].detail)

    def test_link_cut_in_mid_read_back(self):
        # Cut the second request after two whole chunks, and expect the rest asked for from offset 4096 + 1024
        self.bridge.pass_clip_read()
        self.bridge.cut_clip_read(3000)
        result = self.run_session(holds=1)
        self.assertEqual(self.verdicts(result), ["agree"], self.text())
        self.assertEqual([r[2:] for r in self.bridge.clip_reads[:4]],
                         [(0, 4096), (4096, 4096), (5120, 3072), (8192, 4096)])
        self.assertIn("in 5 requests, CRC-32", self.text())
        self.assertIn("1 cut and 6 commands", self.text())

    def test_map_record_of_a_held_frame_lost_on_the_link(self):
        # The map record of scale 1 of every marked frame takes its sequence number and never arrives
        original = self.bridge.add_record

        def lose_marked(words, sequence=None):
            original(words, sequence)
            if words[2] >> 13 & 3 and words[0] >> 16 & 0xF == 2 and words[0] >> 12 & 0xF == 1:
                self.bridge.fifo.pop()

        self.bridge.add_record = lose_marked
        result = self.run_session(holds=2)
        self.assertEqual(self.verdicts(result), ["not scored"] * 2, self.text())
        self.assertIn("map records of scales [0, 2, 3, 4] received with scales 0x1f enabled", result.holds[0].detail)
        self.assertEqual((result.lost, result.gaps), (2, 2))
        self.assertFalse(result.passed)

    def test_records_of_the_session_are_counted(self):
        # A sequence gap and a map record lost on the link
        original = self.bridge.add_record

        def lose_one(words, sequence=None):
            original(words, sequence)
            if self.bridge.sequence == 40:
                self.bridge.fifo.pop()

        self.bridge.add_record = lose_one
        result = self.run_session(holds=2)
        self.assertEqual((result.lost, result.gaps), (1, 1), self.text())
        self.assertIn("1 lost in 1 sequence gap", self.text())
        self.assertIn("fault: sequence gap: 1 record lost before record 40", self.text())
        self.assertGreaterEqual(result.restarts, 1)
        self.assertFalse(result.passed)


class HeldSlotTest(unittest.TestCase):
    def test_held_frame_read_back_during_a_recording(self):
        with tempfile.TemporaryDirectory() as scratch:
            bridge = ContinuousScene(scratch).bridge()
            device = Device(MemoryTransport(bridge), timeout=0.01)
            device.write(0x8034, 2)
            device.write(0x8004, 1)
            for _ in range(1000):
                status = HoldStatus(device.read(0x8038))
                if status.held:
                    break
            self.assertTrue(status.held and status.served == 2 and status.slot == status.out_slot, hex(status.value))

            # Enter clip record, which keeps the hold, and read the held slot and a ring slot
            device.write(0x8004, 2)
            data = device.clip_read(status.slot, 100, 1000)
            self.assertEqual((data.attempt, list(data.words)), (0, list(bridge.store[status.slot][100:1100])))
            other = 20 if status.slot != 20 else 21
            with self.assertRaises(ClipRefused) as caught:
                device.clip_read(other, 0, 10)
            self.assertEqual(caught.exception.status, protocol.CLIP_NOT_HELD)
            self.assertIn("status 9, slot not held", str(caught.exception))

            # Writing 0 releases it
            device.write(0x8034, 0)
            self.assertFalse(HoldStatus(device.read(0x8038)).held)
            with self.assertRaises(ClipRefused):
                device.clip_read(status.slot, 0, 10)


class FullSizeSessionTest(unittest.TestCase):
    def test_1080p_holds_keep_every_record(self):
        # At 1080p the result FIFO of 4,096 words holds 1.6 frames of records, and a frame passes in about
        # 4.6 requests of 65,536 words here
        with tempfile.TemporaryDirectory() as scratch:
            scene = ContinuousScene(scratch, width=1920, height=1080, chain=3)
            bridge = scene.bridge(fifo_words=4096, frame_words=600000)
            lines = []
            device = Device(MemoryTransport(bridge), timeout=0.01)
            result = Session(device, str(Path(scratch) / "out"), holds=2, interval_frames=1, poll=0.0,
                             model=str(scene.model), report=0, log=lines.append).run()
            text = "\n".join(lines)
            self.assertEqual([hold.verdict for hold in result.holds], ["agree", "agree"], text)
            self.assertIn("691200 words read back from slot", text)
            self.assertIn("in 11 requests", text)
            self.assertEqual((result.dropped_records, result.dropped_map_frames, result.lost), (0, 0, 0), text)
            self.assertIn("counts by the chain rule from frame", text)
            self.assertTrue(result.passed)


class ReplayOfAHoldTest(unittest.TestCase):
    def test_over_named_pipes_and_replay(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch)
            scene = ContinuousScene(folder)
            bridge = scene.bridge()

            def tamper(grant, records):
                records[-1][14] ^= 1

            bridge.record_fault = tamper
            commands, responses = str(folder / "to_device"), str(folder / "from_device")
            os.mkfifo(commands)
            os.mkfifo(responses)
            PipeRelay(commands, responses, bridge).start()
            fd_in = os.open(responses, os.O_RDONLY | os.O_NONBLOCK)
            try:
                out = str(folder / "out")
                code, text, err = run_cli(["--write", commands, "--read", responses, "--timeout", "0.2", "session",
                                           out, "--holds", "1", "--interval-frames", "2", "--poll", "0",
                                           "--read-words", "8192", "--model", str(scene.model), "--report", "0"])
            finally:
                os.close(fd_in)
            self.assertEqual(code, 1, text + err)
            self.assertIn("session: hold 1: HOLD_REQUEST <- 1\n", text)
            self.assertIn("session: hold 1: arithmetic mismatch (frame record, S (word 14)", text)
            self.assertIn("holds: agree 0, input mismatch 0, arithmetic mismatch 1, not scored 0\n", text)
            self.assertTrue(text.endswith("0 passed, 1 failed\n"), text)

            # The RTL and the model agree, and neither gives the kept records
            kept = str(Path(out) / "hold-0001")
            code, text, _ = run_cli(["replay", kept, "--model", str(scene.model)])
            self.assertEqual(code, 1, text)
            self.assertIn("replay: model differs from the kept records: frame record, S (word 14)", text)
            self.assertIn("replay: block testbench passed", text)
            self.assertIn("replay: RTL agrees with the model", text)
            self.assertIn("so it does not reproduce the kept records", text)
            self.assertTrue(text.endswith("2 passed, 2 failed\n"), text)


class HoldDecodingTest(unittest.TestCase):
    def test_record_hold_and_slot(self):
        words = [0xB521F010, 7, 0x05006D20, 240 << 16 | 240] + [0] * 12
        record = decode_record(words)
        self.assertEqual((record.hold, record.slot, record.slot_field, record.attempt), (3, 13, 0x6D, 0))
        self.assertIn("slot 13, length 16, hold 3, restarted", record.describe())

    def test_hold_registers(self):
        status = HoldStatus(0xC4400000 | 21 << 16 | 812)
        self.assertEqual((status.frame_number, status.slot, status.served, status.held, status.lost, status.out_slot),
                         (812, 21, 2, True, False, 23))
        self.assertFalse(status.armed or status.in_flight or status.waiting)
        self.assertTrue(HoldStatus(1 << 27).lost)
        info = HoldInfo.decode(0x1234, 1 << 31 | 3 << 21 | 22 << 16 | 77)
        self.assertEqual((info.valid, info.number, info.slot, info.frame_number), (True, 3, 22, 77))

    def test_ring_slot_not_held_is_refused_with_status_9(self):
        bridge = SimBridge()
        bridge.clip_complete = True
        device = Device(MemoryTransport(bridge), timeout=0.01)
        for slot in (20, 23):
            with self.subTest(slot=slot):
                answer = bridge(protocol.encode_clip_read(5, slot, 0, 4))
                self.assertEqual(answer, [0x5905, protocol.record_crc([0x5905])])
        answer = bridge(protocol.encode_clip_read(5, 24, 0, 4))
        self.assertEqual(answer[0], 0x5705)
        self.assertEqual(device.read(0x8000), 0x42564D46)


class CompareHoldTest(unittest.TestCase):
    """The count rules on hand-made maps of 2 x 1 blocks, T = 32."""

    @staticmethod
    def records(entries, flags=0, frame=5):
        map_words = [0xB5220006, frame, 0x00006000 | flags, 1 << 16 | 2] + entries
        frame_words = [0xB521F010, frame, 0x00006000 | flags, 240 << 16 | 240] + [0] * 12
        return [decode_record(map_words), decode_record(frame_words)]

    def test_chain_rule(self):
        previous = {0: self.records([7 << 8 | 40, 0 << 8 | 10], frame=4)[0]}
        model = self.records([1 << 8 | 40, 0 << 8 | 33], flags=FLAG_RESTART)
        self.assertTrue(compare_hold(self.records([8 << 8 | 40, 1 << 8 | 33]), model, previous, 32)[0])
        agree, detail = compare_hold(self.records([7 << 8 | 40, 1 << 8 | 33]), model, previous, 32)
        self.assertFalse(agree)
        self.assertIn("count 7 with max_vis 40, the chain rule from frame 4 gives 8", detail)

    def test_lower_bound_without_the_frame_before(self):
        model = self.records([1 << 8 | 40, 0 << 8 | 10], flags=FLAG_RESTART)
        self.assertTrue(compare_hold(self.records([9 << 8 | 40, 0 << 8 | 10]), model, {}, 32)[0])
        self.assertFalse(compare_hold(self.records([0 << 8 | 40, 0 << 8 | 10]), model, {}, 32)[0])
        self.assertFalse(compare_hold(self.records([3 << 8 | 40, 2 << 8 | 10]), model, {}, 32)[0])
        self.assertFalse(compare_hold(self.records([3 << 8 | 41, 0 << 8 | 10]), model, {}, 32)[0])

    def test_restarted_frame_compares_counts_whole(self):
        model = self.records([1 << 8 | 40, 0 << 8 | 10], flags=FLAG_RESTART)
        self.assertTrue(compare_hold(self.records([1 << 8 | 40, 0 << 8 | 10], flags=FLAG_RESTART), model, {}, 32)[0])
        self.assertFalse(compare_hold(self.records([2 << 8 | 40, 0 << 8 | 10], flags=FLAG_RESTART), model, {}, 32)[0])


if __name__ == "__main__":
    unittest.main()
