"""Bring-up command tests."""

import argparse
import io
import json
import os
import random
import tempfile
import unittest
from contextlib import redirect_stderr, redirect_stdout
from pathlib import Path
from typing import List, Optional, Tuple
from unittest import mock

from bvm_host import bringup
from bvm_host.bringup import (BringupError, add_parsers, apply_calibration, parse_tests, read_calibration,
                              run_calibrate, run_centre, run_command, run_memtest, widest_run)

from .sim_bringup import (ARRAY_WORDS, BLIND, LINES, MEMTEST_BASE, MEMTEST_CONTROL, MEMTEST_COUNT, MEMTEST_SEED,
                          MODE, PHASE_SDRAM, PHASE_VIDEO, SDRAM_STEPS, VIDEO_STATUS, VIDEO_STEPS, VIDEO_TIMING,
                          BoardDevice, BringupBoard, SdramFault, VideoProfile, in_window)

SEED = int(os.environ.get("BVM_BRINGUP_SEED", "0"), 0) or random.SystemRandom().randrange(1, 1 << 31)
ALL_TESTS = 0xF


def circular_distance(step: float, other: float, period: int) -> float:
    distance = (step - other) % period
    return min(distance, period - distance)


def window_centre(window: Tuple[int, int]) -> float:
    start, width = window
    return start + (width - 1) / 2


def phase_state(stepper) -> Tuple[int, int, bool]:
    return stepper.target, stepper.applied, stepper.busy


class BoardCase(unittest.TestCase):
    """A test on a BringupBoard, with the host's waits on the board's clock."""

    def board(self, **options) -> BringupBoard:
        board = BringupBoard(**options)
        self.enterContext(mock.patch.object(bringup, "time", board.clock))
        return board

    def folder(self) -> Path:
        return Path(self.enterContext(tempfile.TemporaryDirectory()))

    def calibrate(self, board: BringupBoard, **options) -> Tuple[bool, dict, List[str], Path]:
        path = self.folder() / "board.json"
        lines: List[str] = []
        passed = run_calibrate(BoardDevice(board), path, log=lines.append, **options)
        document = json.loads(path.read_text())
        return passed, document, lines, path

    def memtest(self, board: BringupBoard, tests: int = ALL_TESTS, base: int = 0, count: int = ARRAY_WORDS,
                seed: int = 1, keep_mode: bool = False):
        lines: List[str] = []
        report = run_memtest(BoardDevice(board), tests, base, count, seed, log=lines.append, keep_mode=keep_mode)
        return report, "\n".join(lines)

    def assert_build_time_phases(self, board: BringupBoard) -> None:
        self.assertEqual(phase_state(board.sdram), (0, 0, False), "clk_sdram_pin not back at offset 0")
        self.assertEqual(phase_state(board.video), (0, 0, False), "clk_video not back at offset 0")
        self.assertEqual(board.mode & 7, 0, "MODE not idle")


def passes_of(steps: int, *runs: Tuple[int, int]) -> List[bool]:
    return [any(in_window(step, start, width, steps) for start, width in runs) for step in range(steps)]


def brute_widest(passes: List[bool]) -> int:
    steps = len(passes)
    if all(passes):
        return steps
    best = 0
    for start in range(steps):
        length = 0
        while length < steps and passes[(start + length) % steps]:
            length += 1
        best = max(best, length)
    return best


