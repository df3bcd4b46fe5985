import io
import os
import subprocess
import sys
import tempfile
import threading
import unittest
from collections import deque
from contextlib import redirect_stderr, redirect_stdout

from bvm_host import contrast, protocol
from bvm_host.__main__ import build_parser, command_contrast, command_contrast_read, main
from bvm_host.device import Device
from bvm_host.transport import MemoryTransport

from .records_data import FRAME_V1, FRAME_V2, MAP_V2, frame_record, map_record
from .sim_bridge import FPGA_ID, SimBridge


def run_cli(args):
    out, err = io.StringIO(), io.StringIO()
    with redirect_stdout(out), redirect_stderr(err):
        code = main(args)
    return code, out.getvalue(), err.getvalue()


class PipeRelay(threading.Thread):
    """Answers words from one named pipe into another with a SimBridge."""

    def __init__(self, commands, responses, bridge):
        super().__init__(daemon=True)
        self.commands, self.responses, self.bridge = commands, responses, bridge

    def run(self):
        with open(self.commands, "rb", buffering=0) as source, open(self.responses, "wb", buffering=0) as sink:
            spare = b""
            while True:
                data = source.read(512)
                if not data:
                    return
                data = spare + data
                whole = len(data) - len(data) % 2
                spare = data[whole:]
                answer = self.bridge(protocol.bytes_to_words(data[:whole]))
                if answer:
                    sink.write(protocol.words_to_bytes(answer))


class CliTest(unittest.TestCase):
    def test_decode_file(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "records.bin")
            with open(path, "wb") as handle:
                for word in map_record(1, 2, 2) + frame_record():
                    handle.write(word.to_bytes(4, "little"))
            code, out, _ = run_cli(["decode", path])
            self.assertEqual(code, 0)
            self.assertIn("map record scale 1", out)
            self.assertIn("2 records", out)
            with open(path, "ab") as handle:
                handle.write(b"\x00")
            code, _, err = run_cli(["decode", path])
            self.assertEqual(code, 1)
            self.assertIn("whole number", err)

    def test_decode_versions(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "records.bin")
            with open(path, "wb") as handle:
                for word in MAP_V2 + FRAME_V1 + FRAME_V2:
                    handle.write(word.to_bytes(4, "little"))
            code, out, err = run_cli(["decode", path])
            self.assertEqual(code, 0, err)
            self.assertIn("slot 11, length 10, restarted\n  blocks 3 x 2, max_vis then count\n   18   0 200\n"
                          "  160  33   0\n    5   0 255\n    1  42   3\n", out)
            self.assertIn("  scale 1: P 161, scored 11236, masked 3\n  scale 2", out)
            self.assertIn("  scale 1: P 161, P2 129, scored 11236, masked 3\n", out)
            self.assertIn("  score 733, score2 4294967294\n3 records", out)

            with open(path, "wb") as handle:
                for word in [0xB531F010] + FRAME_V2[1:]:
                    handle.write(word.to_bytes(4, "little"))
            code, out, err = run_cli(["decode", path])
            self.assertEqual(code, 1)
            self.assertEqual(err, "bvm_host: record format version 3 is not read by this tool, "
                                  "which reads versions 1 and 2\n")

    def test_no_transport_says_why(self):
        code, _, err = run_cli(["read", "0x8000"])
        self.assertEqual(code, 1)
        self.assertIn("FT600 driver is not available", err)

    def test_over_named_pipes(self):
        bridge = SimBridge()
        bridge.add_record(frame_record(), sequence=5)
        with tempfile.TemporaryDirectory() as folder:
            commands, responses = os.path.join(folder, "to_device"), os.path.join(folder, "from_device")
            os.mkfifo(commands)
            os.mkfifo(responses)
            relay = PipeRelay(commands, responses, bridge)
            relay.start()
            base = ["--write", commands, "--read", responses]
            fd_in = os.open(responses, os.O_RDONLY | os.O_NONBLOCK)
            try:
                code, out, err = run_cli(base + ["read", "0x8000"])
                self.assertEqual(code, 0, err)
                self.assertIn(f"0x{FPGA_ID:08x}", out)
                code, out, err = run_cli(base + ["write", "0x9000", "1"])
                self.assertEqual(code, 1)
                self.assertIn("PSLVERR", err)
                code, out, err = run_cli(base + ["results"])
                self.assertEqual(code, 0, err)
                self.assertIn("sequence 5: frame record: frame 3", out)
            finally:
                os.close(fd_in)


