"""Board bring-up: memory test, phase calibration and calibration files."""

import json
import time
from dataclasses import asdict, dataclass, field
from pathlib import Path
from typing import Callable, Dict, List, Optional, Sequence, Tuple

from .device import Device, DeviceError

MODE = 0x8004
MODE_IDLE = 0
MODE_MEMTEST = 4
VIDEO_TIMING = 0x8010
VIDEO_STATUS = 0x8018
FPGA_ID = 0x8000
PROTOCOL_VERSION = 0x803C

PHASE_VIDEO = 0x8200
PHASE_SDRAM = 0x8204
CODE_COUNT_CONTROL = 0x8208
CODE_COUNTS = 0x820C
MEMTEST_CONTROL = 0x8240
MEMTEST_BASE = 0x8244
MEMTEST_COUNT = 0x8248
MEMTEST_SEED = 0x824C
MEMTEST_STATUS = 0x8250

VIDEO_STEPS = 32
SDRAM_STEPS = 48
ARRAY_WORDS = 1 << 24
BANK_WORDS = 1 << 22

TEST_DQ = 1 << 0
TEST_ADDRESS = 1 << 1
TEST_DQM = 1 << 2
TEST_RANDOM = 1 << 3
TEST_NAMES = {"dq": TEST_DQ, "address": TEST_ADDRESS, "dqm": TEST_DQM, "random": TEST_RANDOM}
FAILED_TEST = {1: "DQ walks", 2: "address walk", 3: "DQM byte lanes", 4: "random fill", 5: "random complement"}

CALIBRATION_FORMAT = "bvm-calibration"
CALIBRATION_VERSION = 1


class BringupError(Exception):
    pass


def address_bit_name(bit: int) -> str:
    if bit >= 22:
        return f"BA{bit - 22}"
    if bit >= 9:
        return f"A{bit - 9} (row)"
    return f"A{bit} (column)"


@dataclass
class MemtestReport:
    tests: int
    base: int
    count: int
    status: int
    errors: int
    first_address: int
    first_expected: int
    first_read: int
    dq_lanes: int
    address_lanes: int
    dqm_lanes: int
    seconds: float = 0.0

    @property
    def done(self) -> bool:
        return bool(self.status & (1 << 3))

    @property
    def passed(self) -> bool:
        return self.done and bool(self.status & (1 << 4))

    @property
    def range_error(self) -> bool:
        return bool(self.status & (1 << 5))

    @property
    def aborted(self) -> bool:
        return bool(self.status & (1 << 6))

    @property
    def failed_test(self) -> str:
        return FAILED_TEST.get((self.status >> 8) & 0xF, "none")

    def lines(self) -> List[str]:
        verdict = "pass" if self.passed else "FAIL"
        out = [f"memtest: {verdict}, tests 0x{self.tests:x}, range 0x{self.base:06x} + {self.count} words, "
               f"{self.errors} errors, {self.seconds:.1f} s"]
        if self.range_error:
            out.append("memtest: range beyond the array")
        if self.aborted:
            out.append("memtest: aborted, the mode was left during the run")
        if self.errors:
            out.append(f"memtest: first error in {self.failed_test} at 0x{self.first_address:06x}, "
                       f"expected 0x{self.first_expected:08x}, read 0x{self.first_read:08x}")
        if self.dq_lanes:
            lanes = [bit for bit in range(32) if self.dq_lanes >> bit & 1]
            out.append("memtest: failing DQ lanes " + ", ".join(f"DQ{bit}" for bit in lanes))
        if self.address_lanes:
            bits = [bit for bit in range(24) if self.address_lanes >> bit & 1]
            out.append("memtest: failing address bits " + ", ".join(address_bit_name(bit) for bit in bits))
        # A DQ line that fails also fails the DQM test of its byte, and a DQM
        # line stuck high blanks its whole byte in every test. So a DQM lane is
        # named alone only when the DQ walks pass on its byte, and beside its
        # eight DQ lines when all of them fail.
        named, whole = [], []
        for lane in range(4):
            byte = self.dq_lanes >> 8 * lane & 0xFF
            if self.dqm_lanes >> lane & 1 and byte == 0:
                named.append(f"DQM{lane}")
            elif self.dqm_lanes >> lane & 1 and byte == 0xFF:
                whole.append(f"DQM{lane} or all of DQ{8 * lane} to DQ{8 * lane + 7}")
        if named:
            out.append("memtest: failing DQM lanes " + ", ".join(named))
        for text in whole:
            out.append(f"memtest: whole byte failing, {text}")
        return out