class WidestRunTest(unittest.TestCase):
    def assert_run(self, passes: List[bool], start: int, width: int) -> None:
        self.assertEqual(widest_run(passes), (start, width))

    def test_inner_run(self):
        self.assert_run(passes_of(48, (5, 3), (20, 9)), 20, 9)
        self.assertEqual(run_centre(20, 9, 48), 24)

    def test_wrapping_run(self):
        self.assert_run(passes_of(48, (46, 5)), 46, 5)
        self.assertEqual(run_centre(46, 5, 48), 0)

        # Take a run split at the end of the sweep over a narrower inner one
        self.assert_run(passes_of(32, (28, 9), (10, 7)), 28, 9)
        self.assertEqual(run_centre(28, 9, 32), 0)
        self.assert_run(passes_of(32, (31, 2)), 31, 2)
        self.assertIn(run_centre(31, 2, 32), (31, 0))

    def test_all_pass(self):
        for steps in (32, 48):
            start, width = widest_run([True] * steps)
            self.assertEqual(width, steps)
            self.assertTrue(0 <= run_centre(start, width, steps) < steps)

    def test_none_pass(self):
        for steps in (32, 48):
            self.assertEqual(widest_run([False] * steps)[1], 0)

    def test_ties(self):
        # Accept either of two equal runs, because the documents do not say which is taken
        for steps, runs in ((48, ((3, 6), (30, 6))), (48, ((45, 6), (20, 6))), (32, ((0, 4), (10, 4), (20, 4)))):
            with self.subTest(runs=runs):
                start, width = widest_run(passes_of(steps, *runs))
                self.assertEqual(width, runs[0][1])
                self.assertIn(start, [run[0] for run in runs])

    def test_random_patterns(self):
        generator = random.Random(SEED)
        for _ in range(300):
            steps = generator.choice((32, 48))
            passes = [generator.random() < 0.6 for _ in range(steps)]
            start, width = widest_run(passes)
            self.assertEqual(width, brute_widest(passes), passes)
            if 0 < width < steps:
                self.assertFalse(passes[start - 1], passes)
                self.assertTrue(all(passes[(start + offset) % steps] for offset in range(width)), passes)


def random_window(generator: random.Random, period: int, widest: int, wrap: bool) -> Tuple[int, int]:
    width = generator.randint(4, widest)
    if wrap:
        return generator.randint(period - width + 1, period - 1), width
    return generator.randint(0, period - width), width


