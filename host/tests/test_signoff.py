"""Clip sign-off against the stand-in and the C++ model: a clean clip, an input fault and an arithmetic fault."""

import os
import subprocess
import tempfile
import unittest
import zlib
from array import array
from pathlib import Path
from typing import Dict, List, Optional, Sequence, Tuple

from bvm_host import contrast
from bvm_host.device import Device
from bvm_host.signoff import SignOff
from bvm_host.transport import MemoryTransport

from .sim_bridge import SimBridge

REPOSITORY = Path(__file__).resolve().parents[2]
MODEL_BUILD = Path(os.environ.get("BVM_MODEL_BUILD", REPOSITORY / "build" / "model"))

WIDTH = HEIGHT = 240
FRAME_WORDS = WIDTH // 3 * HEIGHT
SLOTS = 20
GENERATION = 5
FIRST_FRAME = 300


def test_word(frame_id: int, address: int) -> int:
    """{frame id[6:0], address[19:0]} as three 9-bit fields, each luma sample 64 + field."""
    payload = (frame_id & 0x7F) << 20 | address
    return sum((64 + (payload >> 9 * i & 0x1FF)) << 10 * i for i in range(3))


def split(words: Sequence[int]) -> List[List[int]]:
    """Records by the length field of their header."""
    records, index = [], 0
    while index < len(words):
        length = words[index] & 0xFFF
        if words[index] >> 24 != 0xB5 or length == 0:
            raise AssertionError(f"model output word {index} 0x{words[index]:08x} is not a record header")
        records.append(list(words[index:index + length]))
        index += length
    return records


def is_frame_record(record: Sequence[int]) -> bool:
    return record[0] >> 16 & 0xF == 1


class Scorer:
    """Runs bvm_model on 20 frames as the block scored them in one replay pass."""

    cache: Dict[Tuple, List[List[int]]] = {}

    def __init__(self, folder: Path) -> None:
        self.folder = folder
        self.model = MODEL_BUILD / "bvm_model"
        if not self.model.exists():
            raise AssertionError(f"{self.model} is missing; build it with make model-tools")

    def records(self, frames: Sequence[Sequence[int]], attempt: int, generation: int) -> List[List[int]]:
        codes = array("H")
        for words in frames:
            for word in words:
                codes.extend((word & 0x3FF, word >> 10 & 0x3FF, word >> 20 & 0x3FF))
        content = codes.tobytes()
        key = (zlib.crc32(content), attempt, generation)
        if key not in self.cache:
            (self.folder / "pass.raw").write_bytes(content)
            (self.folder / "pass.params").write_text(f"width = {WIDTH}\nheight = {HEIGHT}\n")
            (self.folder / "pass.identity").write_text("".join(
                f"{FIRST_FRAME + slot} {generation} {attempt} {slot} {int(slot == 0)}\n" for slot in range(SLOTS)))
            output = self.folder / "pass.bin"
            subprocess.run([str(self.model), "--params", str(self.folder / "pass.params"), "--frames",
                            str(self.folder / "pass.raw"), "--identity", str(self.folder / "pass.identity"),
                            "--scales-built", "0x1F", "-o", str(output)], check=True, capture_output=True)
            words = array("I", output.read_bytes())
            self.cache[key] = split(list(words))
        return [list(record) for record in self.cache[key]]


class ClipBridge(SimBridge):
    """The stand-in set up for the sign-off, with faults planted in the input table or the records."""

    def __init__(self, scorer: Scorer) -> None:
        super().__init__()
        self.registers[0x028] = HEIGHT << 16 | WIDTH
        self.shadow = [sum(contrast.default_tables(), []) for _ in range(5)]
        self.generation = GENERATION
        self.attempt = 60
        self.frame_number = FIRST_FRAME
        self.scorer = scorer
        self.frames = [[test_word(slot, address) for address in range(FRAME_WORDS)] for slot in range(SLOTS)]
        self.block_frames: Optional[List[List[int]]] = None
        self.table_faults: Dict[int, int] = {}
        self.table_invalid: List[int] = []
        self.record_faults: List[Tuple[int, int, int, int]] = []
        self.on_record = self.recording

    def recording(self, bridge: SimBridge) -> None:
        # The frames are scored after the barrier, which applies a commit that the sign-off made
        block = self.block_frames or self.frames
        generation = (self.generation + int(self.commit_pending)) & 0xFF
        records = self.scorer.records(block, self.attempt, generation)
        for slot, record_index, word, mask in self.record_faults:
            self.slot_records(records, slot)[record_index][word] ^= mask
        self.record_clip(self.frames, records, block_frames=block, after_status_reads=2)

    @staticmethod
    def slot_records(records: List[List[int]], slot: int) -> List[List[int]]:
        """The records of one slot's frame: its map records, then its frame record."""
        frames, current = [], []
        for record in records:
            current.append(record)
            if is_frame_record(record):
                frames.append(current)
                current = []
        return frames[slot]

    def set_input_entry(self, slot, words, attempt, frame_number) -> None:
        super().set_input_entry(slot, words, attempt, frame_number)
        table = list(self.input_table)
        crc, info = table[slot]
        if slot in self.table_faults:
            crc ^= self.table_faults[slot]
        if slot in self.table_invalid:
            crc, info = 0, 0
        table[slot] = (crc, info)
        self.input_table = table


