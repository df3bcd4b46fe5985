"""Clip sign-off."""

import os
import subprocess
import sys
import time
import zlib
from array import array
from dataclasses import dataclass, field
from pathlib import Path
from typing import Callable, Dict, List, Optional, Sequence, Tuple

from . import contrast, protocol
from .device import ClipData, Device, DeviceError, InputEntry
from .records import FLAG_DROPPED_MAPS, FLAG_RESTART, TYPE_MAP, Record, RecordError, split_records
from .transport import TransportError

BLOCK_ID = 0x000
RECORD_VERSION = 0x004
COMMIT = 0x00C
STATUS = 0x010
FORMAT = 0x028
SCALE_ENABLE = 0x02C
PERCENTILE = 0x030
PERCENTILE2 = 0x038
PERSIST_THRESHOLD = 0x03C
DECIM_SHIFT = 0x0A0
MODE = 0x8004
STORE_STATUS = 0x802C
DOMAIN_STATUS = 0x8030

BLOCK_ID_VALUE = 0x42564D01
SCALES = 5
STAGES = 4

PARAMETER_REGISTERS = ([FORMAT, SCALE_ENABLE, PERCENTILE, PERCENTILE2, PERSIST_THRESHOLD] +
                       [0x040 + 4 * s for s in range(SCALES)] + [0x060 + 4 * s for s in range(SCALES)] +
                       [base + 8 * k for k in range(STAGES) for base in (0x080, 0x084)] + [DECIM_SHIFT])

REPOSITORY = Path(__file__).resolve().parents[2]


class SignOffError(Exception):
    """A step of the sign-off that could not run."""


def plural(count: int, noun: str) -> str:
    if count == 1:
        return f"{count} {noun}"
    return f"{count} {noun}" + ("es" if noun.endswith(("s", "sh", "ch", "x")) else "s")


def default_model() -> Path:
    build = os.environ.get("BVM_MODEL_BUILD")
    return Path(build) / "bvm_model" if build else REPOSITORY / "build" / "model" / "bvm_model"


@dataclass
class StoreStatus:
    value: int

    @property
    def mode(self) -> int:
        return self.value & 3

    @property
    def complete(self) -> bool:
        return bool(self.value >> 2 & 1)

    @property
    def replay_finished(self) -> bool:
        return bool(self.value >> 3 & 1)

    @property
    def attempt(self) -> int:
        return self.value >> 8 & 0xFF

    @property
    def recorded(self) -> int:
        return self.value >> 16 & 0x1F

    @property
    def passes(self) -> int:
        return self.value >> 26 & 0x3F

    def describe(self) -> str:
        return (f"mode {self.mode}, clip {'complete' if self.complete else 'not complete'}, "
                f"replay {'finished' if self.replay_finished else 'running'}, attempt {self.attempt}, "
                f"{self.recorded} slots recorded, {self.passes} passes")


@dataclass
class Parameters:
    """Block registers and shadow contrast tables, as read."""

    registers: Dict[int, int]
    tables: List[List[int]]

    @property
    def width(self) -> int:
        return self.registers[FORMAT] & 0xFFFF

    @property
    def height(self) -> int:
        return self.registers[FORMAT] >> 16

    @property
    def threshold(self) -> int:
        return self.registers[PERSIST_THRESHOLD] & 0xFF

    def params_text(self) -> str:
        """The parameter file of bvm_model, with a four-step table file per scale."""
        registers = self.registers
        lines = [f"width = {self.width}", f"height = {self.height}",
                 f"scale_enable = 0x{registers[SCALE_ENABLE] & 0x1F:02x}",
                 f"percentile = {registers[PERCENTILE] & 0xFFFF}",
                 f"percentile2 = {registers[PERCENTILE2] & 0xFFFF}",
                 f"persist_threshold = {self.threshold}"]
        for s in range(SCALES):
            lines.append(f"grad_threshold{s} = {registers[0x040 + 4 * s] & 0x1FFF}")
            lines.append(f"scale_weight{s} = {registers[0x060 + 4 * s] & 0xFF}")
        for k in range(STAGES):
            for name, base in (("decim_h", 0x080), ("decim_v", 0x084)):
                taps = registers[base + 8 * k]
                lines.append(f"{name}{k} = " + ", ".join(str(taps >> 8 * i & 0xFF) for i in range(4)))
            lines.append(f"decim_shift{k} = {registers[DECIM_SHIFT] >> 4 * k & 0xF}")
        lines += [f"contrast{s} = contrast{s}.txt" for s in range(SCALES)]
        return "\n".join(lines) + "\n"

    def write(self, folder: Path) -> Path:
        for s, table in enumerate(self.tables):
            steps = [table[k * contrast.TABLE_SIZE:(k + 1) * contrast.TABLE_SIZE] for k in range(contrast.STEPS)]
            (folder / f"contrast{s}.txt").write_text(f"# shadow contrast tables of scale {s}\n" +
                                                     contrast.format_tables(steps))
        path = folder / "signoff.params"
        path.write_text("# block parameters read for the sign-off\n" + self.params_text())
        return path



