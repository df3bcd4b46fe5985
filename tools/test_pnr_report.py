#!/usr/bin/env python3
"""Planted-fault tests for pnr_report.py."""

import json
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REPORTER = ROOT / "tools/pnr_report.py"

CLOCKS = {"clk_video": (171.2, 148.5), "clk_sdram": (150.3, 133.33), "clk_core": (61.0, 50.0),
          "clk_usb": (120.4, 100.0), "clk_ref": (310.0, 25.0), "usb_clk_monitor": (650.0, 100.0)}
GLOBALS = ["clk_sdram_pin", "clk_core", "clk_video", "clk_usb", "clk_sdram", "clk_ref", "usb_clk_monitor"]


def good_log():
    lines = ["Info: Device utilisation:", "Info: \t          TRELLIS_IO:     114/    365    31%", ""]
    lines += [f"Info:     routing clock net $glbnet${name} using global {index}"
              for index, name in enumerate(GLOBALS)]
    lines += [f"Info: Max frequency for clock '$glbnet${name}': {achieved:.2f} MHz (PASS at {target:.2f} MHz)"
              for name, (achieved, target) in CLOCKS.items()]
    lines += ["",
              "Info: Slack histogram:", "Info:  legend: * represents 1 endpoint(s)",
              "Info: [   412,   2000) |**", "Info: [  2000,   4000) |*****", "",
              "Info: Program finished normally."]
    return "\n".join(lines) + "\n"


def good_report():
    cells = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "DCCA", "IOLOGIC", "TRELLIS_IO"]
    path = [{"delay": 1.5, "type": "clk-to-q", "from": {"cell": "a", "port": "Q"}, "to": {"cell": "b", "port": "D"}}]
    return {
        "utilization": {cell: {"used": 1, "available": 10} for cell in cells},
        "fmax": {f"$glbnet${name}": {"achieved": a, "constraint": t} for name, (a, t) in CLOCKS.items()},
        "critical_paths": [{"from": "posedge $glbnet$clk_video", "to": "posedge $glbnet$clk_video", "path": path}],
    }


def good_netlist(sync_name="u_x.flag_sync.stage_TRELLIS_FF_Q"):
    """A flag from clk_a through a two-flop synchronizer and one LUT to a flop 40 columns away."""
    def cell(kind, x, **ports):
        outputs = {"Q", "F"}
        return {"type": kind, "attributes": {"NEXTPNR_BEL": f"X{x}/Y10/{kind}"},
                "port_directions": {port: "output" if port in outputs else "input" for port in ports},
                "connections": {port: [bit] for port, bit in ports.items()}}
    cells = {
        "u_x.flag_TRELLIS_FF_Q": cell("TRELLIS_FF", 10, CLK=10, Q=1),
        sync_name: cell("TRELLIS_FF", 20, CLK=11, M=1, Q=2),
        "u_x.flag_seen_TRELLIS_FF_Q": cell("TRELLIS_FF", 21, CLK=11, M=2, Q=3),
        "u_x.take_LUT4_Z": cell("TRELLIS_COMB", 30, A=3, F=4),
        "u_y.enable_TRELLIS_FF_Q": cell("TRELLIS_FF", 61, CLK=11, DI=4, Q=5),
    }
    return {"modules": {"bvm_top": {"cells": cells, "netnames": {}}}}


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise RuntimeError(f"anchor found {text.count(old)} times: {old!r}")
    return text.replace(old, new)


# Each fault: name, log edit, report edit, text the reporter must print
FAULTS = [
    ("clock misses its target",
     lambda t: replace_once(t, "'$glbnet$clk_video': 171.20 MHz (PASS at 148.50 MHz)",
                            "'$glbnet$clk_video': 140.10 MHz (FAIL at 148.50 MHz)"),
     None, "clock clk_video reaches 140.10 MHz"),
    ("hold violations",
     lambda t: replace_once(t, "Info: Slack histogram:",
                            "Info: 3 Hold/min time violations (showing 10 worst paths):\nInfo: Slack histogram:"),
     None, "3 hold violations"),
    ("clock left off the global network",
     lambda t: replace_once(t, "Info:     routing clock net $glbnet$clk_usb using global 3\n", ""),
     None, "clock clk_usb is not routed on a global network"),
    ("oscillator pin promoted",
     lambda t: t + "Info:     routing clock net $glbnet$osc_clk25$TRELLIS_IO_IN using global 6\n",
     None, "osc_clk25 is on global 6 but must stay off"),
    ("slack histogram missing",
     lambda t: replace_once(t, "Info: Slack histogram:\n", ""),
     None, "log has no slack histogram"),
    ("run cut short",
     lambda t: replace_once(t, "Info: Program finished normally.\n", "ERROR: Max frequency failed\n"),
     None, "does not end with 'Program finished normally'"),
    ("utilization missing from the report",
     None, lambda r: {key: value for key, value in r.items() if key != "utilization"},
     "utilization section missing"),
    ("report not written",
     None, lambda r: None, "cannot read report JSON"),
]


def run(log, report, *options):
    result = subprocess.run([sys.executable, str(REPORTER), *options, str(log), str(report)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        log, report = Path(scratch) / "pnr.log", Path(scratch) / "report.json"

        print("test: clean log and report")
        log.write_text(good_log())
        report.write_text(json.dumps(good_report()))
        code, output = run(log, report)
        if code == 0:
            print("  PASS  clean run accepted")
            passed += 1
        else:
            print("  FAIL  clean run rejected:\n" + output)
            failed += 1

        for name, edit_log, edit_report, expected in FAULTS:
            print(f"test: {name}")
            log.write_text(edit_log(good_log()) if edit_log else good_log())
            content = edit_report(good_report()) if edit_report else good_report()
            if content is None:
                report.unlink(missing_ok=True)
            else:
                report.write_text(json.dumps(content))
            code, output = run(log, report)
            if code != 0 and expected in output:
                print(f"  PASS  caught: {expected}")
                passed += 1
            else:
                print(f"  FAIL  exit {code}, expected '{expected}'\n{output}")
                failed += 1

        # Synchronizer outputs from a routed netlist
        netlist = Path(scratch) / "routed.json"
        log.write_text(good_log())
        report.write_text(json.dumps(good_report()))
        print("test: synchronizer output through one LUT, 40 tiles")
        netlist.write_text(json.dumps(good_netlist()))
        code, output = run(log, report, "--netlist", str(netlist))
        if code == 0 and "40 tiles,  1 LUT levels  u_x.flag_seen_TRELLIS_FF_Q" in output:
            print("  PASS  listed")
            passed += 1
        else:
            print(f"  FAIL  exit {code}, synchronizer not listed\n{output}")
            failed += 1
        print("test: netlist without a synchronizer")
        netlist.write_text(json.dumps(good_netlist("u_x.flag_copy_TRELLIS_FF_Q")))
        code, output = run(log, report, "--netlist", str(netlist))
        if code != 0 and "no synchronizer output found" in output:
            print("  PASS  caught: no synchronizer output found")
            passed += 1
        else:
            print(f"  FAIL  exit {code}, expected 'no synchronizer output found'\n{output}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
