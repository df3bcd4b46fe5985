import io
import os
import tempfile
import threading
import unittest
from contextlib import redirect_stderr, redirect_stdout

from bvm_host import protocol
from bvm_host.__main__ import main

from .records_data import frame_record, map_record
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