def apply_calibration(device: Device, path: str, error: type) -> None:
    """Apply a calibration file of the bring-up commands, raising error where the tool cannot."""
    if not Path(path).is_file():
        raise error(f"calibration file {path} does not exist")
    try:
        from . import bringup
    except ImportError as missing:
        raise error(f"--calibration needs bvm_host.bringup, which this tool does not have ({missing})") from missing
    apply = getattr(bringup, "apply_calibration", None)
    if apply is None:
        raise error("--calibration needs bringup.apply_calibration, which this tool does not have")
    failures = tuple(kind for kind in (getattr(bringup, "BringupError", None), ValueError, OSError) if kind)
    try:
        apply(device, path)
    except failures as failure:
        raise error(f"calibration {path}: {failure}") from failure


def check_block(read: Callable[[int], int], error: type) -> None:
    """Raise error unless the block answers, writes format 2 and no domain is in reset."""
    if read(BLOCK_ID) != BLOCK_ID_VALUE:
        raise error("BLOCK_ID does not read 0x42564d01")
    version = read(RECORD_VERSION)
    if version != 2:
        raise error(f"RECORD_VERSION reads {version}; the model writes version 2")
    domains = read(DOMAIN_STATUS)
    if domains & 7 or not domains & 8:
        raise error(f"DOMAIN_STATUS reads 0x{domains:x}: a domain is in reset or the SDRAM is not initialized")

def read_parameters(device: Device) -> Parameters:
    registers = {address: device.read(address) for address in PARAMETER_REGISTERS}
    tables = [sum(contrast.read_tables(device, s), []) for s in range(SCALES)]
    return Parameters(registers=registers, tables=tables)


@dataclass
class FrameRecords:
    """The map records and the frame record of one scored frame, in arrival order."""

    records: List[Record]

    @property
    def frame(self) -> Record:
        return self.records[-1]

    @property
    def slot(self) -> int:
        return self.frame.slot

    @property
    def restarted(self) -> bool:
        return bool(self.frame.flags & FLAG_RESTART)

    def identity(self) -> str:
        frame = self.frame
        return f"{frame.frame_number} {frame.generation} {frame.attempt} {frame.slot_field} {int(self.restarted)}"


def group_frames(records: Sequence[Record]) -> List[FrameRecords]:
    """Group records by frame. Map records whose frame record never came are left out."""
    frames: List[FrameRecords] = []
    waiting: List[Record] = []
    for record in records:
        if waiting and waiting[-1].frame_number != record.frame_number:
            waiting = []
        waiting.append(record)
        if record.is_frame:
            frames.append(FrameRecords(records=waiting))
            waiting = []
    return frames


def consecutive(records: Sequence[Record]) -> bool:
    return all(b.sequence == (a.sequence + 1) & 0xFFFF for a, b in zip(records, records[1:]))


def find_passes(frames: Sequence[FrameRecords], attempt: int) -> Tuple[List[List[FrameRecords]], int, bool]:
    """Complete replay passes of an attempt, the passes broken, and whether the last one is still open.

    A pass holds the frames of slots 0 to 19 in order with no record lost
    between its first record and its last. The last pass is open while its
    frames so far follow each other, because its later records may still be
    on their way.
    """
    passes: List[List[FrameRecords]] = []
    broken = 0
    current: Optional[List[FrameRecords]] = None
    for frame in frames:
        if frame.frame.attempt != attempt:
            continue
        if frame.slot == 0:
            if current is not None:
                broken += 1
            current = [frame]
        elif current is not None and frame.slot == len(current):
            current.append(frame)
        elif current is not None:
            broken += 1
            current = None
        if current is not None and len(current) == protocol.CLIP_SLOTS:
            records = [r for f in current for r in f.records]
            if consecutive(records):
                passes.append(current)
            else:
                broken += 1
            current = None
    return passes, broken, current is not None


def words_to_codes(words: Sequence[int]) -> array:
    """The three 10-bit codes of each store word, first in bits 9:0."""
    codes = array("H", bytes(6 * len(words)))
    for i in range(3):
        codes[i::3] = array("H", (w >> 10 * i & 0x3FF for w in words))
    return codes


