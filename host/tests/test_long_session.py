"""Unattended sessions: the log, the pass rule, resets, the duration, signals and the calibration file."""

import json
import os
import signal
import sys
import time
import types
import unittest
from pathlib import Path
from unittest import mock

import bvm_host
from bvm_host.device import Device
from bvm_host.records import split_records
from bvm_host.session import LOG_FORMAT, LOG_NAME, LOG_VERSION, Session
from bvm_host.signoff import SignOff
from bvm_host.transport import MemoryTransport

from .test_cli import run_over_pipes
from .test_session import HEIGHT, WIDTH, SessionCase


def read_log(folder):
    lines = (Path(folder) / LOG_NAME).read_text().splitlines()
    return [json.loads(line) for line in lines]


class LongSessionBase(SessionCase):
    default_holds = 2

    def setUp(self):
        super().setUp()
        self.bridge.registers[0x800C] = HEIGHT << 16 | WIDTH

    def run_cli_session(self, arguments):
        return run_over_pipes(self.bridge, ["--timeout", "0.2", "session", str(self.folder / "out"), "--poll", "0",
                                            "--read-words", "4096", "--model", str(self.scene.model), "--report",
                                            "0"] + arguments)


class LogFormatTest(LongSessionBase):
    def test_every_line(self):
        result = self.run_session()
        self.assertTrue(result.passed, self.text())
        entries = read_log(self.folder / "out")

        # The header names the format, then every line has a type and a time
        header = entries[0]
        self.assertEqual((header["format"], header["version"]), (LOG_FORMAT, LOG_VERSION))
        self.assertEqual((header["protocol_version"], header["fpga_id"]), (2, 0x42564D46))
        self.assertEqual(header["options"]["hold_every"], 3)
        body = entries[1:]
        start = next(e for e in body if e["type"] == "start")
        self.assertEqual((start["reset_counts"], start["epoch"], start["mode"]), (0x0101, 1, 1))
        self.assertTrue(all("type" in e and isinstance(e["time"], float) for e in body))
        times = [e["time"] for e in body]
        self.assertEqual(times, sorted(times))

        # Every record is logged with its words, as in records.bin
        data = (self.folder / "out" / "records.bin").read_bytes()
        kept = split_records([int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)])
        logged = [e for e in body if e["type"] == "record"]
        self.assertEqual([e["words"] for e in logged], [r.words for r in kept])
        self.assertEqual(len(logged), result.records)
        self.assertEqual([e["sequence"] for e in logged], list(range(len(logged))))
        self.assertEqual({e["kind"] for e in logged}, {"frame", "map"})
        self.assertEqual(sum(e["kind"] == "frame" for e in logged), result.frames)

        # Every hold has a request and a verdict, and the summary closes the log
        self.assertEqual([e["number"] for e in body if e["type"] == "hold_request"], [1, 2])
        verdicts = [e for e in body if e["type"] == "hold"]
        self.assertEqual([(e["index"], e["verdict"]) for e in verdicts], [(1, "agree"), (2, "agree")])
        summary = entries[-1]
        self.assertEqual(summary["type"], "summary")
        self.assertEqual((summary["passed"], summary["failed"], summary["faults"]), (2, 0, []))
        self.assertEqual((summary["records"], summary["gaps"], summary["dropped_records"]), (result.records, 0, 0))
        self.assertIn("ended: 2 holds requested, log in", self.text())

    def test_header_comes_before_records_already_waiting(self):
        # Records queued in the result FIFO before the session starts, with the block already scoring
        for words in self.scene.records[0]:
            self.bridge.add_record(words)
        self.bridge.registers[0x8004] = 1
        result = self.run_session()
        entries = read_log(self.folder / "out")
        self.assertEqual(entries[0]["type"], "header")
        self.assertEqual([e["sequence"] for e in entries if e["type"] == "record"][:6], list(range(6)))
        self.assertTrue(result.passed, self.text())

    def test_resync_and_link_events_are_logged(self):
        # Lose the answer of one RESULT_READ in the middle of the session
        original = self.bridge._result_read
        lost = []

        def lose_one(tag, command):
            answer = original(tag, command)
            if len(lost) == 0 and self.bridge.sequence > 20:
                lost.append(answer)
                return answer[:40]
            return answer

        self.bridge._result_read = lose_one
        result = self.run_session()
        self.assertTrue(result.passed, self.text())
        self.assertEqual((result.resyncs, result.lost, result.copies), (1, 0, 0), self.text())
        resyncs = [e for e in read_log(self.folder / "out") if e["type"] == "resync"]
        self.assertEqual(len(resyncs), 1)
        self.assertEqual(resyncs[0]["probe"], "FPGA_ID")
        self.assertIn("RESULT_READ", resyncs[0]["reason"])


