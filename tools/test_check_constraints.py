#!/usr/bin/env python3
"""Planted-fault tests for check_constraints.py."""

import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKER = ROOT / "tools/check_constraints.py"
SOURCES = {
    "lpf": ROOT / "constr/bvm_top.lpf",
    "rtl": ROOT / "rtl/fpga/bvm_top.sv",
    "pins": ROOT / "doc/pin_plan.rst",
    "clocks": ROOT / "doc/clocks.rst",
}


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise RuntimeError(f"fault anchor found {text.count(old)} times: {old!r}")
    return text.replace(old, new)


def drop_lines(text, needle):
    kept = [line for line in text.splitlines(keepends=True) if needle not in line]
    if len(kept) == len(text.splitlines(keepends=True)):
        raise RuntimeError(f"no line contains {needle!r}")
    return "".join(kept)


# Each fault: name, file it edits, edit, text the checker must print
FAULTS = [
    ("clk_core frequency 50 -> 40 MHz", "lpf",
     lambda t: replace_once(t, 'FREQUENCY NET "clk_core" 50 MHZ;', 'FREQUENCY NET "clk_core" 40 MHZ;'),
     "clk_core constrained to 40.0 MHz"),
    ("video input LVCMOS18 -> LVCMOS33", "lpf",
     lambda t: replace_once(t, 'IOBUF PORT "vid_y[3]" IO_TYPE=LVCMOS18;',
                            'IOBUF PORT "vid_y[3]" IO_TYPE=LVCMOS33;'),
     "vid_y[3] uses LVCMOS33 in bank 6, which is 1.8 V only"),
    ("site moved to another bank", "lpf",
     lambda t: replace_once(t, 'LOCATE COMP "sdr_a[0]" SITE "AD27";', 'LOCATE COMP "sdr_a[0]" SITE "K29";'),
     "sdr_a[0] site K29 is in bank 2, pin table says bank 3"),
    ("port missing from the constraints", "lpf",
     lambda t: drop_lines(t, '"led[2]"'),
     "led[2] has 0 LOCATE lines"),
    ("line the checker does not know", "lpf",
     lambda t: t + "BANK 6 VCCIO 3.3 V;\n",
     "line not understood"),
    ("pin on a site that is not a ball", "lpf",
     lambda t: replace_once(t, 'LOCATE COMP "led[0]" SITE "A3";', 'LOCATE COMP "led[0]" SITE "A1";'),
     "led[0] site A1 is not a CABGA756 I/O ball"),
    ("clock without a frequency", "lpf",
     lambda t: drop_lines(t, 'FREQUENCY NET "clk_usb"'),
     "clock clk_usb has no FREQUENCY line"),
    ("bank 6 raised to 3.3 V", "pins",
     lambda t: replace_once(t, "   * - 6\n     - 1.8 V\n", "   * - 6\n     - 3.3 V\n"),
     "bank 6 must be at 1.8 V"),
    ("3.3 V standard tabled in bank 6", "pins",
     lambda t: replace_once(t, "   * - vid_rst_n\n     - AD7\n     - 6\n     - LVCMOS18\n",
                            "   * - vid_rst_n\n     - AD7\n     - 6\n     - LVCMOS33\n"),
     "vid_rst_n: bank 6 carries only 1.8 V standards"),
    ("clock table frequency changed", "clocks",
     lambda t: replace_once(t, "   * - clk_video\n     - 148.5\n", "   * - clk_video\n     - 148.35\n"),
     "clk_video constrained to 148.5 MHz, clock table says 148.35 MHz"),
    ("new port without constraints", "rtl",
     lambda t: replace_once(t, "    output logic [3:0]       led\n",
                            "    output logic [3:0]       led,\n    output logic             spare\n"),
     "spare has 0 LOCATE lines"),
    ("clock pin moved off its PLL input", "pins",
     lambda t: replace_once(t, "   * - vid_clk\n     - AD1\n     - 6\n     - LLC_GPLL0T_IN\n",
                            "   * - vid_clk\n     - AC1\n     - 6\n     - LLC_GPLL0T_IN\n"),
     "vid_clk at AC1 has pin function '', clock pin table says LLC_GPLL0T_IN"),
    ("clock table missing", "clocks",
     lambda t: t.replace("Clock table", "Clock list"),
     "list-table 'Clock table' not found"),
]


def run_checker(paths):
    command = [sys.executable, str(CHECKER)] + [f"--{key}={value}" for key, value in paths.items()]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        base = {}
        for key, source in SOURCES.items():
            base[key] = Path(scratch) / source.name
            shutil.copy(source, base[key])

        print("test: unmodified files")
        code, output = run_checker(base)
        if code == 0:
            print("  PASS  clean copy accepted")
            passed += 1
        else:
            print("  FAIL  clean copy rejected:\n" + output)
            failed += 1

        for index, (name, key, edit, expected) in enumerate(FAULTS):
            print(f"test: {name}")
            paths = dict(base)
            paths[key] = Path(scratch) / f"fault{index}_{SOURCES[key].name}"
            try:
                paths[key].write_text(edit(SOURCES[key].read_text()))
            except RuntimeError as error:
                print(f"  FAIL  could not plant fault: {error}")
                failed += 1
                continue
            code, output = run_checker(paths)
            if code != 0 and expected in output:
                print(f"  PASS  caught: {expected}")
                passed += 1
            else:
                print(f"  FAIL  exit {code}, expected message '{expected}'\n{output}")
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