class CalibrateTest(BoardCase):
    def check_sweep(self, sweep: dict, window: Tuple[int, int], steps: int, minimum: int) -> None:
        chosen = sweep["chosen"]
        self.assertLessEqual(circular_distance(chosen, window_centre(window), steps), 1.0,
                             f"chosen step {chosen} of window {window}")
        self.assertEqual((sweep["start"], sweep["width"]), window)
        self.assertEqual(sweep["minimum"], minimum)
        self.assertEqual([row["step"] for row in sweep["table"]], list(range(steps)))
        self.assertEqual([row["pass"] for row in sweep["table"]],
                         [in_window(step, *window, steps) for step in range(steps)])

    def check_document(self, document: dict, sdram: Tuple[int, int], video: Tuple[int, int]) -> None:
        self.assertEqual(document["format"], "bvm-calibration")
        self.assertEqual(document["version"], 1)
        self.assertIs(document["passed"], True)
        self.check_sweep(document["sdram"], sdram, SDRAM_STEPS, 4)
        self.check_sweep(document["video"], video, VIDEO_STEPS, 4)
        self.assertTrue(document["full_array"]["status"] >> 4 & 1, "full-array run did not pass")
        self.assertEqual(document["full_array"]["count"], ARRAY_WORDS)

    def test_random_windows(self):
        generator = random.Random(SEED)
        print(f"  window seed {SEED}", flush=True)
        for case in range(20):
            sdram = random_window(generator, SDRAM_STEPS, 20, wrap=case % 3 == 0)
            video = random_window(generator, VIDEO_STEPS, 14, wrap=case % 3 == 1)
            with self.subTest(case=case, sdram=sdram, video=video):
                board = self.board(sdram_window=sdram, video_window=video)
                passed, document, lines, _ = self.calibrate(board)
                self.assertTrue(passed, "\n".join(lines[-4:]))
                self.check_document(document, sdram, video)
                chosen = (document["sdram"]["chosen"], document["video"]["chosen"])
                print(f"  case {case:2d}: clk_sdram_pin {sdram[0]:2d}+{sdram[1]:<2d} chose {chosen[0]:2d}, "
                      f"clk_video {video[0]:2d}+{video[1]:<2d} chose {chosen[1]:2d}", flush=True)
                self.assertEqual(phase_state(board.sdram), (chosen[0], chosen[0], False))
                self.assertEqual(phase_state(board.video), (chosen[1], chosen[1], False))
                for clock, window, step in (("clk_sdram_pin", sdram, chosen[0]), ("clk_video", video, chosen[1])):
                    self.assertIn(f"calibrate: {clock} window {window[1]} steps from {window[0]}, chosen step {step}",
                                  lines)
                self.assertTrue(lines[-1].startswith("calibrate: pass, table written to "), lines[-1])

                # Check the modes of the sweeps
                self.assertEqual(board.refused(), [])
                self.assertTrue(board.code_windows)
                self.assertTrue(all(mode & 7 == 0 for mode, _ in board.code_windows), "video sweep outside idle")
                self.assertEqual(board.mode & 7, 0)

    def passing_file(self) -> Tuple[Path, dict]:
        board = self.board(sdram_window=(40, 12), video_window=(29, 9))
        passed, document, _, path = self.calibrate(board)
        self.assertTrue(passed)
        return path, document

    def test_apply(self):
        path, document = self.passing_file()
        board = self.board()
        board.mode = 1
        lines: List[str] = []
        chosen = apply_calibration(BoardDevice(board), path, log=lines.append)
        self.assertEqual(chosen, (document["sdram"]["chosen"], document["video"]["chosen"]))
        self.assertEqual(phase_state(board.sdram), (chosen[0], chosen[0], False))
        self.assertEqual(phase_state(board.video), (chosen[1], chosen[1], False))
        self.assertEqual(board.refused(), [])

    def test_apply_refuses(self):
        path, document = self.passing_file()
        variants = {"format": dict(document, format="bvm-contrast"), "version": dict(document, version=2),
                    "failed": dict(document, passed=False)}
        for name, variant in variants.items():
            with self.subTest(variant=name):
                other = path.with_name(f"{name}.json")
                other.write_text(json.dumps(variant))
                board = self.board()
                with self.assertRaises(BringupError):
                    apply_calibration(BoardDevice(board), other, log=lambda line: None)
                self.assertEqual(board.writes(PHASE_SDRAM) + board.writes(PHASE_VIDEO), [])

    def check_failure(self, board: BringupBoard, document: dict, path: Path) -> None:
        self.assertIs(document["passed"], False)
        self.assert_build_time_phases(board)
        with self.assertRaises(BringupError):
            read_calibration(path)

    def test_narrow_sdram_window(self):
        board = self.board(sdram_window=(45, 3), video_window=(4, 10))
        passed, document, _, path = self.calibrate(board)
        self.assertFalse(passed)
        self.check_failure(board, document, path)
        self.assertEqual(board.writes(PHASE_VIDEO)[-1:], [0])

    def test_narrow_video_window(self):
        board = self.board(sdram_window=(10, 12), video_window=(30, 3))
        passed, document, _, path = self.calibrate(board)
        self.assertFalse(passed)
        self.assertTrue(in_window(board.writes(PHASE_SDRAM)[-2], 10, 12, SDRAM_STEPS), "no SDRAM step was chosen")
        self.check_failure(board, document, path)

    def test_minimum_width_option(self):
        board = self.board(sdram_window=(20, 5), video_window=(4, 10))
        passed, document, _, path = self.calibrate(board, min_sdram=6)
        self.assertFalse(passed)
        self.check_failure(board, document, path)
        board = self.board(sdram_window=(20, 6), video_window=(4, 10))
        self.assertTrue(self.calibrate(board, min_sdram=6)[0])

    def test_chroma_codes_missing(self):
        # Miss chroma codes past one edge of the window, with no error counted
        window = (6, 8)
        missing = VideoProfile(chroma_found=0.5)
        board = self.board(video_window=window, video_profiles={14: missing, 15: missing, 16: missing})
        passed, document, lines, _ = self.calibrate(board)
        self.assertTrue(passed, "\n".join(lines[-4:]))
        table = document["video"]["table"]
        self.assertEqual([row["step"] for row in table if row["pass"]], list(range(6, 14)))
        self.assertEqual((document["video"]["start"], document["video"]["width"]), window)

    def test_blind_steps(self):
        # Match no timing code at all far outside the window
        window = (20, 10)
        board = self.board(video_window=window, video_profiles={step: BLIND for step in range(2, 12)})
        passed, document, lines, _ = self.calibrate(board)
        self.assertTrue(passed, "\n".join(lines[-4:]))
        self.assertEqual((document["video"]["start"], document["video"]["width"]), window)

    def test_full_array_failure(self):
        cell = ARRAY_WORDS - 1
        board = self.board(faults=[SdramFault("cell", cell)])
        passed, document, lines, path = self.calibrate(board)
        short = [run for run in board.run_log if run.tests == 8 and run.count < ARRAY_WORDS]
        self.assertFalse(any(run.base <= cell < run.base + run.count for run in short), "a short check met the cell")
        self.assertFalse(passed)
        self.assertIs(document["passed"], False)
        self.assertEqual(document["full_array"]["first_address"], cell)
        with self.assertRaises(BringupError):
            read_calibration(path)

    def test_frames_and_check_words(self):
        board = self.board(sdram_window=(0, 8), video_window=(16, 8))
        passed, document, _, _ = self.calibrate(board, frames=3, check_words=1024, full_count=65536)
        self.assertTrue(passed)
        counts = {run.count for run in board.run_log if run.tests == 8}
        self.assertEqual(counts, {1024, 65536})
        self.assertEqual(document["full_array"]["count"], 65536)
        self.assertTrue(all(closed[2] >= 2 * LINES * 3 for closed in board.closed_counts))