def word_bytes(words: array) -> bytes:
    little = array("I", words)
    if sys.byteorder == "big":
        little.byteswap()
    return little.tobytes()


def run_model(model: Path, folder: Path, frames_path: Path, params_path: Path, identities: Sequence[str],
              name: str, scales_built: int) -> List[Record]:
    """Run bvm_model over the frames with one identity line a frame, and read its records."""
    identity_path = folder / f"identity-{name}.txt"
    identity_path.write_text("# frame number, generation, attempt, slot, restart\n" + "\n".join(identities) + "\n")
    output = folder / f"model-{name}.bin"
    if not model.exists():
        raise SignOffError(f"{model} is missing; build it with make model-tools or give --model")
    command = [str(model), "--params", str(params_path), "--frames", str(frames_path), "--identity",
               str(identity_path), "--scales-built", f"0x{scales_built:x}", "-o", str(output)]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0:
        raise SignOffError(f"bvm_model failed ({run.returncode}): {run.stderr.strip()}")
    data = output.read_bytes()
    return split_records(list(array_from_le(data)))


def array_from_le(data: bytes) -> array:
    words = array("I")
    words.frombytes(data)
    if sys.byteorder == "big":
        words.byteswap()
    return words


def records_bytes(records: Sequence[Record]) -> bytes:
    return word_bytes(array("I", [w for r in records for w in r.words]))


def first_difference(got: Sequence[Record], want: Sequence[Record]) -> str:
    if len(got) != len(want):
        return f"{len(got)} records, the model gives {len(want)}"
    for a, b in zip(got, want):
        if a.words == b.words:
            continue
        kind = f"map record of scale {a.scale}" if a.type == TYPE_MAP else "frame record"
        if len(a.words) != len(b.words):
            return f"{kind}: {len(a.words)} words, the model gives {len(b.words)}"
        word = next(i for i, (x, y) in enumerate(zip(a.words, b.words)) if x != y)
        return f"{kind}, word {word}: 0x{a.words[word]:08x}, the model gives 0x{b.words[word]:08x}"
    return "none"


def counts_carried(got: FrameRecords, want: Sequence[Record], previous: Optional[FrameRecords],
                   threshold: int) -> bool:
    """True when the records equal the model's except for persistence counts that follow the count rule
    from the block's own previous maps."""
    if len(got.records) != len(want) or got.frame.words != want[-1].words:
        return False
    before = {r.scale: r for r in previous.records[:-1]} if previous is not None else {}
    for record, model in zip(got.records[:-1], want[:-1]):
        if len(record.words) != len(model.words) or record.words[:4] != model.words[:4]:
            return False
        if any((a ^ b) & ~0xFF00 for a, b in zip(record.words[4:], model.words[4:])):
            return False
        prior = before.get(record.scale)
        for index, word in enumerate(record.words[4:]):
            max_vis, count = word & 0xFF, word >> 8 & 0xFF
            if max_vis < threshold:
                expected = 0
            elif got.restarted:
                expected = 1
            elif prior is None:
                return False
            else:
                expected = min(255, (prior.words[4 + index] >> 8 & 0xFF) + 1)
            if count != expected:
                return False
    return True


@dataclass
class SlotResult:
    pass_number: int
    slot: int
    frame_number: int
    input: str
    records: str
    verdict: str
    detail: str = ""

    @property
    def good(self) -> bool:
        return self.verdict in ("agree", "agree with carried counts")


@dataclass
class SignOffResult:
    folder: Path
    attempt: int = 0
    slots: List[SlotResult] = field(default_factory=list)
    problems: List[str] = field(default_factory=list)
    words_read: int = 0
    usb_words: int = 0
    seconds: float = 0.0
    usb_cycles: Optional[int] = None

    @property
    def passed(self) -> bool:
        return not self.problems and len(self.slots) > 0 and all(s.good for s in self.slots)


def input_verdict(entry: Optional[InputEntry], attempt: int, slot: int, crc: int) -> Tuple[str, str]:
    if entry is None:
        return "not in table", "the input CRC table holds the last pass only"
    if not entry.valid:
        return "unchecked", f"INPUT_INFO_{slot} is not valid"
    if entry.slot != slot or entry.attempt != attempt:
        return "unchecked", f"INPUT_INFO_{slot} names slot {entry.slot} of attempt {entry.attempt}"
    if entry.crc != crc:
        return "differs", f"input CRC 0x{entry.crc:08x}, read-back CRC 0x{crc:08x}"
    return "agrees", ""