class PassRuleTest(LongSessionBase):
    """A drop, a gap and a mismatch each fail the session, with no option that passes a drop."""

    def assert_failed_with(self, result, text):
        self.assertFalse(result.passed, self.text())
        self.assertTrue(any(text in fault for fault in result.faults), result.faults)
        self.assertTrue(any(text in line for line in self.lines if line.startswith("fault: ")), self.text())
        entries = read_log(self.folder / "out")
        self.assertTrue(any(e["type"] == "fault" and text in e["text"] for e in entries))
        self.assertGreater(entries[-1]["failed"], 0)

    def test_clean_run_passes(self):
        result = self.run_session()
        self.assertTrue(result.passed, self.text())
        self.assertEqual(result.faults, [])

    def test_record_dropped_by_the_block(self):
        # DROPPED_RECORDS rises by one at the fourth frame, as when a frame record found no room
        original = self.bridge._score
        frames = []

        def drop_once(grant):
            frames.append(grant)
            original(grant)
            if len(frames) == 4:
                self.bridge.dropped_records += 1

        self.bridge._score = drop_once
        self.assert_failed_with(self.run_session(), "the block dropped 1 record for lack of room")

    def test_map_records_flagged_as_dropped(self):
        # The third frame record says that the map record of scale 2 was dropped, with DROPPED_RECORDS unchanged
        original = self.bridge.add_record
        frames = []

        def flag_third(words, sequence=None):
            if words[0] >> 16 & 0xF == 1:
                frames.append(words)
                if len(frames) == 3:
                    words = words[:2] + [words[2] | 1 << 2] + words[3:]
            original(words, sequence)

        self.bridge.add_record = flag_third
        self.assert_failed_with(self.run_session(), "the block dropped its map records of scale mask 0x04")

    def test_sequence_gap(self):
        original = self.bridge.add_record

        def discard_one(words, sequence=None):
            if self.bridge.sequence == 30:
                self.bridge.discard_record()
            original(words, sequence)

        self.bridge.add_record = discard_one
        result = self.run_session()
        self.assert_failed_with(result, "sequence gap: 1 record lost before record 31")
        self.assertIn({"type": "gap", "expected": 30, "received": 31, "missing": 1},
                      [{k: v for k, v in e.items() if k != "time"} for e in read_log(self.folder / "out")])

    def test_mismatch(self):
        def tamper(grant, records):
            records[-1][14] ^= 1

        self.bridge.record_fault = tamper
        result = self.run_session()
        self.assertFalse(result.passed)
        holds = [e for e in read_log(self.folder / "out") if e["type"] == "hold"]
        self.assertEqual([e["verdict"] for e in holds], ["arithmetic mismatch"] * 2)

    def test_command_line_exit_status(self):
        # The three faults through the command line, each exits with status 1, and a clean run with 0
        plants = {"clean": None, "drop": "dropped", "gap": "gap", "mismatch": "mismatch"}
        for name, plant in plants.items():
            with self.subTest(plant=name):
                self.setUp()
                if plant == "dropped":
                    original_score = self.bridge._score

                    def drop_at_fourth(grant, original=original_score):
                        original(grant)
                        if self.bridge.grants == 4:
                            self.bridge.dropped_records += 1

                    self.bridge._score = drop_at_fourth
                elif plant == "gap":
                    original = self.bridge.add_record

                    def discard_one(words, sequence=None, original=original):
                        if self.bridge.sequence == 30:
                            self.bridge.discard_record()
                        original(words, sequence)

                    self.bridge.add_record = discard_one
                elif plant == "mismatch":
                    self.bridge.record_fault = lambda grant, records: records[-1].__setitem__(14, records[-1][14] ^ 1)
                code, out, err = self.run_cli_session(["--holds", "2", "--hold-every", "3"])
                self.assertEqual(code, 0 if plant is None else 1, out + err)
                self.assertEqual("fault: " in out, plant in ("dropped", "gap"), out)


