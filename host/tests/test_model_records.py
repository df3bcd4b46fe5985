import os
import subprocess
import tempfile
import unittest
from pathlib import Path

from bvm_host.device import Device
from bvm_host.records import split_records
from bvm_host.transport import MemoryTransport

from .sim_bridge import SimBridge

REPOSITORY = Path(__file__).resolve().parents[2]
MODEL_BUILD = Path(os.environ.get("BVM_MODEL_BUILD", REPOSITORY / "build" / "model"))
CASE = REPOSITORY / "tests" / "cases" / "smoke_mixed.case"


class ModelRecordTest(unittest.TestCase):
    """Records written by the C++ model, decoded here and compared with its own dump."""

    @classmethod
    def setUpClass(cls):
        generator, model = MODEL_BUILD / "bvm_gen", MODEL_BUILD / "bvm_model"
        for tool in (generator, model):
            if not tool.exists():
                raise AssertionError(f"{tool} is missing; build the model tools first (make model-tools)")
        cls.scratch = tempfile.TemporaryDirectory()
        frames = Path(cls.scratch.name) / "frames.raw"
        output = Path(cls.scratch.name) / "records.bin"
        subprocess.run([str(generator), "--case", str(CASE), "-o", str(frames)], check=True,
                       capture_output=True)
        run = subprocess.run([str(model), "--params", str(CASE), "--frames", str(frames),
                              "--scales-built", "0x1F", "-o", str(output), "--dump"],
                             check=True, capture_output=True, text=True)
        cls.dump = run.stdout
        data = output.read_bytes()
        cls.words = [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]

    @classmethod
    def tearDownClass(cls):
        cls.scratch.cleanup()

    def test_decode_matches_model_dump(self):
        records = split_records(self.words)
        self.assertGreater(len(records), 0)
        text = "".join(record.describe() + "\n" for record in records)
        self.assertEqual(text, self.dump)

    def test_frame_order(self):
        records = split_records(self.words)
        for frame in sorted({r.frame_number for r in records}):
            kinds = [(r.type, r.scale) for r in records if r.frame_number == frame]
            self.assertEqual(kinds[-1], (1, 0xF))
            self.assertEqual([s for _, s in kinds[:-1]], sorted(s for _, s in kinds[:-1]))

    def test_through_the_link(self):
        bridge = SimBridge()
        records = split_records(self.words)
        for record in records:
            bridge.add_record(record.words)
        device = Device(MemoryTransport(bridge), timeout=0.01)
        received = list(device.results(max_words=4096))
        self.assertEqual([r.words for r in received], [r.words for r in records])
        self.assertEqual(device.sequence.gaps, [])