def classify(input_state: str, exact: bool, carried: bool) -> str:
    if input_state == "differs":
        return "input mismatch"
    if exact:
        return "agree" if input_state in ("agrees", "not in table") else "not checked"
    if carried and input_state == "agrees":
        return "agree with carried counts"
    if input_state == "agrees":
        return "arithmetic mismatch"
    return "mismatch, input not checked"


def compare_pass(pass_number: int, frames: Sequence[FrameRecords], model_records: Sequence[Record],
                 table: Optional[Sequence[InputEntry]], crcs: Sequence[int], attempt: int,
                 threshold: int) -> List[SlotResult]:
    by_frame: Dict[int, List[Record]] = {}
    for record in model_records:
        by_frame.setdefault(record.frame_number, []).append(record)

    results = []
    disturbed = False
    for index, frame in enumerate(frames):
        want = by_frame.get(frame.frame.frame_number, [])
        exact = [r.words for r in frame.records] == [r.words for r in want]
        if frame.restarted:
            disturbed = False
        carried = not exact and disturbed and counts_carried(frame, want, frames[index - 1] if index else None,
                                                             threshold)
        entry = table[frame.slot] if table is not None else None
        input_state, input_detail = input_verdict(entry, attempt, frame.slot, crcs[frame.slot])
        verdict = classify(input_state, exact, carried)
        detail = "; ".join(text for text in (input_detail, "" if exact else first_difference(frame.records, want))
                           if text)
        if verdict == "agree with carried counts":
            detail = "counts follow the block's earlier maps"

        # A frame whose map records did not fit the result FIFO cannot be compared whole
        dropped = frame.frame.flags & FLAG_DROPPED_MAPS
        if dropped and input_state != "differs":
            verdict = "not checked"
            detail = f"the block dropped the map records of scale mask 0x{dropped:02x}"
        results.append(SlotResult(pass_number, frame.slot, frame.frame.frame_number, input_state, "agree" if exact else "differ", verdict,
                                  detail))
        disturbed = disturbed or verdict != "agree"
    return results