class PersistenceRegisterCliTest(unittest.TestCase):
    # Run the register session of User guide, Second percentile and persistence
    def test_session(self):
        bridge = SimBridge()
        with tempfile.TemporaryDirectory() as folder:
            commands, responses = os.path.join(folder, "to_device"), os.path.join(folder, "from_device")
            os.mkfifo(commands)
            os.mkfifo(responses)
            PipeRelay(commands, responses, bridge).start()
            base = ["--write", commands, "--read", responses]
            fd_in = os.open(responses, os.O_RDONLY | os.O_NONBLOCK)
            try:
                self.assertEqual(run_cli(base + ["read", "0x004"])[1], "0x0004: 0x00000002\n")
                self.assertEqual(run_cli(base + ["write", "0x038", "13107"])[1], "0x0038 <- 0x00003333\n")
                self.assertEqual(run_cli(base + ["write", "0x03c", "100"])[1], "0x003c <- 0x00000064\n")
                self.assertEqual(run_cli(base + ["write", "0x00c", "1"])[1], "0x000c <- 0x00000001\n")
                code, _, err = run_cli(base + ["write", "0x03c", "90"])
                self.assertEqual((code, err), (1, "bvm_host: write 0x003c: slave error (PSLVERR)\n"))
                bridge.barrier()
                self.assertEqual(run_cli(base + ["read", "0x00c"])[1], "0x000c: 0x00000000\n")
                self.assertEqual(run_cli(base + ["read", "0x03c"])[1], "0x003c: 0x00000064\n")
                self.assertEqual(run_cli(base + ["read", "0x038"])[1], "0x0038: 0x00003333\n")
            finally:
                os.close(fd_in)
        self.assertEqual(bridge.writes, [(0x038, 13107), (0x03C, 100)])


def run_contrast(device, args):
    parsed = build_parser().parse_args(args)
    handler = command_contrast if parsed.command == "contrast" else command_contrast_read
    out = io.StringIO()
    with redirect_stdout(out):
        handler(device, parsed)
    return out.getvalue()


class FlippingBridge(SimBridge):
    """SimBridge that flips one word of a RESULT_READ answer, by default the second, as the first opens the epoch."""

    def __init__(self, index=None, mask=1, after=1):
        super().__init__()
        self.flip = index, mask
        self.after = after

    def _result_read(self, tag, command):
        answer = super()._result_read(tag, command)
        index, mask = self.flip
        if index is not None and self.after == 0:
            answer[index] ^= mask
            self.flip = None, 0
        self.after -= 1
        return answer


def run_over_pipes(bridge, args):
    with tempfile.TemporaryDirectory() as folder:
        commands, responses = os.path.join(folder, "to_device"), os.path.join(folder, "from_device")
        os.mkfifo(commands)
        os.mkfifo(responses)
        PipeRelay(commands, responses, bridge).start()
        fd_in = os.open(responses, os.O_RDONLY | os.O_NONBLOCK)
        try:
            return run_cli(["--write", commands, "--read", responses] + args)
        finally:
            os.close(fd_in)