class ModeRegisterReloadTest(BoardCase):
    """A wrong mode register loaded at one failing step, seen from the host."""

    def sweep(self, window: Tuple[int, int], corrupting: Optional[int], reload: bool):
        board = self.board(sdram_window=window, corrupting_step=corrupting, reload_at_run_start=reload)
        passed, document, _, _ = self.calibrate(board)
        return passed, document["sdram"]

    def test_reload_at_run_start(self):
        generator = random.Random(SEED + 1)
        start = generator.randint(8, 30)
        window = (start, generator.randint(6, 12))
        corrupting = start - generator.randint(1, 5)
        print(f"  window {window[0]}+{window[1]}, wrong mode register at step {corrupting}", flush=True)

        clean = self.sweep(window, None, True)
        reloaded = self.sweep(window, corrupting, True)
        spoiled = self.sweep(window, corrupting, False)
        self.assertTrue(clean[0])
        self.assertNotEqual((spoiled[0], spoiled[1]["chosen"]), (True, clean[1]["chosen"]),
                            "the stand-in's wrong mode register did not spoil the sweep without the reload")
        self.assertTrue(reloaded[0])
        self.assertEqual(reloaded[1]["chosen"], clean[1]["chosen"])
        self.assertEqual([row["pass"] for row in reloaded[1]["table"]], [row["pass"] for row in clean[1]["table"]])


class MemtestTest(BoardCase):
    def test_pass(self):
        board = self.board()
        report, text = self.memtest(board)
        self.assertTrue(report.passed)
        self.assertRegex(text, r"^memtest: pass, tests 0xf, range 0x000000 \+ 16777216 words, 0 errors, [0-9.]+ s$")
        self.assertEqual(board.writes(MEMTEST_CONTROL), [0x10F])
        self.assertEqual(board.mode, 0)

    def failing(self, *faults: SdramFault, **options):
        board = self.board(faults=list(faults))
        report, text = self.memtest(board, **options)
        self.assertFalse(report.passed, text)
        self.assertIn("FAIL", text)
        return report, text

    def test_dq_lanes(self):
        _, text = self.failing(SdramFault("dq", lines=1 << 5))
        self.assertIn("DQ5", text)
        self.assertNotIn("DQ4", text)
        _, text = self.failing(SdramFault("dq", lines=1 << 17 | 1 << 18))
        self.assertIn("DQ17, DQ18", text)
        self.assertIn("DQ walks", text)

    def test_address_bits(self):
        for fault, named, unnamed in ((SdramFault("address", 3), ["A3 (row)", "A3 (column)"], ["A4"]),
                                      (SdramFault("address", 0), ["A0 (row)"], ["A0 (column)"]),
                                      (SdramFault("address", 12), ["A12 (row)"], ["column"]),
                                      (SdramFault("bank", 1), ["BA1"], ["BA0", "(row)"])):
            with self.subTest(fault=fault):
                report, text = self.failing(fault)
                for name in named:
                    self.assertIn(name, text)
                for name in unnamed:
                    self.assertNotIn(name, text)

    def test_dqm_lanes(self):
        report, text = self.failing(SdramFault("dqm", 2))
        self.assertIn("DQM2", text)
        self.assertNotIn("DQM1", text)
        self.assertIn("DQM byte lanes", text)

    def test_dq_fault_names_no_dqm_lane(self):
        # The engine flags the byte lane of a DQ fault in the DQM test as well, so that lane is no DQM fault
        board = self.board(faults=[SdramFault("dq", lines=1 << 5)])
        report, text = self.memtest(board)
        self.assertEqual(report.dqm_lanes, 1)
        self.assertNotIn("DQM0", text)

    def test_weak_cell(self):
        report, text = self.failing(SdramFault("cell", 0x123456))
        self.assertEqual(report.errors, 2)
        self.assertIn("first error in random fill at 0x123456", text)
        self.assertNotIn("DQM", text)

    def test_keep_mode(self):
        board = self.board()
        self.memtest(board, keep_mode=True)
        self.assertEqual(board.mode & 7, 4)