class SignOff:
    """Record a clip, read it back, and score it with the model."""

    def __init__(self, device: Device, folder: str, passes: int = 1, wait: float = 120.0, poll: float = 0.05,
                 model: Optional[str] = None, scales_built: int = 0x1F, retries: int = 5, commit: bool = True,
                 calibration: Optional[str] = None, log: Callable[[str], None] = print) -> None:
        if not 1 <= passes <= 63:
            raise ValueError(f"passes {passes} outside 1..63")
        self.device = device
        self.folder = Path(folder)
        self.passes = passes
        self.wait = wait
        self.poll = poll
        self.model = Path(model) if model else default_model()
        self.scales_built = scales_built
        self.retries = retries
        self.commit = commit
        self.calibration = calibration
        self.log = log
        self.records: List[Record] = []

    def run(self) -> SignOffResult:
        self.folder.mkdir(parents=True, exist_ok=True)
        result = SignOffResult(folder=self.folder)
        try:
            self._run(result)
            self.device.acknowledge()
        except (SignOffError, DeviceError, TransportError, protocol.ProtocolError, RecordError, OSError) as error:
            result.problems.append(str(error))
        self._report(result)
        return result

    def _step(self, text: str) -> None:
        self.log(f"signoff: {text}")

    def _collect(self) -> int:
        """Read every whole record waiting in the result FIFO."""
        taken = 0
        while True:
            records = self.device.result_read()
            if not records:
                return taken
            self.records.extend(records)
            taken += len(records)

    def _run(self, result: SignOffResult) -> None:
        device = self.device
        if self.calibration is not None:
            apply_calibration(device, self.calibration, SignOffError)
            self._step(f"calibration {self.calibration} applied")

        check_block(device.read, SignOffError)

        # Read the parameters, which must not change until the clip is read back
        self._step("reading the block parameters and contrast tables")
        if device.read(COMMIT) & 1:
            raise SignOffError("COMMIT reads 1, so the shadow parameters are not the ones in force")
        before = read_parameters(device)
        if before.width % 3 or before.width * before.height // 3 > protocol.SLOT_WORDS:
            raise SignOffError(f"FORMAT {before.width} x {before.height} does not fit a slot")

        # Commit the shadow values, because a register read returns the shadow and not the value in force
        if self.commit:
            device.write(COMMIT, 1)
            self._step("COMMIT <- 1, so that the parameters read are the ones in force from the next frame")

        # Drop older records, then enter clip record afresh
        dropped = self._collect()
        self.records = []
        self._step(f"dropped {plural(dropped, 'record')} queued before the recording")
        previous = StoreStatus(device.read(STORE_STATUS))
        if device.read(MODE) & 3 == 2:
            device.write(MODE, 0)
            self._wait_for(lambda status: status.mode == 0, "MODE 0 to be taken")
        device.write(MODE, 2 | self.passes << 8)
        self._step(f"MODE <- 0x{2 | self.passes << 8:04x}, clip record with {plural(self.passes, 'replay pass')}")

        # Wait for the clip and its replay, reading records meanwhile
        def done(status: StoreStatus) -> bool:
            return (status.mode == 2 and status.complete and status.replay_finished and
                    status.attempt != previous.attempt)

        status = self._wait_for(done, "the clip to be complete and replayed")
        attempt = status.attempt
        self._step(f"clip of attempt {attempt} complete, {plural(status.passes, 'pass')} replayed")
        deadline = time.monotonic() + self.wait
        while True:
            self._collect()
            passes, broken, still_open = find_passes(group_frames(self.records), attempt)
            if len(passes) + broken >= status.passes and not still_open:
                break
            if time.monotonic() > deadline:
                broken += int(still_open)
                break
            time.sleep(self.poll)
        self._step(f"{plural(len(self.records), 'record')} read, {plural(len(passes), 'complete pass')} "
                   f"of attempt {attempt}")
        if broken or len(passes) < status.passes or not passes:
            result.problems.append(f"{plural(status.passes, 'pass')} replayed, {len(passes)} complete in the "
                                   f"records and {broken} with records missing")
            if not passes:
                raise SignOffError("no complete replay pass among the records")
        result.attempt = attempt

        # Read the input CRC table once the replay has finished
        table = device.read_input_table()
        with open(self.folder / "input_crc.txt", "w") as handle:
            handle.write("# slot, CRC-32, attempt, valid, slot field, frame number\n")
            for entry in table:
                handle.write(f"{entry.index} 0x{entry.crc:08x} {entry.attempt} {int(entry.valid)} {entry.slot} "
                             f"{entry.frame_number}\n")

        # Read the 20 frames back
        frame_words = before.width // 3 * before.height
        crcs = self._read_back(result, attempt, frame_words)

        # The parameters that scored the records
        after = read_parameters(device)
        generation = device.read(STATUS) & 0xFF
        if device.read(COMMIT) & 1 or after != before:
            raise SignOffError("the block parameters changed during the sign-off")
        generations = {f.frame.generation for p in passes for f in p}
        if generations != {generation}:
            raise SignOffError(f"the records carry generation(s) {sorted(generations)} and the block's active "
                               f"generation is {generation}, so the parameters that scored them are not known")
        sizes = {(f.frame.width, f.frame.height) for p in passes for f in p}
        if sizes != {(before.width, before.height)}:
            raise SignOffError(f"frame records of size {sorted(sizes)}, FORMAT is {before.width} x {before.height}")
        params_path = before.write(self.folder)

        # Run the model on each pass and compare
        frames_path = self.folder / "frames.raw"
        with open(frames_path, "wb") as handle:
            for slot in range(protocol.CLIP_SLOTS):
                words = array_from_le((self.folder / f"slot{slot:02d}.words").read_bytes())
                codes = words_to_codes(words)
                if sys.byteorder == "big":
                    codes.byteswap()
                handle.write(codes.tobytes())
        for number, frames in enumerate(passes, 1):
            self._step(f"running the model on pass {number} of {len(passes)}")
            (self.folder / f"records-{number}.bin").write_bytes(records_bytes([r for f in frames
                                                                               for r in f.records]))
            model_records = run_model(self.model, self.folder, frames_path, params_path,
                                      [f.identity() for f in frames], str(number), self.scales_built)
            last = number == len(passes)
            result.slots += compare_pass(number, frames, model_records, table if last else None, crcs, attempt,
                                         before.threshold)

    def _wait_for(self, condition: Callable[[StoreStatus], bool], what: str) -> StoreStatus:
        deadline = time.monotonic() + self.wait
        reported = None
        while True:
            self._collect()
            status = StoreStatus(self.device.read(STORE_STATUS))
            if condition(status):
                return status
            if status.value != reported:
                self._step(f"STORE_STATUS 0x{status.value:08x}: {status.describe()}")
                reported = status.value
            if time.monotonic() > deadline:
                raise SignOffError(f"waited {self.wait} s for {what}; STORE_STATUS reads {status.describe()}")
            time.sleep(self.poll)

    def _read_back(self, result: SignOffResult, attempt: int, count: int) -> List[int]:
        crcs = []
        cycles_before = self.device.transport.usb_cycles()
        for slot in range(protocol.CLIP_SLOTS):
            data: ClipData = self.device.clip_read(slot, 0, count, retries=self.retries)
            if data.attempt != attempt:
                raise SignOffError(f"slot {slot} was read back from attempt {data.attempt}, the records are of "
                                   f"attempt {attempt}")
            raw = word_bytes(data.words)
            (self.folder / f"slot{slot:02d}.words").write_bytes(raw)
            crcs.append(zlib.crc32(raw))
            result.words_read += len(data.words)
            result.usb_words += data.usb_words
            result.seconds += data.seconds
            cuts = f", {plural(data.cuts, 'cut')} and {data.commands} commands" if data.cuts else ""
            self._step(f"slot {slot:2d}: {len(data.words)} words read back, CRC-32 0x{crcs[-1]:08x}{cuts}")
        cycles_after = self.device.transport.usb_cycles()
        if cycles_before is not None and cycles_after is not None:
            result.usb_cycles = cycles_after - cycles_before
        return crcs

    def _report(self, result: SignOffResult) -> None:
        lines = []
        if result.slots:
            lines.append("pass  slot       frame  input         records  verdict")
            for slot in result.slots:
                lines.append(f"{slot.pass_number:4d}  {slot.slot:4d}  {slot.frame_number:10d}  {slot.input:12s}  "
                             f"{slot.records:7s}  {slot.verdict}" + (f" ({slot.detail})" if slot.detail else ""))
        if result.seconds > 0:
            rate = (f"read-back: {result.words_read} words in {result.seconds:.3f} s, "
                    f"{result.words_read / result.seconds:.0f} words/s ({result.usb_words} USB words)")
            if result.usb_cycles:
                rate += (f", {result.words_read / result.usb_cycles:.3f} words and "
                         f"{result.usb_words / result.usb_cycles:.3f} USB words per clk_usb cycle")
            else:
                rate += ", clk_usb cycles not known to this transport"
            lines.append(rate)
        verdicts: Dict[str, int] = {}
        for slot in result.slots:
            verdicts[slot.verdict] = verdicts.get(slot.verdict, 0) + 1
        if verdicts:
            lines.append("verdicts: " + ", ".join(f"{name} {count}" for name, count in sorted(verdicts.items())))
        lines += [f"could not check: {problem}" for problem in result.problems]
        good = sum(slot.good for slot in result.slots)
        bad = len(result.slots) - good + len(result.problems)
        lines.append(f"{good} passed, {bad} failed")
        for line in lines:
            self.log(line)
        try:
            (result.folder / "signoff.txt").write_text("\n".join(lines) + "\n")
        except OSError as error:
            self.log(f"signoff: cannot write the report: {error}")


