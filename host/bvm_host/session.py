"""Continuous session with sampled sign-off."""

import datetime
import json
import shutil
import signal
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
from .device import (FPGA_ID_VALUE, HOLD_REQUEST, HOLD_STATUS, POLL_INTERVAL, RESET_COUNTS, ClipRefused, CoreInReset,
                     Device, DeviceError, HoldInfo, HoldStatus, LinkEvent)
from .records import FLAG_DROPPED_MAPS, FLAG_RESTART, TYPE_MAP, Record, RecordError, split_records
from .signoff import (COMMIT, MODE, PARAMETER_REGISTERS, STATUS, Parameters, SignOffError, apply_calibration,
                      array_from_le, check_block, default_bench, default_model, plural, record_difference,
                      records_bytes, replay_case_text, run_bench, run_model, without_identity, word_bytes, word_name,
                      words_to_codes)
from .transport import TransportError

DROPPED_FRAMES = 0x018
DROPPED_RECORDS = 0x01C
SCALE_ENABLE = 0x02C

# VIDEO_FORMAT, VIDEO_TIMING and VIDEO_RATE, which a board reset returns to 1080p60
VIDEO_REGISTERS = (0x800C, 0x8010, 0x8014)

# Log entries of the device's link events
LINK_ENTRIES = {"resync": "resync", "copy": "copy", "board reset": "epoch", "ack refused": "ack_refused"}

LOG_NAME = "session.jsonl"
LOG_FORMAT = "bvm-session-log"
LOG_VERSION = 1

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
    faults: List[str] = field(default_factory=list)
    records: int = 0
    frames: int = 0
    restarts: int = 0
    dropped_map_frames: int = 0
    lost: int = 0
    gaps: int = 0
    copies: int = 0
    resyncs: int = 0
    board_resets: int = 0
    core_resets: int = 0
    dropped_records: Optional[int] = None
    discarded: Optional[int] = None
    seconds: float = 0.0
    ended: str = "not started"

    @property
    def passed(self) -> bool:
        return (not self.problems and not self.faults and any(h.scored for h in self.holds) and
                not any(h.disagrees for h in self.holds))