def parse_tests(text: str) -> int:
    mask = 0
    for name in text.split(","):
        name = name.strip()
        if name == "all":
            mask |= TEST_DQ | TEST_ADDRESS | TEST_DQM | TEST_RANDOM
        elif name in TEST_NAMES:
            mask |= TEST_NAMES[name]
        else:
            raise BringupError(f"unknown memory test {name!r}; use {', '.join(TEST_NAMES)} or all")
    return mask


class Bringup:
    def __init__(self, device: Device, wait: float = 60.0, poll: float = 0.002,
                 log: Callable[[str], None] = print) -> None:
        self.device = device
        self.wait = wait
        self.poll = poll
        self.log = log

    def _until(self, condition: Callable[[], bool], what: str, wait: Optional[float] = None) -> None:
        deadline = time.monotonic() + (self.wait if wait is None else wait)
        while not condition():
            if time.monotonic() > deadline:
                raise BringupError(f"timed out waiting for {what}")
            time.sleep(self.poll)

    # Modes and phases

    def set_mode(self, mode: int) -> None:
        self.device.write(MODE, mode)

    def phase(self, address: int) -> Tuple[int, int, bool]:
        value = self.device.read(address)
        return value & 0x3F, (value >> 8) & 0x3F, bool(value >> 16 & 1)

    def set_phase(self, address: int, target: int) -> None:
        self.device.write(address, target)

        def arrived() -> bool:
            now, applied, busy = self.phase(address)
            return now == target and applied == target and not busy

        self._until(arrived, f"phase target {target} at 0x{address:04x}")

    # Memory test

    def enter_memtest(self) -> None:
        self.set_mode(MODE_MEMTEST)
        self._until(lambda: bool(self.device.read(MEMTEST_STATUS) & (1 << 1)), "the memory test mode to be ready")

    def memtest(self, tests: int, base: int = 0, count: int = 0, seed: int = 1,
                wait: Optional[float] = None) -> MemtestReport:
        started = time.monotonic()
        self.device.write(MEMTEST_BASE, base)
        self.device.write(MEMTEST_COUNT, count)
        self.device.write(MEMTEST_SEED, seed)
        runs = self.device.read(MEMTEST_STATUS) >> 12 & 0xF
        self.device.write(MEMTEST_CONTROL, (tests & 0xF) | 1 << 8)

        # The start takes a few cycles to reach the engine, so wait for the
        # run count to step before taking done as the end of this run
        def finished() -> bool:
            status = self.device.read(MEMTEST_STATUS)
            return status >> 12 & 0xF == (runs + 1) & 0xF and bool(status & (1 << 3))

        self._until(finished, "the memory test to finish", wait)
        words = [self.device.read(MEMTEST_STATUS + 4 * index) for index in range(8)]
        return MemtestReport(tests=tests, base=base, count=count, status=words[0], errors=words[1],
                             first_address=words[2] & 0xFFFFFF, first_expected=words[3], first_read=words[4],
                             dq_lanes=words[5], address_lanes=words[6] & 0xFFFFFF, dqm_lanes=words[7] & 0xF,
                             seconds=time.monotonic() - started)

    # Capture code counts

    def code_counts(self, frames: int, wait: float) -> Dict[str, int]:
        """Counts of one window that lasts the timing codes of the given frames.

        A step at which capture matches too few timing codes never reaches the
        count, so the window closes after the wait and the step fails on its
        code count instead of stopping the calibration.
        """
        lines = self.device.read(VIDEO_TIMING) >> 16
        wanted = 2 * lines * frames
        self.device.write(CODE_COUNT_CONTROL, 1)
        self._until(lambda: self.device.read(CODE_COUNT_CONTROL) & 2, "the code counters to open")
        deadline = time.monotonic() + wait
        while time.monotonic() < deadline:
            if min(self.device.read(CODE_COUNTS + 8), self.device.read(CODE_COUNTS + 12)) >= wanted:
                break
            time.sleep(self.poll)
        self.device.write(CODE_COUNT_CONTROL, 0)
        self._until(lambda: self.device.read(CODE_COUNT_CONTROL) & 2, "the code counters to close")
        names = ("luma_errors", "chroma_errors", "luma_codes", "chroma_codes", "line_errors", "discarded")
        counts = {name: self.device.read(CODE_COUNTS + 4 * index) for index, name in enumerate(names)}
        counts["wanted_codes"] = wanted
        return counts