class ResetTest(LongSessionBase):
    def test_board_reset(self):
        # A board reset as the first frame is held: the epoch steps and every register returns to reset
        self.when_first_held(lambda bridge: bridge.board_reset())
        result = self.run_session(holds=3, result_interval=0.0)
        self.assertEqual((result.board_resets, result.core_resets), (1, 0), self.text())
        self.assertEqual(result.faults, [], self.text())
        self.assertEqual([h.verdict for h in result.holds][1:], ["agree", "agree"], self.text())
        self.assertIn("link: epoch 1 became 2: a board reset", self.text())
        self.assertIn("board reset seen, RESET_COUNTS 0x0101 -> 0x0202", self.text())
        self.assertIn("loaded again after the board reset and read back equal", self.text())
        self.assertEqual((self.bridge.registers[0x800C], self.bridge.mode), (HEIGHT << 16 | WIDTH, 1))

        # The records after the reset start again at sequence 0 with no gap and no copy
        entries = read_log(self.folder / "out")
        kinds = [e["type"] for e in entries]
        self.assertLess(kinds.index("board_reset"), kinds.index("reload"))
        after = [e for e in entries[kinds.index("board_reset"):] if e["type"] == "record"]
        self.assertEqual(after[0]["sequence"], 0)
        self.assertEqual({e["epoch"] for e in after}, {2})
        self.assertEqual((result.gaps, result.copies), (0, 0))
        self.assertTrue(result.passed)

    def test_reset_during_the_load_after_a_reset(self):
        # A second core reset after 1,000 table entries of the load that follows the first
        original = self.bridge._access
        entries = []

        def reset_in_load(address, write, value=0):
            if write and address == 0x104 and self.bridge.reset_counts == 0x0201:
                entries.append(value)
                if len(entries) == 1000:
                    self.bridge.core_reset()
            return original(address, write, value)

        self.bridge._access = reset_in_load
        self.when_first_held(lambda bridge: bridge.core_reset())
        result = self.run_session(holds=3, result_interval=0.0)
        self.assertEqual((result.core_resets, result.faults), (2, []), self.text())
        reloads = [(e["cause"], e["equal"], e.get("interrupted", False)) for e in read_log(self.folder / "out")
                   if e["type"] == "reload"]
        self.assertEqual(reloads, [("core reset", None, True), ("core reset", True, False)])
        self.assertIn("another reset came during the load after the core reset", self.text())
        self.assertTrue(result.passed, self.text())

    def test_read_back_that_differs_is_a_fault(self):
        # Planted: after a core reset the block keeps PERCENTILE at its reset value whatever is written
        self.bridge.registers[0x030] = 1000
        original = self.bridge._access

        def stuck(address, write, value=0):
            if write and address == 0x030 and self.bridge.reset_counts != 0x0101:
                return 0, 0
            return original(address, write, value)

        self.bridge._access = stuck
        self.when_first_held(lambda bridge: bridge.core_reset())
        result = self.run_session(holds=2, result_interval=0.0)
        self.assertFalse(result.passed)
        self.assertIn("after the core reset the parameters read back differ from those written: 0x030 reads "
                      "0x28f, 0x3e8 written", self.text())
        reloads = [e for e in read_log(self.folder / "out") if e["type"] == "reload"]
        self.assertEqual([(e["cause"], e["equal"]) for e in reloads], [("core reset", False)])


class PollTest(LongSessionBase):
    def longest_gap(self, session_class=Session):
        # Every command takes 0.2 ms, and a core reset makes the session write 20,480 table entries
        reads = []

        class SlowLink(MemoryTransport):
            def write_words(self, words):
                time.sleep(0.0002)
                if words[0] >> 12 == 3:
                    reads.append(time.monotonic())
                super().write_words(words)

        self.when_first_held(lambda bridge: bridge.core_reset())
        device = Device(SlowLink(self.bridge), timeout=0.01)
        result = session_class(device, str(self.folder / "out"), holds=2, interval_frames=3, poll=0.0,
                               read_words=4096, model=str(self.scene.model), report=0, log=self.lines.append).run()
        self.assertEqual(result.core_resets, 1, self.text())
        self.assertGreater(len(reads), 100)
        return max(later - earlier for earlier, later in zip(reads, reads[1:]))

    def test_result_stream_read_within_the_poll_interval(self):
        # Allow for a loaded machine and the model runs beside the session, far below the 4 s of the table load
        gap = self.longest_gap()
        self.assertLess(gap, 0.5, f"longest time between two RESULT_READs {gap:.3f} s")

    def test_session_that_polls_only_in_its_loop(self):
        # Planted: no read of the result stream before register accesses, and the table load holds it up
        class LoopOnly(Session):
            def _retrying(self, action, what):
                self.device.last_poll = time.monotonic()
                return super()._retrying(action, what)

        self.assertGreater(self.longest_gap(LoopOnly), 0.5)


class DurationTest(LongSessionBase):
    def test_duration_over_named_pipes(self):
        started = time.monotonic()
        code, out, err = self.run_cli_session(["--duration", "1.5", "--hold-every", "3"])
        elapsed = time.monotonic() - started
        self.assertEqual(code, 0, out + err)
        self.assertGreaterEqual(elapsed, 1.5)
        self.assertIn("session: ended: duration of 1.5 s reached\n", out)
        self.assertRegex(out, r"holds: agree [1-9][0-9]*, input mismatch 0, arithmetic mismatch 0, not scored")
        self.assertEqual(read_log(self.folder / "out")[-1]["ended"], "duration of 1.5 s reached")

    def test_duration_must_be_positive(self):
        with self.assertRaises(ValueError):
            Session(Device(MemoryTransport(self.bridge)), str(self.folder / "out"), seconds=0)