class CheckWordCliTest(unittest.TestCase):
    # A RESULT_READ whose second frame fails its check word: the tool resyncs and the next read brings it again
    def test_failed_check_word(self):
        record = frame_record()
        bridge = FlippingBridge(index=2 + 35 + 34)
        for sequence in (5, 6, 7):
            bridge.add_record(record, sequence=sequence)
        code, out, err = run_over_pipes(bridge, ["--timeout", "0.2", "results"])
        self.assertEqual(code, 0, err)
        self.assertEqual([line.split(":")[0] for line in out.splitlines() if line.startswith("sequence")],
                         ["sequence 5", "sequence 6", "sequence 7"])
        self.assertIn("3 records, 0 sequence gaps\n", out)
        self.assertRegex(err, r"bvm_host: resync: RESULT_READ tag 0x..: record 6: check word")
        self.assertNotIn("Traceback", err)
        self.assertEqual(bridge.fifo, deque(), "the last records were not acknowledged")


class VersionCliTest(unittest.TestCase):
    # A RESULT_READ that brings a version-2 record and then a version-3 one
    def test_results_stop_at_unknown_version(self):
        bridge = SimBridge()
        bridge.add_record(MAP_V2, sequence=5)
        bridge.add_record(FRAME_V2, sequence=6)
        bridge.add_record([0xB531F010] + FRAME_V2[1:], sequence=7)
        code, out, err = run_over_pipes(bridge, ["--timeout", "0.2", "results"])
        self.assertEqual(code, 1)
        self.assertIn("sequence 5: map record scale 2", out)
        self.assertIn("  160  33   0\n    5   0 255\n    1  42   3\n", out)
        self.assertIn("sequence 6: frame record: frame 42, generation 7, attempt 3, slot 11, length 16, restarted\n"
                      "  size 480 x 240, dropped maps 0x5\n", out)
        self.assertIn("  scale 0: P 188, P2 150, scored 51076, masked 16\n", out)
        self.assertIn("  score 733, score2 4294967294\n", out)
        self.assertNotIn("sequence 7", out)
        self.assertIn("3 records, 0 sequence gaps", out)
        self.assertEqual(err, "bvm_host: record format version 3 is not read by this tool, "
                              "which reads versions 1 and 2\n")


