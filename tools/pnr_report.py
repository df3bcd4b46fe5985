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


def place(end, cell=True):
    """Cell and tile of one end of a path step."""
    location = end.get("loc")
    where = f"X {location[0]} Y {location[1]}" if location else "no location"
    return f"{end.get('cell', '?')}.{end.get('port', '?')} ({where})" if cell else f"({where})"


def synchronizer_fanout(netlist):
    """Each synchronizer output flop, the LUT levels behind it and its farthest endpoint."""
    module = next(iter(netlist["modules"].values()))
    cells = module["cells"]
    driver = {}
    sinks = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(port) == "output":
                    driver[bit] = name
                else:
                    sinks.setdefault(bit, []).append((name, port))

    def location(name):
        match = re.match(r"X(\d+)/Y(\d+)/", cells[name].get("attributes", {}).get("NEXTPNR_BEL", ""))
        return (int(match.group(1)), int(match.group(2))) if match else None

    def clock(name):
        return cells[name]["connections"].get("CLK", [None])[0]

    def data_inputs(name):
        ports = cells[name]["connections"]
        return [ports[port][0] for port in ("M", "DI") if ports.get(port) and not isinstance(ports[port][0], str)]

    flops = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"]
    first = {name for name in flops if "sync" in name and any(
        bit in driver and cells[driver[bit]]["type"] == "TRELLIS_FF" and clock(driver[bit]) != clock(name)
        for bit in data_inputs(name))}
    outputs = set()
    for name in first:
        for sink, port in sinks.get(cells[name]["connections"]["Q"][0], []):
            if cells[sink]["type"] == "TRELLIS_FF" and port in ("M", "DI") and clock(sink) == clock(name):
                outputs.add(sink)

    results = []
    for name in outputs:
        origin = location(name)
        frontier = [(cells[name]["connections"]["Q"][0], 0)]
        seen = set()
        farthest = None
        while frontier:
            bit, levels = frontier.pop()
            for sink, port in sinks.get(bit, []):
                if cells[sink]["type"] == "TRELLIS_COMB":
                    if (sink, levels) in seen:
                        continue
                    seen.add((sink, levels))
                    for out in ("F", "OFX", "FCO"):
                        out_bits = cells[sink]["connections"].get(out)
                        if out_bits and not isinstance(out_bits[0], str):
                            frontier.append((out_bits[0], levels + 1))
                elif levels > 0 and origin and location(sink):
                    end = location(sink)
                    distance = abs(end[0] - origin[0]) + abs(end[1] - origin[1])
                    if farthest is None or (distance, levels) > farthest[:2]:
                        farthest = (distance, levels, f"{sink}.{port}", end)
        if farthest:
            results.append((farthest[0], farthest[1], name, origin, farthest[2], farthest[3]))
    return sorted(results, reverse=True)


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
    parser.add_argument("--off-global", default="osc_clk25,usb_clk",
                        help="clock nets that must stay off the global network (PLL input pins)")
    parser.add_argument("--expect-global", default="clk_ref,clk_video,clk_sdram,clk_sdram_pin,clk_core,clk_usb,usb_clk_monitor",
                        help="clock nets that must be routed on a global network")
    parser.add_argument("--paths", type=int, default=8, help="worst paths to list")
    parser.add_argument("--netlist", type=Path,
                        help="routed JSON (nextpnr --write), to list synchronizer outputs that reach far through logic")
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

    # Critical path of each clock, with its ends and its longest route
    if data is not None and "critical_paths" in data:
        report.say("")
        report.say("Critical path of each clock")
        for path in sorted(data["critical_paths"], key=lambda entry: clock_name(entry["from"])):
            if path["from"] != path["to"] or "<async>" in path["from"]:
                continue
            steps = path.get("path", [])
            if not steps:
                continue
            total = sum(step.get("delay", 0.0) for step in steps)
            routing = sum(step.get("delay", 0.0) for step in steps if step.get("type") == "routing")
            report.say(f"  {clock_name(path['from']):<24} {total:7.3f} ns, logic {total - routing:.3f} ns, "
                       f"routing {routing:.3f} ns, {sum(step.get('type') == 'logic' for step in steps)} LUT levels")
            report.say(f"    from {place(steps[0]['from'])}")
            report.say(f"    to   {place(steps[-1]['to'])}")
            hops = [step for step in steps if step.get("type") == "routing"]
            if hops:
                longest = max(hops, key=lambda step: step.get("delay", 0.0))
                report.say(f"    longest route {longest['delay']:.3f} ns, {place(longest['from'], cell=False)} "
                           f"to {place(longest['to'])}")

    # Synchronizer outputs that reach far logic through LUTs
    if args.netlist:
        report.say("")
        report.say("Synchronizer outputs through logic, farthest endpoint first")
        try:
            fanout = synchronizer_fanout(json.loads(args.netlist.read_text()))
        except (OSError, ValueError, KeyError) as error:
            report.fail(f"cannot read routed netlist: {error}")
            fanout = None
        if fanout == []:
            report.fail("no synchronizer output found in the routed netlist")
        # List each endpoint once, under its farthest synchronizer
        listed = []
        for entry in fanout or []:
            if entry[4] not in [other[4] for other in listed]:
                listed.append(entry)
        for distance, levels, name, origin, end, end_location in listed[:args.paths]:
            report.say(f"  {distance:4d} tiles, {levels:2d} LUT levels  {name} (X {origin[0]} Y {origin[1]})")
            report.say(f"             -> {end} (X {end_location[0]} Y {end_location[1]})")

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