class SignalTest(LongSessionBase):
    def test_stopped_cleanly_by_each_signal(self):
        # No limit: the session runs until the stand-in sends the signal after two holds
        for number in (signal.SIGTERM, signal.SIGINT):
            with self.subTest(signal=number.name):
                self.setUp()
                held = []

                def stop_after_two(bridge, number=number):
                    held.append(bridge.held)
                    if len(held) == 2:
                        os.kill(os.getpid(), number)

                self.bridge.on_held = stop_after_two
                before = signal.getsignal(number)
                result = self.run_session(holds=None)
                self.assertIs(signal.getsignal(number), before)
                self.assertEqual(result.ended.split(" after ")[0], f"stopped by {number.name}", self.text())
                self.assertTrue(result.passed, self.text())
                self.assertIn("records: ", self.text())
                self.assertEqual(read_log(self.folder / "out")[-1]["type"], "summary")
                self.assertEqual(self.bridge.level, 0, "the last held frame is released")


class CalibrationTest(LongSessionBase):
    def test_applied_before_the_session(self):
        calls = []
        stub = types.ModuleType("bvm_host.bringup")
        stub.apply_calibration = lambda device, path: calls.append((path, len(self.bridge.executed)))
        path = self.folder / "board.cal"
        path.write_text("calibration\n")
        with mock.patch.dict(sys.modules, {"bvm_host.bringup": stub}), \
                mock.patch.object(bvm_host, "bringup", stub, create=True):
            result = self.run_session(calibration=str(path))
        self.assertTrue(result.passed, self.text())
        self.assertEqual(len(calls), 1)
        self.assertEqual(calls[0][0], str(path))
        self.assertLessEqual(calls[0][1], 4, "applied before the parameters are read")
        self.assertIn(f"session: calibration {path} applied", self.text())

    def test_missing_bring_up_fails_clearly(self):
        stub = types.ModuleType("bvm_host.bringup")
        path = self.folder / "board.cal"
        path.write_text("calibration\n")
        with mock.patch.dict(sys.modules, {"bvm_host.bringup": stub}), \
                mock.patch.object(bvm_host, "bringup", stub, create=True):
            result = self.run_session(calibration=str(path))
            self.assertFalse(result.passed)
            self.assertIn("could not check: --calibration needs bringup.apply_calibration", self.text())

            # The sign-off takes the file too, and stops before it records anything
            lines = []
            signoff = SignOff(Device(MemoryTransport(self.bridge), timeout=0.01), str(self.folder / "signoff"),
                              calibration=str(path), model=str(self.scene.model), log=lines.append).run()
            self.assertFalse(signoff.passed)
            self.assertIn("--calibration needs bringup.apply_calibration", "\n".join(lines))

    def test_file_that_the_bring_up_module_refuses(self):
        # The bring-up module of the tool, whatever its state, must stop the session on a file that is not JSON
        path = self.folder / "board.cal"
        path.write_text("calibration\n")
        result = self.run_session(calibration=str(path))
        self.assertFalse(result.passed)
        self.assertTrue(any(line.startswith("could not check: ") and str(path) in line for line in self.lines),
                        self.text())

    def test_missing_file(self):
        result = self.run_session(calibration=str(self.folder / "none.cal"))
        self.assertIn("could not check: calibration file", self.text())
        self.assertFalse(result.passed)


class OptionTest(unittest.TestCase):
    def test_names(self):
        from bvm_host.__main__ import build_parser
        parsed = build_parser().parse_args(["session", "out", "--duration", "7200", "--hold-every", "40",
                                            "--calibration", "board.cal"])
        self.assertEqual((parsed.seconds, parsed.interval_frames, parsed.calibration), (7200.0, 40, "board.cal"))
        parsed = build_parser().parse_args(["session", "out", "--seconds", "5", "--interval-frames", "2"])
        self.assertEqual((parsed.seconds, parsed.interval_frames, parsed.holds), (5.0, 2, None))
        parsed = build_parser().parse_args(["signoff", "out", "--calibration", "board.cal"])
        self.assertEqual(parsed.calibration, "board.cal")

        # The options of the soak runs of the top-level testbench, where --attempts follows the command
        parsed = build_parser().parse_args(["--timeout", "1", "session", "out", "--frames", "60", "--hold-every",
                                            "10", "--wait", "600", "--attempts", "30", "--read-words", "4096"])
        self.assertEqual((parsed.attempts, parsed.frames, parsed.timeout), (30, 60, 1.0))
        self.assertEqual(build_parser().parse_args(["--attempts", "4", "session", "out"]).attempts, 4)


if __name__ == "__main__":
    unittest.main()