def widest_run(passes: Sequence[bool]) -> Tuple[int, int]:
    """Start and length of the widest circular run of passing steps."""
    steps = len(passes)
    if all(passes):
        return 0, steps
    best_start, best_length = 0, 0
    for start in range(steps):
        if not passes[start] or passes[start - 1]:
            continue
        length = 0
        while length < steps and passes[(start + length) % steps]:
            length += 1
        if length > best_length:
            best_start, best_length = start, length
    return best_start, best_length


def run_centre(start: int, length: int, steps: int) -> int:
    return (start + (length - 1) // 2) % steps


@dataclass
class Sweep:
    clock: str
    steps: int
    minimum: int
    table: List[dict] = field(default_factory=list)
    start: int = 0
    width: int = 0
    chosen: Optional[int] = None
    passed: bool = False

    def decide(self) -> None:
        self.start, self.width = widest_run([row["pass"] for row in self.table])
        self.passed = self.width >= self.minimum
        self.chosen = run_centre(self.start, self.width, self.steps) if self.passed else None


class Calibration:
    def __init__(self, bringup: Bringup, min_sdram: int = 4, min_video: int = 4, frames: int = 2,
                 check_words: int = 4096, full_count: int = ARRAY_WORDS, seed: int = 0x1D2C3B4A,
                 code_wait: float = 1.0, full_wait: float = 600.0) -> None:
        self.bringup = bringup
        self.device = bringup.device
        self.log = bringup.log
        self.frames = frames
        self.code_wait = code_wait
        self.full_wait = full_wait
        self.check_words = check_words
        self.full_count = full_count
        self.seed = seed
        self.sdram = Sweep("clk_sdram_pin", SDRAM_STEPS, min_sdram)
        self.video = Sweep("clk_video", VIDEO_STEPS, min_video)
        self.full_array: Optional[MemtestReport] = None

    def _sdram_step(self, step: int) -> dict:
        self.bringup.set_phase(PHASE_SDRAM, step)
        walks = self.bringup.memtest(TEST_DQ | TEST_ADDRESS | TEST_DQM)
        reports = [walks]

        # Spread the short check over every bank
        for bank in range(4):
            base = bank * BANK_WORDS + step * 4099 % (BANK_WORDS - self.check_words)
            reports.append(self.bringup.memtest(TEST_RANDOM, base, self.check_words, self.seed + step))
        row = {"step": step, "pass": all(report.passed for report in reports),
               "errors": sum(report.errors for report in reports),
               "dq_lanes": 0, "address_lanes": 0, "dqm_lanes": 0}
        for report in reports:
            row["dq_lanes"] |= report.dq_lanes
            row["address_lanes"] |= report.address_lanes
            row["dqm_lanes"] |= report.dqm_lanes
        return row

    def _video_step(self, step: int) -> dict:
        self.bringup.set_phase(PHASE_VIDEO, step)
        counts = self.bringup.code_counts(self.frames, self.code_wait)
        # Both channels carry every timing code, so at a good step they see
        # the same number, and at least those of the frames waited for
        codes = counts["luma_codes"], counts["chroma_codes"]
        good = (counts["luma_errors"] == 0 and counts["chroma_errors"] == 0 and counts["line_errors"] == 0
                and min(codes) >= counts["wanted_codes"] and max(codes) - min(codes) <= 2)
        return dict(step=step, **{"pass": good}, **counts)

    def run(self) -> bool:
        bringup = self.bringup
        self.log("calibrate: memory test mode")
        bringup.enter_memtest()
        try:
            for step in range(SDRAM_STEPS):
                row = self._sdram_step(step)
                self.sdram.table.append(row)
                self.log(f"calibrate: clk_sdram_pin step {step:2d} {'pass' if row['pass'] else 'fail'}"
                         f" errors {row['errors']} DQ 0x{row['dq_lanes']:08x}")
            self.sdram.decide()
            if not self.sdram.passed:
                self.log(f"calibrate: widest clk_sdram_pin window {self.sdram.width} steps, below the minimum "
                         f"of {self.sdram.minimum}; restoring the build-time phases")
                self._restore()
                return False
            bringup.set_phase(PHASE_SDRAM, self.sdram.chosen)
            self.log(f"calibrate: clk_sdram_pin window {self.sdram.width} steps from {self.sdram.start}, "
                     f"chosen step {self.sdram.chosen}")
            self.full_array = bringup.memtest(TEST_RANDOM, 0, self.full_count, self.seed,
                                              wait=max(bringup.wait, self.full_wait))
            for line in self.full_array.lines():
                self.log("calibrate: " + line)
            if not self.full_array.passed:
                self._restore()
                return False
        finally:
            bringup.set_mode(MODE_IDLE)

        for step in range(VIDEO_STEPS):
            row = self._video_step(step)
            self.video.table.append(row)
            self.log(f"calibrate: clk_video step {step:2d} {'pass' if row['pass'] else 'fail'}"
                     f" luma errors {row['luma_errors']} chroma errors {row['chroma_errors']}"
                     f" codes {row['luma_codes']}")
        self.video.decide()
        if not self.video.passed:
            self.log(f"calibrate: widest clk_video window {self.video.width} steps, below the minimum of "
                     f"{self.video.minimum}; restoring the build-time phases")
            self._restore()
            return False
        bringup.set_phase(PHASE_VIDEO, self.video.chosen)
        self.log(f"calibrate: clk_video window {self.video.width} steps from {self.video.start}, "
                 f"chosen step {self.video.chosen}")
        return True

    def _restore(self) -> None:
        self.bringup.set_mode(MODE_IDLE)
        self.bringup.set_phase(PHASE_SDRAM, 0)
        self.bringup.set_phase(PHASE_VIDEO, 0)

    def document(self, passed: bool) -> dict:
        return {
            "format": CALIBRATION_FORMAT,
            "version": CALIBRATION_VERSION,
            "fpga_id": self.device.read(FPGA_ID),
            "protocol": self.device.read(PROTOCOL_VERSION),
            "passed": passed,
            "sdram": asdict(self.sdram),
            "video": asdict(self.video),
            "full_array": asdict(self.full_array) if self.full_array else None,
        }


def write_calibration(path: Path, document: dict) -> None:
    path.write_text(json.dumps(document, indent=1) + "\n")


def read_calibration(path: Path) -> dict:
    try:
        document = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise BringupError(f"cannot read calibration file {path}: {error}")
    if document.get("format") != CALIBRATION_FORMAT or document.get("version") != CALIBRATION_VERSION:
        raise BringupError(f"{path} is not a {CALIBRATION_FORMAT} file of version {CALIBRATION_VERSION}")
    if not document.get("passed"):
        raise BringupError(f"{path} records a calibration that failed")
    for clock, steps in (("sdram", SDRAM_STEPS), ("video", VIDEO_STEPS)):
        chosen = document.get(clock, {}).get("chosen")
        if not isinstance(chosen, int) or not 0 <= chosen < steps:
            raise BringupError(f"{path} has no valid chosen step for {clock}")
    return document


def apply_calibration(device: Device, path, log: Callable[[str], None] = print) -> Tuple[int, int]:
    """Set both phases from a calibration file, in idle mode."""
    document = read_calibration(Path(path))
    bringup = Bringup(device, log=log)
    bringup.set_mode(MODE_IDLE)
    sdram, video = document["sdram"]["chosen"], document["video"]["chosen"]
    bringup.set_phase(PHASE_SDRAM, sdram)
    bringup.set_phase(PHASE_VIDEO, video)
    log(f"calibration: clk_sdram_pin step {sdram}, clk_video step {video} from {path}")
    return sdram, video


def run_memtest(device: Device, tests: int, base: int, count: int, seed: int,
                log: Callable[[str], None] = print, keep_mode: bool = False) -> MemtestReport:
    bringup = Bringup(device, wait=max(60.0, count / 1e6 * 10), log=log)
    mode = device.read(MODE)
    bringup.enter_memtest()
    try:
        report = bringup.memtest(tests, base, count, seed)
    finally:
        if not keep_mode:
            bringup.set_mode(mode if mode != MODE_MEMTEST else MODE_IDLE)
    for line in report.lines():
        log(line)
    return report


def run_calibrate(device: Device, output: Path, log: Callable[[str], None] = print, **options) -> bool:
    calibration = Calibration(Bringup(device, log=log), **options)
    try:
        passed = calibration.run()
    except (BringupError, DeviceError) as error:
        log(f"calibrate: {error}")
        passed = False
    write_calibration(output, calibration.document(passed))
    log(f"calibrate: {'pass' if passed else 'FAIL'}, table written to {output}")
    return passed


# Command line

def add_parsers(sub) -> None:
    p = sub.add_parser("memtest", help="run the SDRAM memory test in the memory test mode and report")
    p.add_argument("--tests", default="all", help="dq, address, dqm, random, comma separated, or all (default)")
    p.add_argument("--base", type=lambda text: int(text, 0), default=0, help="first word of the random range")
    p.add_argument("--count", type=lambda text: int(text, 0), default=ARRAY_WORDS,
                   help="words of the random range (default the whole array)")
    p.add_argument("--seed", type=lambda text: int(text, 0), default=1)
    p.add_argument("--keep-mode", action="store_true", help="stay in the memory test mode afterwards")
    p = sub.add_parser("calibrate", help="sweep the SDRAM pin clock and the capture clock and write a "
                                         "calibration file")
    p.add_argument("--output", required=True, help="calibration file to write")
    p.add_argument("--min-sdram-width", type=int, default=4, help="narrowest SDRAM window accepted, in steps")
    p.add_argument("--min-video-width", type=int, default=4, help="narrowest capture window accepted, in steps")
    p.add_argument("--frames", type=int, default=2, help="frames of timing codes counted a capture step")
    p.add_argument("--check-words", type=int, default=4096, help="words of the random check a bank a step")
    p.add_argument("--full-count", type=lambda text: int(text, 0), default=ARRAY_WORDS,
                   help="words of the test at the chosen SDRAM step (default the whole array)")
    p.add_argument("--code-wait", type=float, default=1.0,
                   help="seconds to wait for the timing codes of a capture step (default 1)")
    p.add_argument("--full-wait", type=float, default=600.0,
                   help="seconds to wait for the test at the chosen SDRAM step (default 600)")


def run_command(device: Device, args) -> int:
    if args.command == "memtest":
        if not 0 <= args.base < ARRAY_WORDS or not 0 <= args.count <= ARRAY_WORDS:
            raise BringupError("--base and --count must lie within the 16,777,216-word array")
        report = run_memtest(device, parse_tests(args.tests), args.base, args.count, args.seed,
                             keep_mode=args.keep_mode)
        return 0 if report.passed else 1
    passed = run_calibrate(device, Path(args.output), min_sdram=args.min_sdram_width,
                           min_video=args.min_video_width, frames=args.frames, check_words=args.check_words,
                           full_count=args.full_count, code_wait=args.code_wait, full_wait=args.full_wait)
    return 0 if passed else 1