class RunCountTest(BoardCase):
    """The done of an older run is never taken as the done of a new one."""

    def test_old_done(self):
        board = self.board(faults=[SdramFault("dq", lines=1)], start_delay=5e-3)
        first, _ = self.memtest(board, tests=1)
        self.assertFalse(first.passed)
        board.faults = []
        second, text = self.memtest(board, tests=1)
        self.assertTrue(second.passed, text)
        self.assertEqual(second.status >> 12, 2)

    def test_run_count_wraps(self):
        board = self.board(start_delay=1e-3)
        for run in range(1, 21):
            faulty = run % 3 == 0
            board.faults = [SdramFault("dq", lines=1 << run)] if faulty else []
            report, text = self.memtest(board, tests=1)
            self.assertEqual((report.passed, report.status >> 12), (not faulty, run % 16), f"run {run}: {text}")
            if faulty:
                self.assertEqual(report.dq_lanes, 1 << run)


def build_parser() -> argparse.ArgumentParser:
    parser = argparse.ArgumentParser(prog="bvm_host")
    add_parsers(parser.add_subparsers(dest="command", required=True))
    return parser


class CommandTest(BoardCase):
    def run_args(self, board: BringupBoard, *args: str) -> Tuple[int, str]:
        out = io.StringIO()
        with redirect_stdout(out):
            code = run_command(BoardDevice(board), build_parser().parse_args(list(args)))
        return code, out.getvalue()

    def test_memtest_options(self):
        board = self.board()
        code, _ = self.run_args(board, "memtest", "--tests", "dq,dqm", "--base", "0x1000", "--count", "4096",
                                "--seed", "7")
        self.assertEqual(code, 0)
        self.assertEqual(board.writes(MEMTEST_CONTROL), [0x105])
        self.assertEqual((board.writes(MEMTEST_BASE), board.writes(MEMTEST_COUNT), board.writes(MEMTEST_SEED)),
                         ([0x1000], [4096], [7]))
        self.assertEqual(board.mode, 0)

        code, _ = self.run_args(board, "memtest", "--keep-mode")
        self.assertEqual(code, 0)
        self.assertEqual(board.writes(MEMTEST_CONTROL)[-1], 0x10F)
        self.assertEqual(board.writes(MEMTEST_COUNT)[-1], ARRAY_WORDS)
        self.assertEqual(board.mode & 7, 4)

    def test_test_names(self):
        self.assertEqual(parse_tests("all"), 0xF)
        self.assertEqual(parse_tests("random,address"), 0xA)
        with self.assertRaises(BringupError):
            parse_tests("dq,walks")

    def test_memtest_bad_options(self):
        for args in (["--tests", "dq,bogus"], ["--count", "16777217"], ["--base", "0x1000000"]):
            with self.subTest(args=args):
                board = self.board()
                with self.assertRaises(BringupError):
                    self.run_args(board, "memtest", *args)
                self.assertEqual(board.writes(MEMTEST_CONTROL), [])

    def test_memtest_exit_status(self):
        for faults, base, count, code in (([], 0, ARRAY_WORDS, 0), ([SdramFault("dq", lines=1 << 9)], 0, 64, 1),
                                          ([], 0xFFF000, 0x2000, 1)):
            with self.subTest(faults=faults, base=base, count=count):
                board = self.board(faults=faults)
                got, out = self.run_args(board, "memtest", "--base", str(base), "--count", str(count))
                self.assertEqual(got, code, out)
        self.assertIn("range", out)

    def test_calibrate_options(self):
        path = self.folder() / "board.json"
        board = self.board(sdram_window=(30, 7), video_window=(3, 6))
        code, out = self.run_args(board, "calibrate", "--output", str(path), "--min-sdram-width", "6",
                                  "--min-video-width", "5", "--frames", "3", "--check-words", "1024",
                                  "--full-count", "65536")
        self.assertEqual(code, 0, out)
        document = json.loads(path.read_text())
        self.assertEqual((document["sdram"]["minimum"], document["video"]["minimum"]), (6, 5))
        self.assertEqual({run.count for run in board.run_log if run.tests == 8}, {1024, 65536})
        self.assertTrue(all(closed[2] >= 2 * LINES * 3 for closed in board.closed_counts))

        board = self.board(sdram_window=(30, 7), video_window=(3, 6))
        code, _ = self.run_args(board, "calibrate", "--output", str(path), "--min-video-width", "7")
        self.assertEqual(code, 1)
        self.assert_build_time_phases(board)

        with redirect_stderr(io.StringIO()), self.assertRaises(SystemExit):
            build_parser().parse_args(["calibrate"])