def default_bench(model: Path) -> Path:
    """The FPGA view of the block testbench, which make block-test-build puts beside the model tools."""
    return model.parent / "tb-fpga" / "Vbvm_block"


def replay_case_text(params_path: Path, frames: int, restarts: Sequence[int], title: str) -> str:
    """A block testbench case that names the chain's frames in frames.raw beside it and the sign-off's parameters."""
    lines = [f"# {title}", "generator = file", "path = frames.raw", f"frames = {frames}"]
    if restarts:
        lines.append("restart = " + ", ".join(str(index) for index in restarts))
    for line in params_path.read_text().splitlines():
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        key, _, value = (part.strip() for part in text.partition("="))

        # Take table files from the sign-off folder, one level up
        if key.startswith("contrast") and value != "default" and not value.startswith(("constant:", "/")):
            value = f"../{value}"
        lines.append(f"{key} = {value}")
    return "\n".join(lines) + "\n"


def without_identity(records: Sequence[Record]) -> List[Record]:
    """The records with frame number, generation, attempt and slot cleared, which a testbench run does not share."""
    words: List[int] = []
    for record in records:
        words += [record.words[0], 0, record.words[2] & 0xFF] + list(record.words[3:])
    return split_records(words)


def word_name(record: Record, index: int) -> str:
    if index < 4:
        return ("header", "frame number", "identity and flags", "size")[index]
    if record.type == TYPE_MAP:
        columns = record.words[3] & 0xFFFF or 1
        block = index - 4
        return f"block ({block % columns}, {block // columns})"
    if index >= 4 + 2 * SCALES:
        return "S" if index == 4 + 2 * SCALES else "S2"
    scale, second = divmod(index - 4, 2)
    return f"scale {scale} " + ("P2 and masked" if second else "P and scored")