class SignOffTest(unittest.TestCase):
    def setUp(self) -> None:
        scratch = tempfile.TemporaryDirectory()
        self.addCleanup(scratch.cleanup)
        self.folder = Path(scratch.name)
        self.bridge = ClipBridge(Scorer(self.folder))
        self.lines: List[str] = []

    def sign_off(self):
        device = Device(MemoryTransport(self.bridge), timeout=0.01)
        result = SignOff(device, str(self.folder / "out"), wait=10.0, poll=0.0, model=str(self.bridge.scorer.model),
                         log=self.lines.append).run()
        self.report = (self.folder / "out" / "signoff.txt").read_text().splitlines()
        return result

    def verdicts(self, result) -> Dict[int, str]:
        self.assertEqual(sorted(slot.slot for slot in result.slots), list(range(SLOTS)), "\n".join(self.lines))
        return {slot.slot: slot.verdict for slot in result.slots}

    def report_row(self, slot: int) -> str:
        rows = [line for line in self.report if line.split()[:2] == ["1", str(slot)]]
        self.assertEqual(len(rows), 1, "\n".join(self.report))
        return rows[0]

    def test_clean_clip_matches_every_record(self):
        result = self.sign_off()
        self.assertEqual(result.problems, [])
        self.assertEqual(set(self.verdicts(result).values()), {"agree"}, "\n".join(self.lines))
        self.assertEqual({slot.input for slot in result.slots}, {"agrees"})
        self.assertEqual({slot.records for slot in result.slots}, {"agree"})
        self.assertTrue(result.passed)
        self.assertEqual(self.report[-1], "20 passed, 0 failed")

        # The frames are kept as read back, word for word
        for slot in (0, 7, 19):
            kept = array("I", (self.folder / "out" / f"slot{slot:02d}.words").read_bytes())
            self.assertEqual(list(kept), self.bridge.frames[slot])

    def test_input_mismatch_is_reported_apart(self):
        block = [list(words) for words in self.bridge.frames]
        block[7][FRAME_WORDS // 2 + 41] = test_word(7, 0)
        self.bridge.block_frames = block
        result = self.sign_off()
        verdicts = self.verdicts(result)
        self.assertEqual(verdicts.pop(7), "input mismatch", "\n".join(self.lines))
        self.assertNotIn("arithmetic mismatch", verdicts.values())
        # Later slots may carry the counts of the block's own maps, which is still agreement
        self.assertTrue(all(verdict.startswith("agree") for verdict in verdicts.values()), verdicts)
        self.assertIn("input mismatch", self.report_row(7))
        self.assertFalse(result.passed)
        self.assertEqual(self.report[-1], "19 passed, 1 failed")

    def test_input_mismatch_with_records_that_agree(self):
        # The table holds another CRC for slot 7 while the block scored the stored frame
        self.bridge.table_faults[7] = 0x00010000
        result = self.sign_off()
        verdicts = self.verdicts(result)
        self.assertEqual(verdicts.pop(7), "input mismatch")
        self.assertEqual(set(verdicts.values()), {"agree"})
        self.assertEqual(self.report[-1], "19 passed, 1 failed")

    def test_arithmetic_mismatch_is_reported_apart(self):
        # The frame record of slot 12 differs in one bit while its input CRC agrees
        self.bridge.record_faults.append((12, -1, 14, 0x1))
        result = self.sign_off()
        verdicts = self.verdicts(result)
        self.assertEqual(verdicts.pop(12), "arithmetic mismatch", "\n".join(self.lines))
        self.assertEqual(set(verdicts.values()), {"agree"})
        self.assertEqual(next(s.input for s in result.slots if s.slot == 12), "agrees")
        self.assertIn("arithmetic mismatch", self.report_row(12))
        self.assertFalse(result.passed)
        self.assertEqual(self.report[-1], "19 passed, 1 failed")

    def test_map_record_mismatch_is_arithmetic(self):
        self.bridge.record_faults.append((4, 0, 6, 0x1))
        result = self.sign_off()
        verdicts = self.verdicts(result)
        self.assertEqual(verdicts.pop(4), "arithmetic mismatch", "\n".join(self.lines))
        self.assertNotIn("input mismatch", verdicts.values())

    def test_both_faults_in_one_run(self):
        self.bridge.table_faults[3] = 0x80000000
        self.bridge.record_faults.append((15, -1, 14, 0x100))
        result = self.sign_off()
        verdicts = self.verdicts(result)
        self.assertEqual((verdicts.pop(3), verdicts.pop(15)), ("input mismatch", "arithmetic mismatch"))
        self.assertEqual(set(verdicts.values()), {"agree"})
        self.assertEqual(self.report[-1], "18 passed, 2 failed")

    def test_input_not_in_the_table_is_not_matched(self):
        # An entry never written since the board reset leaves the slot's input unchecked
        self.bridge.table_invalid.append(9)
        result = self.sign_off()
        verdicts = self.verdicts(result)
        self.assertNotEqual(verdicts[9], "agree")
        self.assertFalse(result.passed)


if __name__ == "__main__":
    unittest.main()
