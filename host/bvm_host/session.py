"""Continuous session with sampled sign-off."""

import shutil
import sys
import threading
import time
import zlib
from array import array
from collections import deque
from concurrent.futures import Future, ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path
from typing import Any, Callable, Deque, Dict, List, Optional, Sequence, Tuple

from . import contrast, protocol
from .device import (HOLD_REQUEST, HOLD_STATUS, ClipRefused, CoreInReset, Device, DeviceError, HoldInfo,
                     HoldStatus)
from .records import FLAG_DROPPED_MAPS, FLAG_RESTART, TYPE_MAP, Record, RecordError, split_records
from .signoff import (COMMIT, MODE, PARAMETER_REGISTERS, STATUS, Parameters, SignOffError, array_from_le, check_block, default_bench, default_model, plural,
                      record_difference, records_bytes, replay_case_text, run_bench, run_model, without_identity,
                      word_bytes, word_name, words_to_codes)
from .transport import TransportError

DROPPED_FRAMES = 0x018
DROPPED_RECORDS = 0x01C
SCALE_ENABLE = 0x02C

MAX_READ_WORDS = 1 << 16
HOLD_NUMBERS = 3
VERDICTS = ("agree", "input mismatch", "arithmetic mismatch", "not scored")

# Records kept for finding a held frame and the frame before it
RECENT_FRAMES = 64


class SessionError(Exception):
    """A step of the session that could not run."""


class NotScored(Exception):
    """A hold that gave no frame to check."""


@dataclass
class HoldResult:
    index: int
    number: int
    slot: Optional[int] = None
    store_frame: Optional[int] = None
    frame_number: Optional[int] = None
    input: str = "-"
    records: str = "-"
    verdict: str = "being checked"
    detail: str = ""

    @property
    def scored(self) -> bool:
        return self.verdict != "not scored"

    @property
    def disagrees(self) -> bool:
        return self.verdict in ("input mismatch", "arithmetic mismatch")


@dataclass
class SessionResult:
    folder: Path
    holds: List[HoldResult] = field(default_factory=list)
    problems: List[str] = field(default_factory=list)
    records: int = 0
    frames: int = 0
    restarts: int = 0
    dropped_map_frames: int = 0
    lost: int = 0
    gaps: int = 0
    dropped_records: Optional[int] = None
    discarded: Optional[int] = None
    seconds: float = 0.0

    @property
    def passed(self) -> bool:
        return (not self.problems and any(h.scored for h in self.holds) and
                not any(h.disagrees for h in self.holds))


def masked_words(record: Record, restarted: bool) -> List[int]:
    """Record words with the restart flag and the persistence counts cleared, unless the frame restarted."""
    words = list(record.words)
    if not restarted:
        words[2] &= ~FLAG_RESTART
        if record.type == TYPE_MAP:
            words[4:] = [w & ~0xFF00 for w in words[4:]]
    return words


def record_kind(record: Record) -> str:
    return f"map record of scale {record.scale}" if record.type == TYPE_MAP else "frame record"


def compare_hold(got: Sequence[Record], want: Sequence[Record], previous: Dict[int, Record],
                 threshold: int, source: str = "the model") -> Tuple[bool, str]:
    """Compare a held frame's records with a run of that frame alone.

    A run of one frame restarts its chain, so where the board's frame did not
    restart, its counts are checked against the chain rule applied to the
    previous frame's map records (previous, by scale), or else for their lower
    bound only, and the restart flag is left out of the word comparison.
    Returns whether the records pass and a line that says how.
    """
    if len(got) != len(want):
        return False, f"{len(got)} records, {source} gives {len(want)}"
    restarted = bool(got[-1].flags & FLAG_RESTART)
    for a, b in zip(got, want):
        x, y = masked_words(a, restarted), masked_words(b, restarted)
        if len(x) != len(y):
            return False, f"{record_kind(a)}: {len(x)} words, {source} gives {len(y)}"
        if x != y:
            index = next(i for i, (p, q) in enumerate(zip(x, y)) if p != q)
            return False, (f"{record_kind(a)}, {word_name(a, index)} (word {index}): 0x{a.words[index]:08x}, "
                           f"{source} gives 0x{b.words[index]:08x}")
    if restarted:
        return True, "restarted, counts compared whole"

    # Check the counts of a frame that continues its chain
    chained = []
    earlier = None
    for record in got[:-1]:
        if record.flags & FLAG_RESTART:
            return False, f"{record_kind(record)} restarted, its frame record not"
        prior = previous.get(record.scale)
        if prior is not None and (prior.low, prior.high) != (record.low, record.high):
            prior = None
        if prior is not None:
            chained.append(record.scale)
            earlier = prior.frame_number
        for index, word in enumerate(record.words[4:], 4):
            max_vis, count = word & 0xFF, word >> 8 & 0xFF
            if prior is not None:
                expected = min(255, (prior.words[index] >> 8 & 0xFF) + 1) if max_vis >= threshold else 0
                if count != expected:
                    return False, (f"{record_kind(record)}, {word_name(record, index)}: count {count} with max_vis "
                                   f"{max_vis}, the chain rule from frame {prior.frame_number} gives {expected}")
            elif (count == 0) != (max_vis < threshold):
                return False, (f"{record_kind(record)}, {word_name(record, index)}: count {count} with max_vis "
                               f"{max_vis} and T = {threshold}")
    maps = len(got) - 1
    if len(chained) == maps:
        return True, f"counts by the chain rule from frame {earlier}"
    if not chained:
        return True, "counts for their lower bound only, no whole map record of the frame before"
    return True, (f"counts by the chain rule on scales {', '.join(map(str, chained))}, for their lower bound "
                  f"on the others")


