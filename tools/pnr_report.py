#!/usr/bin/env python3
"""Place-and-route summary for nextpnr-ecp5 runs."""

import argparse
import json
import re
import sys
from pathlib import Path

RESOURCES = [
    ("LUT4", "TRELLIS_COMB"),
    ("FF", "TRELLIS_FF"),
    ("EBR DP16KD", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("PLL EHXPLLL", "EHXPLLL"),
    ("DCC (globals)", "DCCA"),
    ("IOLOGIC", "IOLOGIC"),
    ("I/O", "TRELLIS_IO"),
]

MAX_FREQUENCY = re.compile(
    r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz "
    r"\((PASS|FAIL) at ([0-9.]+) MHz\)")
GLOBAL_ROUTE = re.compile(r"routing clock net (\S+) using global (\d+)")
PROMOTION = re.compile(r"promoting clock net (\S+) to global network")
HOLD = re.compile(r"(\d+) Hold/min time violations")
HISTOGRAM_BUCKET = re.compile(r"^Info: \[\s*(-?\d+),\s*(-?\d+)\)\s*\|(.*)$")


# The oscillator pin net is named after its pin buffer after packing
ALIASES = {}


def clock_name(net):
    """Map a routed clock net back to its design name."""
    name = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    prefix = ""
    if " " in name:
        prefix, name = name.split(" ", 1)
        prefix += " "
    return prefix + ALIASES.get(name, name)


class Report:
    def __init__(self, summary):
        self.lines = []
        self.failures = []
        self.summary = summary

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.say(f"FAIL: {text}")

    def write(self):
        if self.summary:
            Path(self.summary).parent.mkdir(parents=True, exist_ok=True)
            Path(self.summary).write_text("\n".join(self.lines) + "\n")


def parse_log(text):
    found = {"fmax": {}, "globals": {}, "promoted": [], "hold": None, "hold_lines": [],
             "histogram": [], "errors": [], "utilisation": False, "finished": False}
    lines = text.splitlines()
    for index, line in enumerate(lines):
        match = MAX_FREQUENCY.match(line)
        if match:
            found["fmax"][match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
        match = GLOBAL_ROUTE.search(line)
        if match:
            found["globals"][match.group(1)] = int(match.group(2))
        match = PROMOTION.search(line)
        if match:
            found["promoted"].append(match.group(1))
        match = HOLD.search(line)
        if match:
            found["hold"] = int(match.group(1))
            found["hold_lines"] = [entry for entry in lines[index + 1:index + 40]
                                   if "Hold/min time violation" in entry][:10]
        if line.startswith("Info: Slack histogram:"):
            buckets = []
            for entry in lines[index + 1:]:
                bucket = HISTOGRAM_BUCKET.match(entry)
                if bucket:
                    buckets.append((int(bucket.group(1)), int(bucket.group(2)), bucket.group(3).strip()))
                elif "legend" in entry or "represents" in entry:
                    continue
                else:
                    break
            found["histogram"] = buckets
        if line.startswith("ERROR:"):
            found["errors"].append(line)
        if "Device utilisation:" in line:
            found["utilisation"] = True
        if "Program finished normally" in line:
            found["finished"] = True
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path, help="nextpnr log")
    parser.add_argument("report", type=Path, help="nextpnr --report JSON")
    parser.add_argument("--ooc", action="store_true", help="out-of-context run, no global routing")
    parser.add_argument("--summary", help="also write the summary to this file")
    parser.add_argument("--off-global", default="osc_clk25",
                        help="clock nets that must stay off the global network")
    parser.add_argument("--expect-global", default="clk_ref,clk_video,clk_sdram,clk_sdram_pin,clk_core,clk_usb",
                        help="clock nets that must be routed on a global network")
    parser.add_argument("--paths", type=int, default=8, help="worst paths to list")
    args = parser.parse_args()
    report = Report(args.summary)

    try:
        text = args.log.read_text(errors="replace")
    except OSError as error:
        report.fail(f"cannot read log: {error}")
        report.write()
        return 1
    print(f"pnr_report: reading {args.log}")
    found = parse_log(text)
    data = None
    try:
        data = json.loads(args.report.read_text())
        print(f"pnr_report: reading {args.report}")
    except (OSError, ValueError) as error:
        report.fail(f"cannot read report JSON: {error}")

    # Utilization
    report.say("Utilization")
    if data is None or "utilization" not in data:
        report.fail("utilization section missing from the report JSON")
    else:
        for label, cell in RESOURCES:
            entry = data["utilization"].get(cell)
            if entry is None:
                report.fail(f"utilization has no {cell} entry")
                continue
            share = 100.0 * entry["used"] / entry["available"] if entry["available"] else 0.0
            report.say(f"  {label:<16} {entry['used']:>7} / {entry['available']:<7} {share:5.1f}%")
    if not found["utilisation"]:
        report.fail("log has no 'Device utilisation' section")

    # Clock frequencies
    report.say("")
    report.say("Clocks (after routing)")
    if not found["fmax"]:
        report.fail("log has no 'Max frequency for clock' lines")
    worst_setup = None
    for net, (achieved, target, verdict) in sorted(found["fmax"].items()):
        slack = 1000.0 / target - 1000.0 / achieved
        worst_setup = slack if worst_setup is None else min(worst_setup, slack)
        report.say(f"  {clock_name(net):<16} {achieved:8.2f} MHz  target {target:8.2f} MHz  "
                   f"setup slack {slack:7.3f} ns  {verdict}")
        if verdict != "PASS" or achieved < target:
            report.fail(f"clock {clock_name(net)} reaches {achieved:.2f} MHz, needs {target:.2f} MHz")
    if data is not None and "fmax" in data:
        for net, entry in data["fmax"].items():
            if net not in found["fmax"]:
                report.fail(f"clock {net} is in the report JSON but not in the log")
    if found["histogram"]:
        low = found["histogram"][0][0]
        report.say(f"  worst setup slack {worst_setup:.3f} ns (histogram lowest bucket from {low} ps)")
    else:
        report.fail("log has no slack histogram")
    if found["hold"]:
        report.fail(f"{found['hold']} hold violations")
        for line in found["hold_lines"]:
            report.say("    " + line)
    else:
        report.say("  hold: no hold or minimum-delay violation reported")

    # Global networks
    report.say("")
    report.say("Global clock networks")
    off_global = set(filter(None, args.off_global.split(",")))
    if args.ooc:
        report.say("  not routed in an out-of-context run")
    else:
        if not found["globals"]:
            report.fail("log has no 'routing clock net ... using global N' lines")
        routed = {clock_name(net): index for net, index in found["globals"].items()}
        for net, index in sorted(found["globals"].items(), key=lambda item: item[1]):
            report.say(f"  routing clock net {net} using global {index}")
        for name in sorted(routed):
            if name in off_global:
                report.fail(f"{name} is on global {routed[name]} but must stay off the global network")
        for name in filter(None, args.expect_global.split(",")):
            if name not in routed:
                report.fail(f"clock {name} is not routed on a global network")
        for net in found["fmax"]:
            name = clock_name(net)
            if name not in routed and name not in off_global:
                report.fail(f"timed clock {name} is not on a global network")

    # Worst paths
    report.say("")
    report.say("Worst paths")
    if data is None or "critical_paths" not in data:
        report.fail("report JSON has no critical paths")
    else:
        paths = []
        for path in data["critical_paths"]:
            steps = path.get("path", [])
            total = sum(step.get("delay", 0.0) for step in steps)
            start = steps[0]["from"]["cell"] if steps else "?"
            end = steps[-1]["to"]["cell"] if steps else "?"
            paths.append((total, path["from"], path["to"], start, end))
        for total, source, sink, start, end in sorted(paths, reverse=True)[:args.paths]:
            kind = "" if source == sink else "  (cross-domain)"
            report.say(f"  {total:7.3f} ns  {clock_name(source)} -> {clock_name(sink)}{kind}")
            report.say(f"             {start} -> {end}")

    # Errors and completion
    for line in found["errors"]:
        report.fail(f"nextpnr: {line}")
    if not found["finished"]:
        report.fail("log does not end with 'Program finished normally'")

    report.say("")
    if report.failures:
        report.say(f"pnr_report: FAILED ({len(report.failures)} problems)")
    else:
        report.say("pnr_report: all clocks met, hold clean" + ("" if args.ooc else ", globals as planned"))
    report.write()
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