class SessionLog:
    """The session log, one JSON object a line, the header first."""

    def __init__(self, path: Path, started: float) -> None:
        self.path = path
        self._started = started
        self._lock = threading.Lock()
        self._file = open(path, "w")

    def header(self, **fields: Any) -> None:
        self._line(dict(type="header", format=LOG_FORMAT, version=LOG_VERSION), fields)

    def write(self, name: str, /, **fields: Any) -> None:
        self._line(dict(type=name), fields, stamped=True)

    def _line(self, entry: Dict[str, Any], fields: Dict[str, Any], stamped: bool = False) -> None:
        # Take the time under the lock, so that the lines of the check workers keep their order
        with self._lock:
            if self._file.closed:
                return
            if stamped:
                entry["time"] = round(time.monotonic() - self._started, 3)
            entry.update(fields)
            self._file.write(json.dumps(entry, separators=(",", ":")) + "\n")
            self._file.flush()

    def close(self) -> None:
        with self._lock:
            self._file.close()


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
                 poll: float = 0.01, read_words: int = MAX_READ_WORDS, model: Optional[str] = None,
                 scales_built: int = 0x1F, retries: int = 5, commit: bool = True, report: float = 10.0,
                 calibration: Optional[str] = None, result_interval: float = POLL_INTERVAL,
                 signals: bool = True, log: Callable[[str], None] = print) -> None:
        if interval_frames is not None and interval_seconds is not None:
            raise ValueError("give the hold interval in frames or in seconds, not both")
        if interval_frames is None and interval_seconds is None:
            interval_frames = 100
        if interval_frames is not None and interval_frames < 1:
            raise ValueError("the hold interval must be at least one frame")
        if seconds is not None and seconds <= 0:
            raise ValueError("the duration must be above 0 s")
        if not 1 <= read_words <= MAX_READ_WORDS:
            raise ValueError(f"words per read-back request must be 1 to {MAX_READ_WORDS}")
        if not 1 <= hold_frames <= RECENT_FRAMES // 2:
            raise ValueError(f"hold frames must be 1 to {RECENT_FRAMES // 2}")
        if not 0 <= result_interval <= POLL_INTERVAL:
            raise ValueError(f"the result stream must be read at least every {POLL_INTERVAL} s")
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
        self.calibration = calibration
        self.result_interval = result_interval
        self.signals = signals
        self._log = log
        self._log_lock = threading.Lock()

        self.parameters: Dict[int, Parameters] = {}
        self.loaded: Optional[Parameters] = None
        self.video: Dict[int, int] = {}
        self.recent: Deque[Tuple[int, Record]] = deque(maxlen=RECENT_FRAMES * 6)
        self.arrived = 0
        self.number = 0
        self.jobs: List[Future] = []
        self.result = SessionResult(folder=self.folder)
        self.journal: Optional[SessionLog] = None
        self.stop: Optional[str] = None
        self._records_file = None
        self._started = 0.0
        self._gaps_logged = 0
        self._reset_counts = 0
        self._board_reset_seen = False
        self._dropped_last = 0
        self._discarded_last = 0

    def log(self, text: str) -> None:
        with self._log_lock:
            self._log(text)

    def _step(self, text: str) -> None:
        self.log(f"session: {text}")

    def _journal(self, name: str, /, **fields: Any) -> None:
        if self.journal is not None:
            self.journal.write(name, **fields)

    def _fault(self, text: str) -> None:
        self.result.faults.append(text)
        self._journal("fault", text=text)
        self._step(f"fault: {text}")

    # Run
    def run(self) -> SessionResult:
        self.folder.mkdir(parents=True, exist_ok=True)
        result = self.result
        self._started = started = time.monotonic()
        executor = ThreadPoolExecutor(max_workers=2)
        handlers = self._catch_signals()
        try:
            self._records_file = open(self.folder / "records.bin", "wb")
            self.journal = SessionLog(self.folder / LOG_NAME, started)
            self._run(executor)
        except (SessionError, SignOffError, DeviceError, TransportError, protocol.ProtocolError, RecordError,
                OSError) as error:
            result.problems.append(str(error))
            result.ended = f"stopped by an error after {time.monotonic() - started:.1f} s"
        finally:
            self._finish_jobs(executor)
            self.device.on_event = None
            for number, handler in handlers.items():
                signal.signal(number, handler)
            if self._records_file is not None:
                self._records_file.close()
        result.seconds = time.monotonic() - started
        self._report()
        if self.journal is not None:
            self.journal.close()
        return result

    def _catch_signals(self) -> Dict[int, Any]:
        """End the session cleanly on the first SIGINT or SIGTERM, and at once on a second one."""
        if not self.signals or threading.current_thread() is not threading.main_thread():
            return {}
        return {number: signal.signal(number, self._on_signal) for number in (signal.SIGINT, signal.SIGTERM)}

    def _on_signal(self, number: int, frame: Any) -> None:
        if self.stop is not None:
            raise KeyboardInterrupt
        self.stop = signal.Signals(number).name

    def _run(self, executor: ThreadPoolExecutor) -> None:
        device = self.device

        # Open the link and start the log, ahead of any read of the result stream
        if not device.opened:
            device.open()
        self.journal.header(started=datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
                            folder=str(self.folder), protocol_version=device.version, fpga_id=FPGA_ID_VALUE,
                            options=self._options())
        device.on_event = self._link_event
        self._reset_counts = self._read(RESET_COUNTS)
        if device.timeout > POLL_INTERVAL:
            self._step(f"note: the time-out of {device.timeout:g} s is longer than the POLL interval of "
                       f"{POLL_INTERVAL * 1000:g} ms, so a lost response can hold records past their "
                       f"acknowledgement budget")

        # Apply the calibration before anything else
        if self.calibration is not None:
            apply_calibration(device, self.calibration, SessionError)
            self._step(f"calibration {self.calibration} applied")
            self._journal("calibration", file=str(self.calibration))

        # Check the block and the domains
        check_block(self._read, SessionError)

        # Read the parameters and commit them, so that the values read are the ones in force
        self._step("reading the block parameters and contrast tables")
        if self._read(COMMIT) & 1:
            raise SessionError("COMMIT reads 1, so the shadow parameters are not the ones in force")
        parameters = self._read_parameters()
        if parameters.width % 3 or parameters.width * parameters.height // 3 > protocol.SLOT_WORDS:
            raise SessionError(f"FORMAT {parameters.width} x {parameters.height} does not fit a slot")
        self.loaded = parameters
        self.video = {address: self._read(address) for address in VIDEO_REGISTERS}
        generation = self._read(STATUS) & 0xFF
        if self.commit:
            self._write(COMMIT, 1)
            generation = (generation + 1) & 0xFF
            self._step("COMMIT <- 1, so that the parameters read are in force from the next frame")
        self.parameters[generation] = parameters
        self._dropped_last, self._discarded_last = self._read(DROPPED_RECORDS), self._read(DROPPED_FRAMES)
        self.result.dropped_records = self.result.discarded = 0
        self.number = self._read(HOLD_REQUEST) & 3

        # Enter continuous mode and wait for the generation read
        if self._read(MODE) & 3 != 1:
            self._write(MODE, 1)
            self._step("MODE <- 0x0001, continuous mode")
        deadline = time.monotonic() + self.wait
        while self._read(COMMIT) & 1 or self._read(STATUS) & 0xFF != generation:
            self._collect()
            if time.monotonic() > deadline:
                raise SessionError(f"waited {self.wait} s for generation {generation} to be in force; is video "
                                   f"arriving?")
            self._pause()
        self._step(f"generation {generation} in force, records kept in {self.folder / 'records.bin'} and "
                   f"{self.folder / LOG_NAME}")
        self._journal("start", generation=generation, mode=1, reset_counts=self._reset_counts, epoch=device.epoch)

        # Score and hold until a limit is reached or the session is stopped
        started = time.monotonic()
        last_report = started
        self._hold_frames_mark, self._hold_time_mark = self.result.frames, started
        while not self._limit_reached(started):
            self._collect()
            self._watch()
            now = time.monotonic()
            if self.report and now - last_report >= self.report:
                self._progress(now - started)
                last_report = now
            if self._hold_due(now):
                self._hold(executor)
                continue
            self._pause()
        self.result.ended = self._ending(started)
        self._step(f"ended: {self.result.ended}")

        # Release the last hold, read the counters and free the records received
        self._collect()
        self._write(HOLD_REQUEST, 0)
        self._step("HOLD_REQUEST <- 0, the last held frame released")
        self._watch()
        device.acknowledge()

    def _options(self) -> Dict[str, Any]:
        return dict(duration=self.seconds, frames=self.frame_limit, holds=self.hold_limit,
                    hold_every=self.interval_frames, interval_seconds=self.interval_seconds,
                    hold_frames=self.hold_frames, read_words=self.read_words, commit=self.commit,
                    calibration=self.calibration, result_interval=self.result_interval, timeout=self.device.timeout)

    def _limit_reached(self, started: float) -> bool:
        if self.stop is not None:
            return True
        if self.seconds is not None and time.monotonic() - started >= self.seconds:
            return True
        if self.frame_limit is not None and self.result.frames >= self.frame_limit:
            return True
        return self.hold_limit is not None and len(self.result.holds) >= self.hold_limit

    def _ending(self, started: float) -> str:
        seconds = time.monotonic() - started
        if self.stop is not None:
            return f"stopped by {self.stop} after {seconds:.1f} s"
        if self.seconds is not None and seconds >= self.seconds:
            return f"duration of {self.seconds:g} s reached"
        if self.frame_limit is not None and self.result.frames >= self.frame_limit:
            return f"{plural(self.frame_limit, 'frame')} scored"
        return f"{plural(len(self.result.holds), 'hold')} requested"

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
        self._journal("progress", frames=result.frames, records=result.records, lost=self._lost(),
                      holds=len(result.holds), faults=len(result.faults), resyncs=result.resyncs)

    def _pause(self) -> None:
        time.sleep(min(self.poll, self.result_interval))

    def _stopping(self) -> None:
        if self.stop is not None:
            raise NotScored(f"the session was stopped by {self.stop}")
        if self._board_reset_seen:
            raise NotScored("a board reset was seen in the result stream")

    # Link
    def _link_event(self, event: LinkEvent) -> None:
        self._journal(LINK_ENTRIES[event.kind], detail=event.detail, **event.data)
        if event.kind == "resync":
            self.result.resyncs += 1
            self._step(f"link: {event.detail}")
        elif event.kind == "copy":
            self.result.copies += 1
        elif event.kind == "board reset":
            self._board_reset_seen = True
            self._step(f"link: {event.detail}")
        elif event.kind == "ack refused":
            self._fault(event.detail)

    def _retrying(self, action: Callable[[], Any], what: str) -> Any:
        """Run one register access, reading the result stream first when it is due, and again while the core
        domain is in reset.

        The device resends a lost register command by itself. A read that
        could not be resent (ResponseLost) is made again whole.
        """
        deadline = time.monotonic() + self.wait
        while True:
            if self.device.last_poll is None or time.monotonic() - self.device.last_poll >= self.result_interval:
                self._collect()
            try:
                return action()
            except CoreInReset:
                pass
            except (TransportError, protocol.ProtocolError) as error:
                self._step(f"link: {what}: {error}")
            if time.monotonic() > deadline:
                raise SessionError(f"{what}: no answer within {self.wait} s")
            self._pause()

    def _read(self, address: int) -> int:
        return self._retrying(lambda: self.device.read(address), f"read 0x{address:04x}")

    def _write(self, address: int, value: int) -> None:
        self._retrying(lambda: self.device.write(address, value) or 0, f"write 0x{address:04x}")

    # Resets
    def _watch(self) -> None:
        """Tell a board reset from a core reset by RESET_COUNTS, load the parameters again, and count drops."""
        while True:
            counts = self._read(RESET_COUNTS)
            before = self._reset_counts
            board = (counts - before) & 0xFF
            core = (counts >> 8) - (before >> 8) & 0xFF
            if not board and not core:
                break
            self._reset_counts = counts
            kind = "board" if board else "core"
            if board:
                self.result.board_resets += board
            else:
                self.result.core_resets += core
            self._journal(f"{kind}_reset", reset_counts_before=before, reset_counts=counts, epoch=self.device.epoch)
            self._step(f"{kind} reset seen, RESET_COUNTS 0x{before:04x} -> 0x{counts:04x}; loading the parameters "
                       f"and contrast tables again")
            self._dropped_last = self._discarded_last = 0
            self._after_reset(kind == "board")

        # Count the drops since the last read, from 0 after a reset
        dropped = self._read(DROPPED_RECORDS)
        more = dropped - self._dropped_last if dropped >= self._dropped_last else dropped
        if more:
            self.result.dropped_records = (self.result.dropped_records or 0) + more
            self._fault(f"the block dropped {plural(more, 'record')} for lack of room (DROPPED_RECORDS "
                        f"{self._dropped_last} -> {dropped})")
        self._dropped_last = dropped
        discarded = self._read(DROPPED_FRAMES)
        self.result.discarded = (self.result.discarded or 0) + (discarded - self._discarded_last
                                                                if discarded >= self._discarded_last else discarded)
        self._discarded_last = discarded

        # A new epoch only ends a hold early, because RESET_COUNTS tells which reset it was
        self._board_reset_seen = False

    def _after_reset(self, board: bool) -> None:
        self.parameters.clear()
        if board:
            self.number = 0
            for address, value in self.video.items():
                self._write(address, value)
        self._reload("board reset" if board else "core reset")
        if self._read(MODE) & 3 != 1:
            self._write(MODE, 1)
            self._step("MODE <- 0x0001, continuous mode again")

    def _reload(self, cause: str) -> None:
        """Write the parameters and tables of the session again, read them back and commit them."""
        loaded = self.loaded
        deadline = time.monotonic() + self.wait
        while self._read(COMMIT) & 1:
            if time.monotonic() > deadline:
                raise SessionError(f"COMMIT still reads 1 {self.wait} s after the {cause}")
            self._pause()
        for address, value in loaded.registers.items():
            self._write(address, value)
        for scale, table in enumerate(loaded.tables):
            self._write(contrast.CONTRAST_ADDR, contrast.address(scale))
            for value in table:
                self._write(contrast.CONTRAST_DATA, value)

        # Read back the shadow values, then arm the commit
        back = self._read_parameters()
        differences = [f"0x{address:03x} reads 0x{back.registers[address]:x}, 0x{value:x} written"
                       for address, value in loaded.registers.items() if back.registers[address] != value]
        for scale, (written, read) in enumerate(zip(loaded.tables, back.tables)):
            wrong = [index for index, (a, b) in enumerate(zip(written, read)) if a != b]
            if wrong:
                differences.append(f"contrast table of scale {scale}: {len(wrong)} of 4096 entries differ, the "
                                   f"first at step {wrong[0] // contrast.TABLE_SIZE + 1} entry "
                                   f"{wrong[0] % contrast.TABLE_SIZE}")
        if self._read(RESET_COUNTS) != self._reset_counts:
            self._journal("reload", cause=cause, generation=None, equal=None, differences=[], interrupted=True)
            self._step(f"another reset came during the load after the {cause}, so the load is made again")
            return
        generation = (self._read(STATUS) + 1) & 0xFF
        self._write(COMMIT, 1)
        self.parameters[generation] = loaded
        self._journal("reload", cause=cause, generation=generation, equal=not differences, differences=differences)
        if differences:
            self._fault(f"after the {cause} the parameters read back differ from those written: " +
                        "; ".join(differences))
        else:
            self._step(f"parameters and contrast tables loaded again after the {cause} and read back equal, "
                       f"generation {generation} armed")

    # Records
    def _collect(self) -> int:
        """Read every whole record waiting in the result FIFO and keep it."""
        taken = 0
        failures = 0
        while True:
            try:
                records = self.device.result_read()
            except TransportError as error:
                failures += 1
                if failures > self.retries:
                    raise SessionError(f"RESULT_READ failed {failures} times in a row; last: {error}") from error
                self._step(f"link: RESULT_READ: {error}")
                continue
            except RecordError as error:
                self._take(getattr(error, "records", []))
                raise
            self._take(records)
            if not records:
                return taken
            taken += len(records)

    def _take(self, records: Sequence[Record]) -> None:
        result = self.result
        gaps = self.device.sequence.gaps
        ends = {got: expected for expected, got in gaps[self._gaps_logged:]}
        self._gaps_logged = len(gaps)
        for record in records:
            if record.sequence in ends:
                expected = ends.pop(record.sequence)
                missing = (record.sequence - expected) & 0xFFFF
                self._journal("gap", expected=expected, received=record.sequence, missing=missing)
                self._fault(f"sequence gap: {plural(missing, 'record')} lost before record {record.sequence}")
            self._records_file.write(word_bytes(array("I", record.words)))
            self._journal("record", sequence=record.sequence, epoch=self.device.epoch,
                          kind="frame" if record.is_frame else "map", scale=None if record.is_frame else record.scale,
                          frame=record.frame_number, generation=record.generation, attempt=record.attempt,
                          slot=record.slot, hold=record.hold, flags=record.flags, words=record.words)
            self.arrived += 1
            self.recent.append((self.arrived, record))
            result.records += 1
            if not record.is_frame:
                continue
            result.frames += 1
            result.restarts += bool(record.flags & FLAG_RESTART)
            if record.flags & FLAG_DROPPED_MAPS:
                result.dropped_map_frames += 1
                self._fault(f"frame {record.frame_number} (record {record.sequence}): the block dropped its map "
                            f"records of scale mask 0x{record.flags & FLAG_DROPPED_MAPS:02x}")
        self._records_file.flush()

    def _lost(self) -> int:
        return self.device.sequence.missing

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
        self._journal("hold_request", index=index, number=hold.number)
        try:
            job = self._hold_steps(hold, mark)
        except NotScored as reason:
            hold.verdict, hold.detail = "not scored", str(reason)
            self._step(f"hold {index}: not scored ({reason})")
            self._journal_hold(hold)
            return
        self.jobs.append(executor.submit(self._check, *job))

    def _wait_status(self, hold: HoldResult, condition: Callable[[HoldStatus], bool], what: str) -> HoldStatus:
        deadline = time.monotonic() + self.wait
        frames = self.result.frames
        while True:
            self._collect()
            self._stopping()
            status = HoldStatus(self._read(HOLD_STATUS))
            if status.served == hold.number and status.lost:
                raise NotScored(f"lost, HOLD_STATUS 0x{status.value:08x}: {status.describe()}")
            if condition(status):
                return status
            if self.result.frames - frames >= self.hold_frames or time.monotonic() > deadline:
                raise NotScored(f"not {what} after {plural(self.result.frames - frames, 'scored frame')}, "
                                f"HOLD_STATUS 0x{status.value:08x}: {status.describe()}")
            self._pause()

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
            self._pause()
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
        """The block registers and shadow contrast tables.

        Each scale's 4,096 entries are read in four parts, each from its own
        CONTRAST_ADDR write, so that the result stream is read between them
        and a part whose response is lost is read again from its start.
        """
        registers = {address: self._read(address) for address in PARAMETER_REGISTERS}
        tables = []
        for scale in range(5):
            table: List[int] = []
            for start in range(0, contrast.STEPS * contrast.TABLE_SIZE, contrast.TABLE_SIZE):
                address = contrast.address(scale) + start

                def part(address: int = address) -> List[int]:
                    self.device.write(contrast.CONTRAST_ADDR, address)
                    return self.device.read_repeat(contrast.CONTRAST_DATA, contrast.TABLE_SIZE)

                table += [value & 0xFFFF for value in self._retrying(part, "read the contrast tables")]
            tables.append(table)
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
            self._pause()
            self._collect()
            self._stopping()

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
            self._stopping()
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
            self._journal_hold(hold)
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
        self._journal_hold(hold)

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
    def _journal_hold(self, hold: HoldResult) -> None:
        self._journal("hold", index=hold.index, number=hold.number, slot=hold.slot, store_frame=hold.store_frame,
                      frame=hold.frame_number, input=hold.input, records=hold.records, verdict=hold.verdict,
                      detail=hold.detail)

    def _verdict_counts(self) -> Dict[str, int]:
        return {name: sum(h.verdict == name for h in self.result.holds) for name in VERDICTS}

    def _report(self) -> None:
        result = self.result
        for hold in result.holds:
            if hold.verdict == "being checked":
                hold.verdict, hold.detail = "not scored", hold.detail or "the check did not finish"
                self._journal_hold(hold)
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
        copies = f"{result.copies} {'copy' if result.copies == 1 else 'copies'}"
        lines.append(f"link: {plural(result.resyncs, 'resync')}, {copies} dropped, "
                     f"{plural(result.board_resets, 'board reset')}, {plural(result.core_resets, 'core reset')}")
        lines.append(f"ended: {result.ended}, log in {self.folder / LOG_NAME} ({LOG_FORMAT} version {LOG_VERSION})")
        lines += [f"fault: {fault}" for fault in result.faults]
        lines += [f"could not check: {problem}" for problem in result.problems]
        good = sum(h.verdict == "agree" for h in result.holds)
        bad = sum(h.disagrees for h in result.holds) + len(result.problems) + len(result.faults)
        if not any(h.scored for h in result.holds):
            lines.append("could not check: no hold was scored")
            bad += 1
        lines.append(f"{good} passed, {bad} failed")
        for line in lines:
            self.log(line)
        self._journal("summary", records=result.records, lost=result.lost, gaps=result.gaps, copies=result.copies,
                      dropped_records=result.dropped_records, frames=result.frames, discarded=result.discarded,
                      restarts=result.restarts, dropped_map_frames=result.dropped_map_frames,
                      resyncs=result.resyncs, board_resets=result.board_resets, core_resets=result.core_resets,
                      holds=self._verdict_counts(), faults=result.faults, problems=result.problems,
                      ended=result.ended, seconds=round(result.seconds, 3), passed=good, failed=bad)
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
