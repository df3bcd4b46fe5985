"""Bring-up register stand-in."""

from dataclasses import dataclass, field
from typing import Callable, Dict, List, Optional, Tuple

from bvm_host import protocol
from bvm_host.device import SlaveError

FPGA_ID = 0x8000
FPGA_ID_VALUE = 0x42564D46
MODE = 0x8004
VIDEO_TIMING = 0x8010
VIDEO_STATUS = 0x8018
PROTOCOL_VERSION = 0x803C
PHASE_VIDEO = 0x8200
PHASE_SDRAM = 0x8204
CODE_COUNT_CONTROL = 0x8208
CODE_COUNTERS = 0x820C
MEMTEST_CONTROL = 0x8240
MEMTEST_BASE = 0x8244
MEMTEST_COUNT = 0x8248
MEMTEST_SEED = 0x824C
MEMTEST_STATUS = 0x8250
MEMTEST_REPORT = 0x8254

MODE_MEMTEST = 4
VIDEO_STEPS = 32
SDRAM_STEPS = 48
ARRAY_WORDS = 1 << 24
LINES = 1125
LINE_TIME = 1 / (60 * LINES)

# Set the board's times, in seconds
ACCESS_TIME = 20e-6
STEP_TIME = 30e-6
MODE_WAIT = 2e-3
START_DELAY = 150e-6
SETTLE_TIME = 60e-6
WORD_TIME = 1 / 133e6
WALK_TIME = 50e-6

DQ_WALK, ADDRESS_WALK, DQM_TEST, RANDOM, COMPLEMENT = 1, 2, 3, 4, 5
SATURATED = 0xFFFFFFFF


def in_window(step: int, start: int, width: int, period: int) -> bool:
    return (step - start) % period < width


class SimClock:
    """Simulated time for the host's waits, so that a time-out costs nothing."""

    def __init__(self) -> None:
        self.now = 0.0

    def monotonic(self) -> float:
        return self.now

    def sleep(self, seconds: float) -> None:
        self.now += max(seconds, 0.0)