def identity_line(frame: Record) -> str:
    return (f"{frame.frame_number} {frame.generation} {frame.attempt} {frame.slot_field} "
            f"{int(bool(frame.flags & FLAG_RESTART))}")


def write_records(path: Path, records: Sequence[Record]) -> None:
    path.write_bytes(records_bytes(records))


class Session:
    """Run continuous mode, hold a frame now and then, read it back and score it with the model."""

    def __init__(self, device: Device, folder: str, seconds: Optional[float] = None, frames: Optional[int] = None,
                 holds: Optional[int] = None, interval_frames: Optional[int] = None,
                 interval_seconds: Optional[float] = None, hold_frames: int = 6, wait: float = 60.0,
                 poll: float = 0.05, read_words: int = MAX_READ_WORDS, model: Optional[str] = None,
                 scales_built: int = 0x1F, retries: int = 5, commit: bool = True, report: float = 10.0,
                 log: Callable[[str], None] = print) -> None:
        if seconds is None and frames is None and holds is None:
            raise ValueError("give a run limit: seconds, frames or holds")
        if interval_frames is not None and interval_seconds is not None:
            raise ValueError("give the hold interval in frames or in seconds, not both")
        if interval_frames is None and interval_seconds is None:
            interval_frames = 100
        if interval_frames is not None and interval_frames < 1:
            raise ValueError("the hold interval must be at least one frame")
        if not 1 <= read_words <= MAX_READ_WORDS:
            raise ValueError(f"words per read-back request must be 1 to {MAX_READ_WORDS}")
        if not 1 <= hold_frames <= RECENT_FRAMES // 2:
            raise ValueError(f"hold frames must be 1 to {RECENT_FRAMES // 2}")
        self.device = device
        self.folder = Path(folder)
        self.seconds = seconds
        self.frame_limit = frames
        self.hold_limit = holds
        self.interval_frames = interval_frames
        self.interval_seconds = interval_seconds
        self.hold_frames = hold_frames
        self.wait = wait
        self.poll = poll
        self.read_words = read_words
        self.model = Path(model) if model else default_model()
        self.scales_built = scales_built
        self.retries = retries
        self.commit = commit
        self.report = report
        self._log = log
        self._log_lock = threading.Lock()

        self.parameters: Dict[int, Parameters] = {}
        self.recent: Deque[Tuple[int, Record]] = deque(maxlen=RECENT_FRAMES * 6)
        self.arrived = 0
        self.number = 0
        self.jobs: List[Future] = []
        self.result = SessionResult(folder=self.folder)
        self._records_file = None
        self._last_frame_number: Optional[int] = None

    def log(self, text: str) -> None:
        with self._log_lock:
            self._log(text)

    def _step(self, text: str) -> None:
        self.log(f"session: {text}")

    # Run
    def run(self) -> SessionResult:
        self.folder.mkdir(parents=True, exist_ok=True)
        result = self.result
        started = time.monotonic()
        executor = ThreadPoolExecutor(max_workers=2)
        try:
            self._records_file = open(self.folder / "records.bin", "wb")
            self._run(executor)
        except (SessionError, SignOffError, DeviceError, TransportError, protocol.ProtocolError, RecordError,
                OSError) as error:
            result.problems.append(str(error))
        finally:
            self._finish_jobs(executor)
            if self._records_file is not None:
                self._records_file.close()
        result.seconds = time.monotonic() - started
        self._report()
        return result

    def _run(self, executor: ThreadPoolExecutor) -> None:
        device = self.device

        # Check the block and the domains
        check_block(self._read, SessionError)

        # Read the parameters and commit them, so that the values read are the ones in force
        self._step("reading the block parameters and contrast tables")
        if self._read(COMMIT) & 1:
            raise SessionError("COMMIT reads 1, so the shadow parameters are not the ones in force")
        parameters = self._read_parameters()
        if parameters.width % 3 or parameters.width * parameters.height // 3 > protocol.SLOT_WORDS:
            raise SessionError(f"FORMAT {parameters.width} x {parameters.height} does not fit a slot")
        generation = self._read(STATUS) & 0xFF
        if self.commit:
            device.write(COMMIT, 1)
            generation = (generation + 1) & 0xFF
            self._step("COMMIT <- 1, so that the parameters read are in force from the next frame")
        self.parameters[generation] = parameters
        dropped_records, dropped_frames = self._read(DROPPED_RECORDS), self._read(DROPPED_FRAMES)
        self.number = self._read(HOLD_REQUEST) & 3

        # Enter continuous mode and wait for the generation read
        if self._read(MODE) & 3 != 1:
            device.write(MODE, 1)
            self._step("MODE <- 0x0001, continuous mode")
        deadline = time.monotonic() + self.wait
        while self._read(COMMIT) & 1 or self._read(STATUS) & 0xFF != generation:
            self._collect()
            if time.monotonic() > deadline:
                raise SessionError(f"waited {self.wait} s for generation {generation} to be in force; is video "
                                   f"arriving?")
            time.sleep(self.poll)
        self._step(f"generation {generation} in force, records kept in {self.folder / 'records.bin'}")

        # Score and hold until a limit is reached
        started = time.monotonic()
        last_report = started
        self._hold_frames_mark, self._hold_time_mark = self.result.frames, started
        while not self._limit_reached(started):
            self._collect()
            now = time.monotonic()
            if self.report and now - last_report >= self.report:
                self._progress(now - started)
                last_report = now
            if self._hold_due(now):
                self._hold(executor)
                continue
            time.sleep(self.poll)

        # Release the last hold and read the counters
        self._collect()
        self._write(HOLD_REQUEST, 0)
        self._step("HOLD_REQUEST <- 0, the last held frame released")
        self.result.dropped_records = self._counter_delta(DROPPED_RECORDS, dropped_records)
        self.result.discarded = self._counter_delta(DROPPED_FRAMES, dropped_frames)

    def _counter_delta(self, address: int, before: int) -> int:
        after = self._read(address)
        if after < before:
            self._step(f"counter 0x{address:03x} went back from {before} to {after}, so the block was reset; "
                       f"its value since the reset is counted")
            return after
        return after - before

    def _limit_reached(self, started: float) -> bool:
        if self.seconds is not None and time.monotonic() - started >= self.seconds:
            return True
        if self.frame_limit is not None and self.result.frames >= self.frame_limit:
            return True
        return self.hold_limit is not None and len(self.result.holds) >= self.hold_limit

    def _hold_due(self, now: float) -> bool:
        if self.hold_limit is not None and len(self.result.holds) >= self.hold_limit:
            return False
        if self.interval_seconds is not None:
            return now - self._hold_time_mark >= self.interval_seconds
        return self.result.frames - self._hold_frames_mark >= self.interval_frames

    def _progress(self, seconds: float) -> None:
        result = self.result
        verdicts = self._verdict_counts()
        verdicts["being checked"] = sum(h.verdict == "being checked" for h in result.holds)
        self._step(f"{seconds:.1f} s, {plural(result.frames, 'frame')} scored, {plural(result.records, 'record')}, "
                   f"{self._lost()} lost, {plural(len(result.holds), 'hold')} (" +
                   ", ".join(f"{name} {count}" for name, count in verdicts.items()) + ")")

    # Link
    def _recover(self, error: Exception) -> None:
        self._step(f"link: {error}; resync")
        self.device.resync()

    def _retrying(self, action: Callable[[], Any], what: str) -> Any:
        """Run one register access again after a link error or while the core domain is in reset."""
        deadline = time.monotonic() + self.wait
        while True:
            try:
                return action()
            except CoreInReset:
                pass
            except (TransportError, protocol.ProtocolError) as error:
                self._recover(error)
            if time.monotonic() > deadline:
                raise SessionError(f"{what}: no answer within {self.wait} s")
            self._collect()
            time.sleep(self.poll)

    def _read(self, address: int) -> int:
        return self._retrying(lambda: self.device.read(address), f"read 0x{address:04x}")

    def _write(self, address: int, value: int) -> None:
        self._retrying(lambda: self.device.write(address, value) or 0, f"write 0x{address:04x}")

    # Records
    def _collect(self) -> int:
        """Read every whole record waiting in the result FIFO and keep it."""
        taken = 0
        failures = 0
        while True:
            try:
                records = self.device.result_read()
            except (TransportError, protocol.ProtocolError) as error:
                self._take(getattr(error, "records", []))
                failures += 1
                if failures > self.retries:
                    raise SessionError(f"RESULT_READ failed {failures} times in a row; last: {error}") from error
                self._recover(error)
                continue
            if not records:
                return taken
            self._take(records)
            taken += len(records)

    def _take(self, records: Sequence[Record]) -> None:
        result = self.result
        for record in records:
            self._records_file.write(word_bytes(array("I", record.words)))
            self.arrived += 1
            self.recent.append((self.arrived, record))
            result.records += 1
            if not record.is_frame:
                continue
            result.frames += 1
            result.restarts += bool(record.flags & FLAG_RESTART)
            result.dropped_map_frames += bool(record.flags & FLAG_DROPPED_MAPS)

            # Forget the parameters read once the frame count goes back, because a block reset restores every register
            if self._last_frame_number is not None and record.frame_number < self._last_frame_number:
                if self.parameters:
                    self._step(f"block frame number went back from {self._last_frame_number} to "
                               f"{record.frame_number}: the block was reset, so the parameters read no longer apply")
                self.parameters.clear()
            self._last_frame_number = record.frame_number
        self._records_file.flush()

    def _lost(self) -> int:
        return sum((got - expected) & 0xFFFF for expected, got in self.device.sequence.gaps)

    # Hold
    def _hold(self, executor: ThreadPoolExecutor) -> None:
        index = len(self.result.holds) + 1
        self.number = self.number % HOLD_NUMBERS + 1
        hold = HoldResult(index=index, number=self.number)
        self.result.holds.append(hold)

        # Mark the records before the write, because a write sent again after a cut reads records meanwhile
        mark = self.arrived
        self._write(HOLD_REQUEST, hold.number)
        self._hold_frames_mark, self._hold_time_mark = self.result.frames, time.monotonic()
        self._step(f"hold {index}: HOLD_REQUEST <- {hold.number}")
        try:
            job = self._hold_steps(hold, mark)
        except NotScored as reason:
            hold.verdict, hold.detail = "not scored", str(reason)
            self._step(f"hold {index}: not scored ({reason})")
            return
        self.jobs.append(executor.submit(self._check, *job))

    def _wait_status(self, hold: HoldResult, condition: Callable[[HoldStatus], bool], what: str) -> HoldStatus:
        deadline = time.monotonic() + self.wait
        frames = self.result.frames
        while True:
            self._collect()
            status = HoldStatus(self._read(HOLD_STATUS))
            if status.served == hold.number and status.lost:
                raise NotScored(f"lost, HOLD_STATUS 0x{status.value:08x}: {status.describe()}")
            if condition(status):
                return status
            if self.result.frames - frames >= self.hold_frames or time.monotonic() > deadline:
                raise NotScored(f"not {what} after {plural(self.result.frames - frames, 'scored frame')}, "
                                f"HOLD_STATUS 0x{status.value:08x}: {status.describe()}")
            time.sleep(self.poll)

    def _hold_steps(self, hold: HoldResult, mark: int) -> tuple:
        # Wait for the slot manager to hold a frame under this number
        status = self._wait_status(hold, lambda s: s.served == hold.number and s.held, "held")
        hold.slot, hold.store_frame = status.slot, status.frame_number
        if status.slot != status.out_slot:
            self.result.problems.append(f"hold {hold.index}: HOLD_STATUS 0x{status.value:08x} names slot "
                                        f"{status.slot} held and out slot {status.out_slot}")
        self._step(f"hold {hold.index}: held in slot {status.slot}, frame {status.frame_number} of the store")

        # Wait for the core side to show that frame scored, with its frame record ended
        deadline = time.monotonic() + self.wait
        frames = self.result.frames
        while True:
            self._collect()
            info = self._retrying(self.device.read_hold_info, "read HOLD_INFO")
            if info.valid and (info.number, info.frame_number) == (hold.number, status.frame_number):
                break
            self._wait_status(hold, lambda s: s.served == hold.number and s.held, "held")
            if self.result.frames - frames >= self.hold_frames or time.monotonic() > deadline:
                raise NotScored(f"HOLD_INFO not valid for this frame after "
                                f"{plural(self.result.frames - frames, 'scored frame')}, HOLD_INFO "
                                f"{'valid' if info.valid else 'not valid'} with number {info.number} and frame "
                                f"{info.frame_number}")
            time.sleep(self.poll)
        if info.slot != status.slot:
            self.result.problems.append(f"hold {hold.index}: HOLD_INFO names slot {info.slot}, HOLD_STATUS slot "
                                        f"{status.slot}")
        status = self._wait_status(hold, lambda s: s.served == hold.number and s.held, "held")
        if status.frame_number != hold.store_frame or status.slot != hold.slot:
            raise NotScored(f"HOLD_STATUS now names frame {status.frame_number} in slot {status.slot}")

        # Find the frame's records among those received since the request
        held = self._held_records(hold, mark)
        frame = held[-1]
        hold.frame_number = frame.frame_number
        self._step(f"hold {hold.index}: scored, HOLD_CRC 0x{info.crc:08x}, block frame {frame.frame_number}, "
                   f"generation {frame.generation}")
        parameters = self._parameters_of(frame.generation)
        if parameters is None:
            known = ", ".join(str(g) for g in sorted(self.parameters)) or "none"
            raise NotScored(f"the records name generation {frame.generation}, which is no longer in force, and the "
                            f"parameters read are those of generation {known}")
        if (frame.width, frame.height) != (parameters.width, parameters.height):
            raise NotScored(f"frame record of {frame.width} x {frame.height}, FORMAT read as "
                            f"{parameters.width} x {parameters.height}")
        if frame.flags & FLAG_DROPPED_MAPS:
            raise NotScored(f"the block dropped the map records of scale mask 0x{frame.flags & FLAG_DROPPED_MAPS:02x}")
        enabled = parameters.registers[SCALE_ENABLE] & self.scales_built & 0x1F
        scales = [r.scale for r in held[:-1]]
        if scales != [s for s in range(5) if enabled >> s & 1]:
            raise NotScored(f"map records of scales {scales} received with scales 0x{enabled:02x} enabled, so "
                            f"records were lost on the link")
        previous = self._previous_maps(frame)

        # Read the frame back, reading results between the requests
        words = self._read_back(hold, frame.width // 3 * frame.height)
        crc = zlib.crc32(word_bytes(words))
        hold.input = "agrees" if crc == info.crc else "differs"
        return hold, words, crc, info, held, previous, parameters

    def _read_parameters(self) -> Parameters:
        """The block registers and shadow contrast tables, with the records read after every scale's tables."""
        registers = {address: self._read(address) for address in PARAMETER_REGISTERS}
        tables = []
        for scale in range(5):
            steps = self._retrying(lambda: contrast.read_tables(self.device, scale), "read the contrast tables")
            tables.append(sum(steps, []))
            self._collect()
        return Parameters(registers=registers, tables=tables)

    def _in_force(self, generation: int) -> bool:
        return self._read(STATUS) & 0xFF == generation and not self._read(COMMIT) & 1

    def _parameters_of(self, generation: int) -> Optional[Parameters]:
        """The parameters of a generation, read now if that generation is still in force.

        A register read returns the shadow value, so a generation committed by
        someone else, or the reset values after a block reset, are taken from
        the shadow registers, as --no-commit does.
        """
        if generation in self.parameters:
            return self.parameters[generation]
        if not self._in_force(generation):
            return None
        parameters = self._read_parameters()
        if not self._in_force(generation):
            return None
        self.parameters[generation] = parameters
        self._step(f"generation {generation}: parameters and contrast tables read, the shadow values taken as the "
                   f"ones in force")
        return self.parameters[generation]

    def _held_records(self, hold: HoldResult, mark: int) -> List[Record]:
        deadline = time.monotonic() + self.wait
        frames = self.result.frames
        while True:
            after = [r for arrival, r in self.recent if arrival > mark and r.hold == hold.number]
            ends = [r for r in after if r.is_frame]
            if ends:
                frame = ends[0]
                return [r for r in after if r.frame_number == frame.frame_number and not r.is_frame] + [frame]
            if self.result.frames - frames >= self.hold_frames or time.monotonic() > deadline:
                raise NotScored("HOLD_INFO valid, and no frame record of this hold number arrived, so it was lost "
                                "on the link")
            time.sleep(self.poll)
            self._collect()

    def _previous_maps(self, frame: Record) -> Dict[int, Record]:
        """The map records of the block's frame before the held one, by scale."""
        if frame.flags & FLAG_RESTART:
            return {}
        wanted = (frame.frame_number - 1) & 0xFFFFFFFF
        maps = {}
        for _, record in self.recent:
            if record.type == TYPE_MAP and record.frame_number == wanted:
                maps[record.scale] = record
        return maps

    def _read_back(self, hold: HoldResult, count: int) -> array:
        words = array("I")
        commands = cuts = requests = 0
        while len(words) < count:
            offset = len(words)
            length = min(self.read_words, count - offset)
            try:
                data = self.device.clip_read(hold.slot, offset, length, retries=self.retries)
            except ClipRefused as error:
                if error.status == protocol.CLIP_NOT_HELD:
                    raise NotScored(f"lost during the read-back, CLIP_READ of slot {hold.slot} at offset {offset} "
                                    f"refused with status 9, slot not held") from error
                raise NotScored(str(error)) from error
            except (TransportError, protocol.ProtocolError, DeviceError) as error:
                raise NotScored(f"read-back stopped at offset {offset}: {error}") from error
            if data.attempt not in (None, 0):
                self.result.problems.append(f"hold {hold.index}: slot {hold.slot} read back with attempt "
                                            f"{data.attempt}, a held frame has attempt 0")
            words.extend(data.words)
            commands += data.commands
            cuts += data.cuts
            requests += 1
            self._collect()
        crc = zlib.crc32(word_bytes(words))
        cut_text = f", {plural(cuts, 'cut')} and {plural(commands, 'command')}" if cuts else ""
        self._step(f"hold {hold.index}: {count} words read back from slot {hold.slot} in "
                   f"{plural(requests, 'request')}, CRC-32 0x{crc:08x}{cut_text}")
        return words

    # Check, in a worker beside the record reads
    def _check(self, hold: HoldResult, words: array, crc: int, info: HoldInfo, held: List[Record],
               previous: Dict[int, Record], parameters: Parameters) -> None:
        folder = self.folder / f"hold-{hold.index:04d}"
        try:
            folder.mkdir(exist_ok=True)
            (folder / "frame.words").write_bytes(word_bytes(words))
            codes = words_to_codes(words)
            if sys.byteorder == "big":
                codes.byteswap()
            frames_path = folder / "frames.raw"
            frames_path.write_bytes(codes.tobytes())
            params_path = parameters.write(folder)
            write_records(folder / "records.bin", held)
            write_records(folder / "previous.bin", [previous[s] for s in sorted(previous)])
            frame = held[-1]
            want = run_model(self.model, folder, frames_path, params_path, [identity_line(frame)], "hold",
                             self.scales_built)
            agree, detail = compare_hold(held, want, previous, parameters.threshold)
            if frame.slot != hold.slot or frame.attempt != 0:
                agree, detail = False, (f"the records name slot {frame.slot} and attempt {frame.attempt}, the held "
                                        f"frame is in slot {hold.slot} with attempt 0")
        except (SignOffError, RecordError, OSError) as error:
            hold.verdict, hold.detail = "not scored", f"could not check: {error}"
            self.result.problems.append(f"hold {hold.index}: {error}")
            self._step(f"hold {hold.index}: not scored ({hold.detail})")
            return
        hold.records = "agree" if agree else "differ"
        if hold.input == "differs":
            hold.verdict = "input mismatch"
            hold.detail = f"HOLD_CRC 0x{info.crc:08x}, read-back CRC 0x{crc:08x}" + ("" if agree else f"; {detail}")
        else:
            hold.verdict = "agree" if agree else "arithmetic mismatch"
            hold.detail = detail
        (folder / "hold.txt").write_text(
            f"# hold {hold.index} of a continuous session\n"
            f"number = {hold.number}\nslot = {hold.slot}\nstore_frame = {hold.store_frame}\n"
            f"frame = {frame.frame_number}\ngeneration = {frame.generation}\n"
            f"restart = {int(bool(frame.flags & FLAG_RESTART))}\nthreshold = {parameters.threshold}\n"
            f"hold_crc = 0x{info.crc:08x}\nread_back_crc = 0x{crc:08x}\nverdict = {hold.verdict}\n"
            f"detail = {hold.detail}\n")
        if hold.verdict == "agree":
            shutil.rmtree(folder, ignore_errors=True)
        else:
            hold.detail += f"; kept in {folder}"
        self._step(f"hold {hold.index}: {hold.verdict} ({hold.detail})")

    def _finish_jobs(self, executor: ThreadPoolExecutor) -> None:
        """Wait for the checks, reading records meanwhile so that none is dropped."""
        try:
            while any(not job.done() for job in self.jobs):
                # Keep reading records unless the link or the device has already failed
                if not self.result.problems and self._records_file is not None and not self._records_file.closed:
                    self._collect()
                time.sleep(max(self.poll, 0.01))
        except (DeviceError, TransportError, protocol.ProtocolError, RecordError, OSError) as error:
            self.result.problems.append(str(error))
        executor.shutdown(wait=True)
        for job in self.jobs:
            error = job.exception()
            if error is not None:
                self.result.problems.append(f"a check stopped: {error!r}")

    # Report
    def _verdict_counts(self) -> Dict[str, int]:
        return {name: sum(h.verdict == name for h in self.result.holds) for name in VERDICTS}

    def _report(self) -> None:
        result = self.result
        for hold in result.holds:
            if hold.verdict == "being checked":
                hold.verdict, hold.detail = "not scored", hold.detail or "the check did not finish"
        result.lost = self._lost()
        result.gaps = len(self.device.sequence.gaps)
        lines = []
        if result.holds:
            lines.append("hold  number  slot       frame  input    records  verdict")
            for hold in result.holds:
                slot = "-" if hold.slot is None else str(hold.slot)
                frame = "-" if hold.frame_number is None else str(hold.frame_number)
                lines.append(f"{hold.index:4d}  {hold.number:6d}  {slot:>4s}  {frame:>10s}  {hold.input:7s}  "
                             f"{hold.records:7s}  {hold.verdict}" + (f" ({hold.detail})" if hold.detail else ""))
        dropped = "not read" if result.dropped_records is None else str(result.dropped_records)
        discarded = "not read" if result.discarded is None else str(result.discarded)
        lines.append(f"records: {result.records} received in {self.folder / 'records.bin'}, {result.lost} lost in "
                     f"{plural(result.gaps, 'sequence gap')}, {dropped} dropped (DROPPED_RECORDS)")
        lines.append(f"frames: {result.frames} scored in {result.seconds:.1f} s, {discarded} discarded "
                     f"(DROPPED_FRAMES), {result.restarts} restarted their chain, {result.dropped_map_frames} with "
                     f"map records dropped")
        lines.append("holds: " + ", ".join(f"{name} {count}" for name, count in self._verdict_counts().items()))
        lines += [f"could not check: {problem}" for problem in result.problems]
        good = sum(h.verdict == "agree" for h in result.holds)
        bad = sum(h.disagrees for h in result.holds) + len(result.problems)
        if not any(h.scored for h in result.holds):
            lines.append("could not check: no hold was scored")
            bad += 1
        lines.append(f"{good} passed, {bad} failed")
        for line in lines:
            self.log(line)
        try:
            (self.folder / "session.txt").write_text("\n".join(lines) + "\n")
        except OSError as error:
            self.log(f"session: cannot write the report: {error}")


def read_key_values(path: Path) -> Dict[str, str]:
    values = {}
    for line in path.read_text().splitlines():
        text = line.split("#", 1)[0].strip()
        if text:
            key, _, value = (part.strip() for part in text.partition("="))
            values[key] = value
    return values


def replay_hold(folder: str, model: Optional[str] = None, scales_built: int = 0x1F, model_only: bool = False,
                bench: Optional[str] = None, log: Callable[[str], None] = print) -> bool:
    """Score a kept held frame again in the model and in the block testbench, and compare with its records."""
    base = Path(folder)
    for name in ("hold.txt", "records.bin", "previous.bin", "frames.raw", "frame.words", "signoff.params"):
        if not (base / name).exists():
            raise SignOffError(f"{base / name} is missing; is {folder} a kept hold of a session?")
    info = read_key_values(base / "hold.txt")
    held = split_records(list(array_from_le((base / "records.bin").read_bytes())))
    previous = {r.scale: r for r in split_records(list(array_from_le((base / "previous.bin").read_bytes())))}
    threshold = int(info["threshold"])
    frame = held[-1]
    log(f"replay: hold {info['number']} in slot {info['slot']}, block frame {frame.frame_number}, "
        f"{'restarted' if frame.flags & FLAG_RESTART else 'continuing its chain'}")
    crc = zlib.crc32((base / "frame.words").read_bytes())
    hold_crc = int(info["hold_crc"], 16)
    log(f"replay: kept frame CRC-32 0x{crc:08x}, HOLD_CRC 0x{hold_crc:08x}" +
        ("" if crc == hold_crc else ", so the block was given another frame"))

    # Run the model on the frame alone
    model_path = Path(model) if model else default_model()
    want = run_model(model_path, base, base / "frames.raw", base / "signoff.params", [identity_line(frame)],
                     "replay", scales_built)
    model_agrees, detail = compare_hold(held, want, previous, threshold)
    log(f"replay: model {'agrees with' if model_agrees else 'differs from'} the kept records: {detail}")
    passed, failed = int(model_agrees), int(not model_agrees)
    if model_only:
        log(f"{passed} passed, {failed} failed")
        return failed == 0

    # Run the frame in the block testbench
    bench_path = Path(bench) if bench else default_bench(model_path)
    problem = ""
    if scales_built != 0x1F:
        problem = f"the block testbench builds all five scales, and the session names scales 0x{scales_built:02x}"
    elif not bench_path.exists():
        problem = f"{bench_path} is missing; build it with make block-test-build"
    rtl: List[Record] = []
    bench_passed = False
    if not problem:
        work = base / "replay"
        work.mkdir(exist_ok=True)
        shutil.copyfile(base / "frames.raw", work / "frames.raw")
        (work / "replay.case").write_text(replay_case_text(
            base / "signoff.params", 1, [0], f"hold {info['number']} of a continuous session, block frame "
                                             f"{frame.frame_number}, with the parameters that scored it"))
        bench_passed, records, seconds = run_bench(bench_path, work, log)
        log(f"replay: block testbench {'passed' if bench_passed else 'failed'} in {seconds:.1f} s")
        rtl = records or []
        if records is None:
            problem = "the block testbench wrote no transcript"
        elif sum(r.is_frame for r in rtl) != 1:
            problem = f"the block testbench sent {plural(sum(r.is_frame for r in rtl), 'frame record')} for one frame"
    if problem:
        log(f"replay: could not check: {problem}")
        log(f"{passed} passed, {failed + 3} failed")
        return False
    passed, failed = passed + int(bench_passed), failed + int(not bench_passed)

    # Compare the RTL with the model and with the kept records, leaving out the identity fields
    rtl_clear, want_clear, kept_clear = without_identity(rtl), without_identity(want), without_identity(held)
    rtl_agrees = [r.words for r in rtl_clear] == [r.words for r in want_clear]
    log(f"replay: RTL {'agrees with' if rtl_agrees else 'differs from'} the model" +
        ("" if rtl_agrees else f": {record_difference(rtl_clear, want_clear, 'the model')}"))
    board_agrees, detail = compare_hold(kept_clear, rtl_clear, previous, threshold, source="the RTL")
    log(f"replay: kept records {'agree with' if board_agrees else 'differ from'} the RTL: {detail}")
    passed, failed = passed + int(rtl_agrees) + int(board_agrees), failed + int(not rtl_agrees) + int(not board_agrees)
    if rtl_agrees and not board_agrees:
        log("replay: the RTL in the block testbench agrees with the model, so it does not reproduce the kept records")
    elif board_agrees and not model_agrees:
        log("replay: the RTL in the block testbench reproduces the kept records, and the model differs from both")
    log(f"{passed} passed, {failed} failed")
    return failed == 0