class BringupBridgeTest(BoardCase):
    """python3 -m bvm_host memtest and calibrate over the version 2 protocol."""

    def main(self, board: BringupBoard, *args: str) -> Tuple[int, str, str]:
        # Import the wire-level stand-ins here, so that the other tests do not depend on them
        from bvm_host import __main__ as command_line
        from bvm_host.device import Device
        from bvm_host.transport import MemoryTransport
        from .sim_bridge import SimBridge

        class Bridge(SimBridge):
            def _access(self, address, write, value=0):
                if address in (MODE, VIDEO_TIMING, VIDEO_STATUS) or address >= PHASE_VIDEO:
                    return board.access(address, write, value)
                return super()._access(address, write, value)

        device = Device(MemoryTransport(Bridge()), timeout=0.05)
        out, err = io.StringIO(), io.StringIO()
        with mock.patch.object(command_line, "open_device", return_value=device), redirect_stdout(out), \
                redirect_stderr(err):
            try:
                code = command_line.main(["--write", "to_device", "--read", "to_host", *args])
            except SystemExit as stop:
                code = stop.code
        return code, out.getvalue(), err.getvalue()

    def test_memtest(self):
        board = self.board()
        code, out, err = self.main(board, "memtest", "--tests", "dq,address", "--count", "0")
        self.assertEqual(code, 0, err)
        self.assertIn("memtest: pass, tests 0x3", out)
        self.assertEqual(board.writes(MEMTEST_CONTROL), [0x103])

        board = self.board(faults=[SdramFault("bank", 0)])
        code, out, err = self.main(board, "memtest")
        self.assertEqual(code, 1, err)
        self.assertIn("BA0", out)

    def test_bad_option(self):
        board = self.board()
        code, out, err = self.main(board, "memtest", "--tests", "dq,walks")
        self.assertIn(code, (1, 2))
        self.assertIn("walks", err)
        self.assertEqual(board.writes(MEMTEST_CONTROL), [])

    def test_calibrate(self):
        path = self.folder() / "board.json"
        board = self.board(sdram_window=(44, 9), video_window=(12, 8))
        code, out, err = self.main(board, "calibrate", "--output", str(path), "--full-count", "4096")
        self.assertEqual(code, 0, err)
        document = read_calibration(path)
        self.assertEqual((document["sdram"]["start"], document["sdram"]["width"]), (44, 9))
        self.assertEqual(phase_state(board.video), (document["video"]["chosen"],) * 2 + (False,))


if __name__ == "__main__":
    unittest.main()