class ContrastCliTest(unittest.TestCase):
    def setUp(self):
        self.bridge = SimBridge()
        self.device = Device(MemoryTransport(self.bridge), timeout=0.01)
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def write_file(self, name, values, comment="# table\n"):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as handle:
            handle.write(comment + "\n".join(" ".join(str(v) for v in values[i:i + 8])
                                             for i in range(0, len(values), 8)) + "\n")
        return path

    def test_default_tables(self):
        out = run_contrast(self.device, ["contrast"])
        self.assertIn("loaded steps 1 to 4 of every scale, commit armed", out)
        self.assertEqual(self.bridge.shadow[3], sum(contrast.default_tables(), []))
        self.assertTrue(self.bridge.commit_pending)

    def test_four_step_file_and_read_back(self):
        tables = [[(k + 1) * 1000 + v % 3 for v in range(1024)] for k in range(4)]
        path = self.write_file("four.txt", sum(tables, []))
        out = run_contrast(self.device, ["contrast", "--scale", "1", "--file", path, "--no-commit"])
        self.assertEqual(out.strip(), "loaded steps 1 to 4 of scale 1")
        self.assertFalse(self.bridge.commit_pending)
        self.assertEqual(self.bridge.shadow[1], sum(tables, []))

        # Read back, then load what was read into another scale
        saved = os.path.join(self.folder.name, "saved.txt")
        run_contrast(self.device, ["contrast-read", "--scale", "1", "--output", saved])
        self.assertEqual(contrast.read_table_file(saved, 4), tables)
        run_contrast(self.device, ["contrast", "--scale", "4", "--file", saved])
        self.assertEqual(self.bridge.shadow[4], sum(tables, []))
        out = run_contrast(self.device, ["contrast-read", "--scale", "4", "--step", "2"])
        self.assertTrue(out.startswith("# shadow contrast tables of scale 4\n# step 2"))
        self.assertEqual(contrast.parse_table_text(out), tables[1])

    def test_one_step(self):
        path = self.write_file("one.txt", [7] * 1024)
        out = run_contrast(self.device, ["contrast", "--step", "3", "--file", path])
        self.assertIn("loaded step 3 of every scale", out)
        self.assertEqual(self.bridge.shadow[0][2048:3072], [7] * 1024)
        self.assertEqual(self.bridge.shadow[0][:2048], [0] * 2048)
        self.bridge.barrier()

        # A lone step below the others is loaded, because only the loaded data are checked
        run_contrast(self.device, ["contrast", "--step", "2", "--scale", "0", "--no-commit"])
        self.assertEqual(self.bridge.shadow[0][1024:2048], contrast.default_table(2))

    def test_order_refused_unless_any_order(self):
        tables = contrast.default_tables()
        tables[3][1023] = tables[2][1023] - 1
        path = self.write_file("broken.txt", sum(tables, []))
        with self.assertRaisesRegex(ValueError, r"C\[4\]\[1023\] = 1392 is below C\[3\]\[1023\] = 1393.*--any-order"):
            run_contrast(self.device, ["contrast", "--file", path])
        self.assertEqual(self.bridge.shadow[0], [0] * 4096)
        out = run_contrast(self.device, ["contrast", "--file", path, "--any-order"])
        self.assertIn("order not checked", out)
        self.assertEqual(self.bridge.shadow[2][4095], 1392)

    def test_bad_files(self):
        short = self.write_file("short.txt", [1] * 1024)
        with self.assertRaisesRegex(ValueError, "1024 entries, a four-step file has 4096"):
            run_contrast(self.device, ["contrast", "--file", short])
        with self.assertRaisesRegex(ValueError, "4096 entries, a one-step file has 1024"):
            run_contrast(self.device, ["contrast", "--step", "1", "--file",
                                       self.write_file("long.txt", [1] * 4096)])
        with self.assertRaisesRegex(ValueError, "not a decimal entry"):
            run_contrast(self.device, ["contrast", "--step", "1", "--file",
                                       self.write_file("hex.txt", ["0x10"] * 1024)])
        with self.assertRaisesRegex(ValueError, "outside 0..65535"):
            run_contrast(self.device, ["contrast", "--step", "1", "--file",
                                       self.write_file("big.txt", [65536] * 1024)])
        with self.assertRaisesRegex(ValueError, "step 5 outside"):
            run_contrast(self.device, ["contrast", "--step", "5"])
        with self.assertRaisesRegex(ValueError, "scale 6 outside"):
            run_contrast(self.device, ["contrast", "--scale", "6"])
        self.assertEqual(self.bridge.shadow, [[0] * 4096 for _ in range(5)])

    def test_default_table_script(self):
        script = os.path.join(os.path.dirname(__file__), "..", "..", "tools", "contrast_table.py")
        result = subprocess.run([sys.executable, script], capture_output=True, text=True, check=True)
        self.assertEqual(contrast.parse_table_text(result.stdout), sum(contrast.default_tables(), []))
        path = os.path.join(self.folder.name, "default.txt")
        with open(path, "w") as handle:
            handle.write(result.stdout)
        run_contrast(self.device, ["contrast", "--file", path, "--scale", "2"])
        self.assertEqual(self.bridge.shadow[2], sum(contrast.default_tables(), []))

    def test_over_named_pipes(self):
        with tempfile.TemporaryDirectory() as folder:
            commands, responses = os.path.join(folder, "to_device"), os.path.join(folder, "from_device")
            os.mkfifo(commands)
            os.mkfifo(responses)
            relay = PipeRelay(commands, responses, self.bridge)
            relay.start()
            base = ["--write", commands, "--read", responses]
            fd_in = os.open(responses, os.O_RDONLY | os.O_NONBLOCK)
            try:
                code, out, err = run_cli(base + ["contrast", "--scale", "3", "--step", "4"])
                self.assertEqual(code, 0, err)
                self.assertIn("loaded step 4 of scale 3, commit armed", out)
                self.assertEqual(self.bridge.shadow[3][3072:], contrast.default_table(4))
                code, out, err = run_cli(base + ["contrast", "--step", "1"])
                self.assertEqual(code, 1)
                self.assertIn("COMMIT still pending", err)
            finally:
                os.close(fd_in)