def word_text(record: Record, index: int) -> str:
    word = record.words[index]
    if record.type == TYPE_MAP and index >= 4:
        return f"0x{word:08x} (count {word >> 8 & 0xFF}, max_vis {word & 0xFF})"
    return f"0x{word:08x}"


def record_difference(got: Sequence[Record], want: Sequence[Record], source: str) -> str:
    """Where one list of records first differs from the records that source gives, and in how many words."""
    if len(got) != len(want):
        return f"{len(got)} records, {source} gives {len(want)}"
    for a, b in zip(got, want):
        if a.words == b.words:
            continue
        kind = f"map record of scale {a.scale}" if a.type == TYPE_MAP else "frame record"
        if len(a.words) != len(b.words):
            return f"{kind}: {len(a.words)} words, {source} gives {len(b.words)}"
        differing = [i for i, (x, y) in enumerate(zip(a.words, b.words)) if x != y]
        index = differing[0]
        return (f"{kind}, {word_name(a, index)} (word {index}): {word_text(a, index)}, {source} gives "
                f"{word_text(b, index)}; {plural(len(differing), 'word')} of this record "
                f"{'differs' if len(differing) == 1 else 'differ'}")
    return "none"


def run_bench(bench: Path, work: Path, log: Callable[[str], None]) -> Tuple[bool, Optional[List[Record]], float]:
    """Run the replay case in the block testbench and read the RTL's records from its transcript."""
    view = bench.parent.name[3:] if bench.parent.name.startswith("tb-") else "fpga"
    transcript = work / "transcript.txt"
    if transcript.exists():
        transcript.unlink()
    command = [str(bench), "--view", view, "--cases", str(work), "--transcript", str(transcript), "replay"]
    log("replay: " + " ".join(command))
    started = time.monotonic()
    last = ""
    with open(work / "bench.log", "w") as kept, subprocess.Popen(command, stdout=subprocess.PIPE,
                                                                  stderr=subprocess.STDOUT, text=True) as run:
        for line in run.stdout:
            kept.write(line)
            last = line.strip() or last
            log(f"  {line.rstrip()}")
    seconds = time.monotonic() - started
    passed = run.returncode == 0 and last == "1 passed, 0 failed"
    if not transcript.exists():
        return passed, None, seconds
    words: List[int] = []
    for line in transcript.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "record":
            words += [int(field, 16) for field in fields[1:]]
    return passed, split_records(words), seconds