class Stepper:
    """A phase stepper that moves one step at a time by the shorter way round."""

    def __init__(self, period: int) -> None:
        self.period = period
        self.target = 0
        self.applied = 0
        self.step_start: Optional[float] = None
        self.pulsed = False
        self.history: List[int] = [0]
        self.on_step: Optional[Callable[[int], None]] = None

    @property
    def busy(self) -> bool:
        return self.step_start is not None

    def write(self, target: int, now: float) -> None:
        self.target = target
        if self.step_start is None and target != self.applied:
            self.step_start = now

    def _toward(self) -> int:
        ahead = (self.target - self.applied) % self.period
        return (self.applied + (1 if ahead <= self.period // 2 else -1)) % self.period

    def advance(self, now: float) -> None:
        # Move the phase at the middle of each step, and stay busy to its end
        while self.step_start is not None:
            if not self.pulsed:
                if now < self.step_start + STEP_TIME / 2:
                    return
                self.applied = self._toward()
                self.history.append(self.applied)
                self.pulsed = True
                if self.on_step is not None:
                    self.on_step(self.applied)
            if now < self.step_start + STEP_TIME:
                return
            self.pulsed = False
            self.step_start = self.step_start + STEP_TIME if self.applied != self.target else None

    def read(self) -> int:
        return self.target | self.applied << 8 | int(self.busy) << 16


@dataclass
class SdramFault:
    """A planted SDRAM fault, shown in the report as the SDRAM document names it.

    kind is one of dq (the DQ lines in lines, stuck or shorted), address (pin
    A<line> for line 0 to 12), bank (pin BA<line>), dqm (byte lane line) and
    cell (a weak cell at word address line).
    """

    kind: str
    line: int = 0
    lines: int = 0


@dataclass
class Run:
    tests: int
    base: int
    count: int
    seed: int
    arrives: float
    started: bool = False
    ends: Optional[float] = None
    phase: Optional[int] = None


@dataclass
class VideoProfile:
    """What the counters see in a window of lines at one capture step."""

    code_errors: bool = False
    line_errors: bool = False
    luma_found: float = 1.0
    chroma_found: float = 1.0


CLEAN = VideoProfile()
NOISY = VideoProfile(code_errors=True, line_errors=True, luma_found=0.9, chroma_found=0.9)
BLIND = VideoProfile(luma_found=0.0, chroma_found=0.0)


@dataclass
class BringupBoard:
    """The bring-up registers of the Interface document behind a register bus.

    The SDRAM passes at the pin clock steps of its window and the capture is
    error-free at the capture steps of its own, both counted round the period
    from the build-time phase. Every register access takes ACCESS_TIME of the
    board's clock.
    """

    sdram_window: Tuple[int, int] = (42, 14)
    video_window: Tuple[int, int] = (26, 12)
    faults: List[SdramFault] = field(default_factory=list)
    video_profiles: Dict[int, VideoProfile] = field(default_factory=dict)
    corrupting_step: Optional[int] = None
    reload_at_run_start: bool = True
    start_delay: float = START_DELAY

    def __post_init__(self) -> None:
        self.clock = SimClock()
        self.mode = 0
        self.video = Stepper(VIDEO_STEPS)
        self.sdram = Stepper(SDRAM_STEPS)
        self.video.on_step = self._video_step
        self.video_status = 0x100
        self.log: List[Tuple[float, str, int, int, int]] = []
        self.mode_register_good = True

        # Clear the memory test engine
        self.tests = 0
        self.base = 0
        self.count = 0
        self.seed = 0
        self.waiting_until: Optional[float] = None
        self.ready = False
        self.run: Optional[Run] = None
        self.runs = 0
        self.done = False
        self.passed = False
        self.range_error = False
        self.aborted = False
        self.test_code = 0
        self.report = [0] * 7
        self.run_log: List[Run] = []

        # Close the code counters
        self.window_open = False
        self.settled_at = 0.0
        self.counted_until = 0.0
        self.counters = [0] * 6
        self.line_fraction = 0.0
        self.code_windows: List[Tuple[int, int]] = []
        self.closed_counts: List[List[int]] = []

    # Register bus
    def access(self, address: int, write: bool, value: int = 0) -> Tuple[int, int]:
        self.clock.now += ACCESS_TIME
        self.advance()
        status, result = self._access(address, write, value & 0xFFFFFFFF)
        self.log.append((self.clock.now, "w" if write else "r", address, value if write else result, status))
        return status, result

    def writes(self, address: int) -> List[int]:
        return [value for _, kind, at, value, status in self.log if kind == "w" and at == address and status == 0]

    def refused(self) -> List[Tuple[int, int]]:
        return [(at, value) for _, kind, at, value, status in self.log if status]

    def _access(self, address: int, write: bool, value: int) -> Tuple[int, int]:
        error = protocol.STATUS_SLAVE_ERROR
        if address in (FPGA_ID, PROTOCOL_VERSION, VIDEO_TIMING):
            constant = {FPGA_ID: FPGA_ID_VALUE, PROTOCOL_VERSION: 2, VIDEO_TIMING: LINES << 16 | 2200}[address]
            return (error, 0) if write else (0, constant)
        if address == MODE:
            return (self._write_mode(value), 0) if write else (0, self.mode)
        if address == VIDEO_STATUS:
            if write:
                self.video_status &= ~(value & 0x7F) | 0x100
            return 0, self.video_status
        if address in (PHASE_VIDEO, PHASE_SDRAM):
            stepper, top = (self.video, VIDEO_STEPS - 1) if address == PHASE_VIDEO else (self.sdram, SDRAM_STEPS - 1)
            if not write:
                return 0, stepper.read()
            if self.mode & 7 not in (0, MODE_MEMTEST) or value > top:
                return error, 0
            stepper.write(value, self.clock.now)
            return 0, 0
        if address == CODE_COUNT_CONTROL:
            if write:
                self._write_window(bool(value & 1))
            settled = self.clock.now >= self.settled_at
            return 0, int(self.window_open) | int(settled) << 1
        if CODE_COUNTERS <= address < CODE_COUNTERS + 24 and address % 4 == 0:
            return (error, 0) if write else (0, self.counters[(address - CODE_COUNTERS) // 4])
        if address == MEMTEST_CONTROL:
            if not write:
                return 0, self.tests
            if value >> 8 & 1 and self.mode & 7 != MODE_MEMTEST:
                return error, 0
            self.tests = value & 0xF
            if value >> 8 & 1:
                self.run_log.append(Run(self.tests, self.base, self.count, self.seed,
                                        arrives=self.clock.now + self.start_delay))
            return 0, 0
        masks = {MEMTEST_BASE: 0xFFFFFF, MEMTEST_COUNT: 0x1FFFFFF, MEMTEST_SEED: 0xFFFFFFFF}
        if address in masks:
            name = {MEMTEST_BASE: "base", MEMTEST_COUNT: "count", MEMTEST_SEED: "seed"}[address]
            if write:
                setattr(self, name, value & masks[address])
            return 0, getattr(self, name)
        if address == MEMTEST_STATUS:
            return (error, 0) if write else (0, self.status())
        if MEMTEST_REPORT <= address <= MEMTEST_REPORT + 24 and address % 4 == 0:
            return (error, 0) if write else (0, self.report[(address - MEMTEST_REPORT) // 4])
        return error, 0

    def _write_mode(self, value: int) -> int:
        if value & 4 and value & 3:
            return protocol.STATUS_SLAVE_ERROR
        entering = bool(value & 4) and not self.mode & 4
        leaving = self.mode & 4 and not value & 4
        self.mode = value & 0xFF07
        if entering:
            self.waiting_until = self.clock.now + MODE_WAIT
            self.ready = False
        if leaving:
            self.waiting_until = None
            self.ready = False
            if self.run is not None:
                self.run = None
                self.aborted = True
        return 0

    def status(self) -> int:
        waiting = self.waiting_until is not None
        running = self.run is not None
        return (int(waiting) | int(self.ready) << 1 | int(running) << 2 | int(self.done) << 3
                | int(self.passed) << 4 | int(self.range_error) << 5 | int(self.aborted) << 6
                | self.test_code << 8 | self.runs << 12)

    # Time
    def advance(self) -> None:
        now = self.clock.now
        self.video.advance(now)
        self.sdram.advance(now)
        self._count_codes(now)
        if self.waiting_until is not None and now >= self.waiting_until:
            self.waiting_until = None
            self.ready = True

        # Take starts as they reach the engine, and end runs
        for run in self.run_log:
            if run.started or run.arrives > now:
                continue
            run.started = True
            if self.run is not None or not self.mode & 4:
                run.ends = -1.0
                continue
            self._start(run)
        run = self.run
        if run is not None and run.ends is None and self.ready:
            self._begin(run)
        if run is not None and run.ends is not None and now >= run.ends:
            self._finish(run)

    def _start(self, run: Run) -> None:
        self.runs = (self.runs + 1) & 0xF
        self.report = [0] * 7
        self.done = self.passed = self.range_error = self.aborted = False
        self.test_code = 0
        self.run = run
        if run.base + run.count > ARRAY_WORDS:
            self.run = None
            self.done = self.range_error = True
            run.ends = self.clock.now

    def _begin(self, run: Run) -> None:
        if self.reload_at_run_start:
            self.mode_register_good = True
        run.phase = self.sdram.applied
        blocks = (run.base % 64 + run.count + 63) // 64 if run.count else 0
        duration = 4 * WALK_TIME + 2 * 64 * blocks * WORD_TIME
        run.ends = self.clock.now + duration
        self.test_code = next((code for code, bit in ((DQ_WALK, 1), (ADDRESS_WALK, 2), (DQM_TEST, 4), (RANDOM, 8))
                               if run.tests & bit), 0)

    def _finish(self, run: Run) -> None:
        report, first = self._outcome(run)
        if self.corrupting_step is not None and run.phase == self.corrupting_step:
            self.mode_register_good = False
        self.run = None
        self.done = True
        self.passed = report[0] == 0
        self.test_code = first
        self.report = report

    # Memory test outcome
    def _outcome(self, run: Run) -> Tuple[List[int], int]:
        """MEMTEST_ERRORS to MEMTEST_DQM_LANES and the code of the first failing test."""
        errors = {code: 0 for code in range(1, 6)}
        first: Dict[int, Tuple[int, int, int]] = {}
        dq_lanes = address_lanes = dqm_lanes = 0
        random = run.tests & 8 and run.count > 0
        phase_bad = not in_window(run.phase, *self.sdram_window, SDRAM_STEPS)
        if phase_bad or not self.mode_register_good:
            for code, bit, words in ((DQ_WALK, 1, 256), (ADDRESS_WALK, 2, 625), (DQM_TEST, 4, 512)):
                if run.tests & bit:
                    errors[code] = words
                    first.setdefault(code, (0, 1, SATURATED))
            if random:
                errors[RANDOM] = errors[COMPLEMENT] = run.count
                first.setdefault(RANDOM, (run.base, 0x12345678, 0xEDCBA987))
            dq_lanes = SATURATED
            address_lanes = 0xFFFFFF if run.tests & 2 else 0
            dqm_lanes = 0xF if run.tests & 4 else 0
        for fault in self.faults:
            if fault.kind == "dq":
                lanes = fault.lines
                byte_lanes = sum(1 << lane for lane in range(4) if lanes >> 8 * lane & 0xFF)
                if run.tests & 1:
                    errors[DQ_WALK] += 4 * bin(lanes).count("1")
                    bit = lanes & -lanes
                    first.setdefault(DQ_WALK, (bit.bit_length() - 1, bit, 0))
                    dq_lanes |= lanes
                if run.tests & 4:
                    errors[DQM_TEST] += 64
                    first.setdefault(DQM_TEST, (64, 0xFFFFFFFF, 0xFFFFFFFF ^ lanes))
                    dq_lanes |= lanes
                    dqm_lanes |= byte_lanes
                if random:
                    errors[RANDOM] += run.count // 2
                    first.setdefault(RANDOM, (run.base, 0, lanes))
                    dq_lanes |= lanes
            elif fault.kind in ("address", "bank"):
                if fault.kind == "bank":
                    bits = 1 << 22 + fault.line
                else:
                    bits = 1 << 9 + fault.line | (1 << fault.line if 3 <= fault.line <= 8 else 0)
                if run.tests & 2:
                    errors[ADDRESS_WALK] += 2 * bin(bits).count("1")
                    first.setdefault(ADDRESS_WALK, (bits & -bits, 0xAAAAAAAA, 0x55555555))
                    address_lanes |= bits
                    dq_lanes |= 0xFFFFFFFF
                if random:
                    errors[RANDOM] += run.count // 4
                    first.setdefault(RANDOM, (run.base, 0x0F0F0F0F, 0xF0F0F0F0))
                    dq_lanes |= 0xFFFFFFFF
            elif fault.kind == "dqm":
                if run.tests & 4:
                    errors[DQM_TEST] += 32
                    first.setdefault(DQM_TEST, (64, 0, 0xFF << 8 * fault.line))
                    dq_lanes |= 0xFF << 8 * fault.line
                    dqm_lanes |= 1 << fault.line
            elif fault.kind == "cell":
                if random and run.base <= fault.line < run.base + run.count:
                    errors[RANDOM] += 1
                    errors[COMPLEMENT] += 1
                    first.setdefault(RANDOM, (fault.line, 0x00010000, 0))
                    dq_lanes |= 0x00010000
        total = min(sum(errors.values()), SATURATED)
        code = min((code for code in errors if errors[code]), default=0)
        address, expected, read = first.get(code, (0, 0, 0))
        return [total, address, expected, read, dq_lanes, address_lanes, dqm_lanes], code

    # Capture
    def _video_step(self, step: int) -> None:
        self.video_status |= 1 << 6

    def _write_window(self, open_window: bool) -> None:
        now = self.clock.now
        if open_window:
            self.code_windows.append((self.mode, self.video.applied))
        elif self.window_open:
            self.closed_counts.append(list(self.counters))
        self.window_open = open_window
        self.settled_at = now + SETTLE_TIME
        self.counted_until = self.settled_at
        if open_window:
            self.counters = [0] * 6
            self.line_fraction = 0.0

    def profile(self, step: int) -> VideoProfile:
        if step in self.video_profiles:
            return self.video_profiles[step]
        return CLEAN if in_window(step, *self.video_window, VIDEO_STEPS) else NOISY

    def _count_codes(self, now: float) -> None:
        if not self.window_open or now <= self.counted_until:
            return
        self.line_fraction += (now - self.counted_until) / LINE_TIME
        self.counted_until = now
        lines = int(self.line_fraction)
        self.line_fraction -= lines
        if not lines:
            return
        profile = self.profile(self.video.applied)
        luma = int(2 * lines * profile.luma_found)
        chroma = int(2 * lines * profile.chroma_found)
        errors = max(1, luma // 20) if profile.code_errors else 0
        added = [errors, errors if chroma else 0, luma, chroma, max(1, lines // 30) if profile.line_errors else 0, 0]
        self.counters = [min(count + more, SATURATED) for count, more in zip(self.counters, added)]


class BoardDevice:
    """The Device API (read, write, read_repeat) straight onto a BringupBoard."""

    def __init__(self, board: BringupBoard) -> None:
        self.board = board

    def read(self, address: int) -> int:
        status, value = self.board.access(address, False)
        if status:
            raise SlaveError(f"read 0x{address:04x}: slave error (PSLVERR)", status)
        return value

    def write(self, address: int, value: int) -> None:
        status, _ = self.board.access(address, True, value)
        if status:
            raise SlaveError(f"write 0x{address:04x}: slave error (PSLVERR)", status)

    def read_repeat(self, address: int, count: int, rewind=None) -> List[int]:
        return [self.read(address) for _ in range(count)]