def replay(folder: str, slot: int, pass_number: int = 1, model: Optional[str] = None, scales_built: int = 0x1F,
           model_only: bool = False, bench: Optional[str] = None, log: Callable[[str], None] = print) -> bool:
    """Score one kept frame again, with the frames of its chain before it, in the model and in the block
    testbench, and compare its records with the kept ones."""
    base = Path(folder)
    if not 0 <= slot < protocol.CLIP_SLOTS:
        raise ValueError(f"slot {slot} outside 0..{protocol.CLIP_SLOTS - 1}")
    identity_path = base / f"identity-{pass_number}.txt"
    records_path = base / f"records-{pass_number}.bin"
    for path in (identity_path, records_path, base / "signoff.params"):
        if not path.exists():
            raise SignOffError(f"{path} is missing; is {folder} a sign-off folder with pass {pass_number}?")
    identities = [line for line in identity_path.read_text().splitlines() if line and not line.startswith("#")]
    if len(identities) != protocol.CLIP_SLOTS:
        raise SignOffError(f"{identity_path} holds {len(identities)} frames, a pass has {protocol.CLIP_SLOTS}")
    frames = group_frames(split_records(list(array_from_le(records_path.read_bytes()))))
    if [f.slot for f in frames] != list(range(protocol.CLIP_SLOTS)):
        raise SignOffError(f"{records_path} does not hold one frame of each slot in order")

    # Start at the frame that restarted the chain
    first = max(index for index in range(slot + 1) if identities[index].split()[4] == "1" or index == 0)
    work = base / f"replay-{pass_number}-{slot:02d}"
    work.mkdir(exist_ok=True)
    frames_path = work / "frames.raw"
    with open(frames_path, "wb") as handle:
        for index in range(first, slot + 1):
            codes = words_to_codes(array_from_le((base / f"slot{index:02d}.words").read_bytes()))
            if sys.byteorder == "big":
                codes.byteswap()
            handle.write(codes.tobytes())
    log(f"replay: slot {slot} of pass {pass_number}, chain of slots {first} to {slot}")
    crc = zlib.crc32((base / f"slot{slot:02d}.words").read_bytes())
    for line in (base / "input_crc.txt").read_text().splitlines():
        fields = line.split()
        if pass_number == len(list(base.glob("identity-*.txt"))) and fields and fields[0] == str(slot):
            log(f"replay: kept frame CRC-32 0x{crc:08x}, input CRC table 0x{int(fields[1], 16):08x}" +
                ("" if int(fields[1], 16) == crc else ", so the block was given another frame"))

    # Run the model over the chain
    model_path = Path(model) if model else default_model()
    model_records = run_model(model_path, work, frames_path, base / "signoff.params", identities[first:slot + 1],
                              "replay", scales_built)
    want = [r for r in model_records if r.frame_number == frames[slot].frame.frame_number]
    got = frames[slot].records
    model_agrees = [r.words for r in got] == [r.words for r in want]
    log(f"replay: model {'agrees with' if model_agrees else 'differs from'} the kept records of slot {slot}" +
        ("" if model_agrees else f": {record_difference(got, want, 'the model')}"))
    passed, failed = int(model_agrees), int(not model_agrees)
    if model_only:
        log(f"{passed} passed, {failed} failed")
        return failed == 0

    # Run the same chain in the block testbench, which compares every record with its own model run
    bench_path = Path(bench) if bench else default_bench(model_path)
    count = slot - first + 1
    problem = ""
    if scales_built != 0x1F:
        problem = f"the block testbench builds all five scales, and the sign-off names scales 0x{scales_built:02x}"
    elif not bench_path.exists():
        problem = f"{bench_path} is missing; build it with make block-test-build"
    rtl: List[FrameRecords] = []
    bench_passed = False
    if not problem:
        restarts = [index - first for index in range(first, slot + 1) if identities[index].split()[4] == "1"]
        (work / "replay.case").write_text(replay_case_text(
            base / "signoff.params", count, restarts, f"slots {first} to {slot} of pass {pass_number} of a clip "
                                                      f"sign-off, with the parameters that scored them"))
        bench_passed, records, seconds = run_bench(bench_path, work, log)
        log(f"replay: block testbench {'passed' if bench_passed else 'failed'} on {plural(count, 'frame')} in "
            f"{seconds:.1f} s")
        rtl = group_frames(records or [])
        if records is None:
            problem = "the block testbench wrote no transcript"
        elif len(rtl) != count:
            problem = f"the block testbench sent {plural(len(rtl), 'frame record')} for {plural(count, 'frame')}"
    if problem:
        log(f"replay: could not check: {problem}")
        log(f"{passed} passed, {failed + 3} failed")
        return False
    passed, failed = passed + int(bench_passed), failed + int(not bench_passed)

    # Compare the RTL's records with the model's and the kept ones, leaving out the fields of the frame's identity
    for index, frame in enumerate(rtl):
        kept = without_identity(frames[first + index].records)
        if [r.words for r in without_identity(frame.records)] != [r.words for r in kept]:
            log(f"replay: slot {first + index}: kept records differ from the RTL's: "
                f"{record_difference(kept, without_identity(frame.records), 'the RTL')}")
        else:
            log(f"replay: slot {first + index}: kept records equal the RTL's")
    rtl_slot = without_identity(rtl[-1].records)
    rtl_agrees = [r.words for r in rtl_slot] == [r.words for r in without_identity(want)]
    board_agrees = [r.words for r in rtl_slot] == [r.words for r in without_identity(got)]
    log(f"replay: RTL {'agrees with' if rtl_agrees else 'differs from'} the model on slot {slot}" +
        ("" if rtl_agrees else f": {record_difference(rtl_slot, without_identity(want), 'the model')}"))
    passed, failed = passed + int(rtl_agrees) + int(board_agrees), failed + int(not rtl_agrees) + int(not board_agrees)

    if rtl_agrees and board_agrees and model_agrees:
        log(f"replay: the kept records, the RTL and the model agree on slot {slot}")
    elif rtl_agrees and not board_agrees:
        log(f"replay: the RTL in the block testbench agrees with the model, so it does not reproduce the kept "
            f"records of slot {slot}")
    elif board_agrees:
        log(f"replay: the RTL in the block testbench reproduces the kept records of slot {slot}, and the model "
            f"differs from both")
    else:
        log(f"replay: the RTL in the block testbench differs from both the model and the kept records of slot {slot}")
    log(f"{passed} passed, {failed} failed")
    return failed == 0
