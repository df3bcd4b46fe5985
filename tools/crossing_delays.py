#!/usr/bin/env python3
"""Routed delays of the clock crossings."""

import argparse
import json
import math
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DOC = ROOT / "doc" / "crossings.rst"
BOUND_SECTION = "Routed delay bounds"
KINDS = ("gray", "flag", "reset", "data")
SYNC_SOURCES = {"flag": "bvm_sync.sv", "gray": "bvm_sync.sv", "reset": "bvm_reset_sync.sv"}
STAGE_NAME = re.compile(r"^(.*)\.stage\[\d+\]$")

# Flop inputs that can take a crossing
FF_INPUTS = ("DI", "M", "CE", "LSR")
SETTLE_CYCLES = 8


class CheckError(Exception):
    pass


def clock_name(net):
    return net.replace("$glbnet$", "") if net else net


# Bound table of doc/crossings.rst

def rst_cells(lines):
    """Rows of a list-table, each a list of cell texts."""
    rows = []
    for line in lines:
        star = re.match(r"^\s*\*\s+-\s?(.*)$", line)
        dash = re.match(r"^\s+-\s?(.*)$", line)
        if star:
            rows.append([star.group(1).strip()])
        elif dash and rows:
            rows[-1].append(dash.group(1).strip())
        elif rows and line.strip() and not line.lstrip().startswith(".."):
            rows[-1][-1] += " " + line.strip()
    return rows


def plain(text):
    return text.replace("``", "").strip()


def read_bounds(doc):
    """Rows of the bound table: name, netlist names, clocks, kind, bits, rule, bound."""
    try:
        text = Path(doc).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {doc}: {error}")
    lines = text.splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == BOUND_SECTION)
    except StopIteration:
        raise CheckError(f"{doc} has no section '{BOUND_SECTION}'")
    table = []
    inside = False
    for line in lines[start + 2:]:
        if line.strip().startswith(".. list-table::"):
            inside = True
            continue
        # The table ends at the first line that is not indented
        if inside and line.strip() and not line.startswith(" "):
            break
        if inside:
            table.append(line)
    rows = rst_cells(table)
    if len(rows) < 2:
        raise CheckError(f"{doc}: the bound table under '{BOUND_SECTION}' has no rows")
    header = [plain(cell).lower() for cell in rows[0]]
    expected = ["crossing", "netlist names", "from", "to", "kind", "bits", "rule", "bound (ns)"]
    if header != expected:
        raise CheckError(f"{doc}: bound table header {header}, expected {expected}")
    bounds = []
    for row in rows[1:]:
        if len(row) != len(expected):
            raise CheckError(f"{doc}: bound table row has {len(row)} cells: {row}")
        name, names, source, destination, kind, bits, rule, bound = (plain(cell) for cell in row)
        if kind not in KINDS:
            raise CheckError(f"{doc}: crossing '{name}' has kind '{kind}', not one of {', '.join(KINDS)}")
        try:
            bound_ns = float(bound)
        except ValueError:
            raise CheckError(f"{doc}: crossing '{name}' has bound '{bound}', not a number of ns")
        if bits != "any" and not bits.isdigit():
            raise CheckError(f"{doc}: crossing '{name}' has bits '{bits}', not a count or 'any'")
        bounds.append({"name": name, "names": [item.strip() for item in names.split(",") if item.strip()],
                       "from": [item.strip() for item in source.split(",")], "to": destination, "kind": kind,
                       "bits": None if bits == "any" else int(bits), "rule": rule, "bound": bound_ns})
    return bounds


def rule_bound(rule, source_period, destination_period, reference_period):
    """The bound that a rule gives for the two periods."""
    rules = {
        "smaller period": min(source_period, destination_period),
        "destination period": destination_period,
        "two destination periods": 2 * destination_period,
        "four destination periods": 4 * destination_period,
        "settle window": SETTLE_CYCLES * reference_period - 2 * destination_period,
    }
    if rule not in rules:
        raise CheckError(f"rule '{rule}' is not one of: {', '.join(rules)}")
    return rules[rule]


# Routed netlist

class Netlist:
    def __init__(self, path):
        try:
            design = json.loads(Path(path).read_text())
            top = design["modules"]["top"]
        except (OSError, ValueError, KeyError) as error:
            raise CheckError(f"cannot read the routed netlist {path}: {error}")
        self.cells = top["cells"]
        self.names = defaultdict(list)
        for name, net in top["netnames"].items():
            bits = net["bits"]
            for index, bit in enumerate(bits):
                self.names[bit].append(name if len(bits) == 1 else f"{name}[{index}]")
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        self.driver[bit] = (cell_name, port)
        self.memo = {}

    def net_of(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port)
        if not bits or isinstance(bits[0], str):
            return None
        return bits[0]

    def clock_net(self, cell_name, pin):
        bit = self.net_of(cell_name, pin)
        if bit is None:
            return None
        names = sorted(self.names.get(bit, []), key=len)
        return clock_name(names[0]) if names else f"net{bit}"

    def startpoint(self, cell_name, port):
        """Clock of a startpoint, 'async' for a pin or PLL, None if combinational."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return self.clock_net(cell_name, "CLK")
        if kind == "DP16KD":
            return self.clock_net(cell_name, "CLKA" if port.startswith("DOA") else "CLKB")
        if kind == "IOLOGIC":
            return self.clock_net(cell_name, "CLK") if port.startswith(("INFF", "RXDATA")) else "async"
        if kind == "MULT18X18D":
            clocks = [self.clock_net(cell_name, pin) for pin in ("CLK0", "CLK1", "CLK2", "CLK3")]
            clocks = [clock for clock in clocks if clock]
            return clocks[0] if clocks else None
        if kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
            return None
        return "async"

    def sources(self, bit):
        """Startpoints behind a net as (cell, port, clock), and the depth of logic before it."""
        if bit is None or isinstance(bit, str):
            return frozenset(), 0
        # Walk without recursion, because carry chains are deep
        stack = [bit]
        visiting = set()
        while stack:
            current = stack[-1]
            if self.memo.get(current) is not None:
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[current] = (frozenset(), 0)
                stack.pop()
                continue
            cell_name, port = self.driver[current]
            clock = self.startpoint(cell_name, port)
            if clock is not None:
                self.memo[current] = (frozenset({(cell_name, port, clock)}), 0)
                stack.pop()
                continue
            cell = self.cells[cell_name]
            inputs = [b for pin, bits in cell["connections"].items()
                      if cell["port_directions"].get(pin) == "input" and pin not in ("WCK", "CLK0", "CLK1",
                                                                                         "CLK2", "CLK3")
                      for b in bits if not isinstance(b, str)]
            # Cut a loop through logic at the net seen twice
            fresh = [b for b in inputs if self.memo.get(b) is None and b not in visiting]
            if fresh and current not in visiting:
                visiting.add(current)
                stack.extend(fresh)
                continue
            found = set()
            depth = 0
            for b in inputs:
                entry = self.memo.get(b)
                if entry:
                    found |= entry[0]
                    depth = max(depth, entry[1])
            self.memo[current] = (frozenset(found), depth + 1)
            visiting.discard(current)
            stack.pop()
        return self.memo[bit]

    def stage_instance(self, cell_name, depth=0):
        """The synchronizer instance that a stage flop belongs to."""
        bit = self.net_of(cell_name, "Q")
        for name in sorted(self.names.get(bit, [])):
            match = STAGE_NAME.match(name)
            if match:
                return match.group(1)
        match = re.match(r"^(.*)\.stage_TRELLIS_FF", cell_name)
        if match:
            return match.group(1)

        # A last stage is often named after the synchronizer's output, so
        # take the instance of the stage flop that drives it
        source = self.cells[cell_name]["attributes"].get("src", "").split(":")[0]
        for pin in ("M", "DI"):
            driver = self.driver.get(self.net_of(cell_name, pin))
            if driver and depth < 4 and self.cells[driver[0]]["type"] == "TRELLIS_FF" and \
                    self.cells[driver[0]]["attributes"].get("src", "").split(":")[0] == source:
                return self.stage_instance(driver[0], depth + 1)
        return None

    def register_names(self, cell_name, port):
        """Names of the register behind a startpoint, from its nets and its cell."""
        bit = self.net_of(cell_name, port)
        names = [re.sub(r"\[\d+\]$", "", name) for name in self.names.get(bit, [])]
        return names + [re.sub(r"_TRELLIS_FF.*$", "", cell_name)]

    def crossing_endpoints(self):
        """Every register input with a startpoint on another clock."""
        endpoints = []
        for cell_name, cell in self.cells.items():
            if cell["type"] != "TRELLIS_FF":
                continue
            clock = self.clock_net(cell_name, "CLK")
            for pin in FF_INPUTS:
                bit = self.net_of(cell_name, pin)
                if bit is None:
                    continue
                found, depth = self.sources(bit)
                foreign = sorted(s for s in found if s[2] not in (clock, "async"))
                if foreign:
                    endpoints.append({"cell": cell_name, "pin": pin, "clock": clock, "sources": foreign,
                                      "depth": depth, "src": cell["attributes"].get("src", ""),
                                      "async": any(s[2] == "async" for s in found)})
        return endpoints


# Detailed timing report

def read_arrivals(path):
    """Arrival times at every endpoint: (cell, port) to a list of (min, max, capture clock)."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the timing report {path}: {error}")
    if "detailed_net_timings" not in report:
        raise CheckError(f"{path} has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    arrivals = defaultdict(list)
    for net in report["detailed_net_timings"]:
        for endpoint in net.get("endpoints", []):
            delay = endpoint.get("delay")
            key = (endpoint.get("cell"), endpoint.get("port"))
            event = endpoint.get("event", "")
            try:
                low, high = (float(value) for value in delay)
                if not (math.isfinite(low) and math.isfinite(high)):
                    raise ValueError
            except (TypeError, ValueError):
                arrivals[key].append(("unparsed", repr(delay), clock_name(event.split(" ")[-1])))
                continue
            arrivals[key].append((low, high, clock_name(event.split(" ")[-1])))
    periods = {}
    for net, figures in report.get("fmax", {}).items():
        try:
            periods[clock_name(net)] = 1000.0 / float(figures["constraint"])
        except (KeyError, TypeError, ValueError, ZeroDivisionError):
            raise CheckError(f"{path}: clock {net} has no usable constraint: {figures}")
    return arrivals, periods


# Check of one routed design

def source_matches(names, patterns):
    return any(name == pattern or name.startswith(pattern + "[") for name in names for pattern in patterns)


def classify(netlist, endpoint, bounds):
    """The bound row of a crossing endpoint, or None."""
    file = endpoint["src"].split("|")[0].split(":")[0]
    for row in bounds:
        if row["kind"] == "data":
            continue
        wanted = SYNC_SOURCES[row["kind"]]
        pin_ok = endpoint["pin"] == "LSR" if row["kind"] == "reset" else endpoint["pin"] in ("DI", "M")
        if file.endswith(wanted) and pin_ok and netlist.stage_instance(endpoint["cell"]) in row["names"]:
            return row
    for row in bounds:
        if row["kind"] != "data":
            continue
        if all(source_matches(netlist.register_names(cell, port), row["names"])
               for cell, port, _ in endpoint["sources"]):
            return row
    return None


def check_design(seed_dir, bounds, verbose=False, label=None, plant=None):
    """Check one place-and-route folder. Returns (passed, failed, lines)."""
    seed_dir = Path(seed_dir)
    label = label or seed_dir.name
    lines = []

    def say(text):
        lines.append(text)
        print(text, flush=True)

    print(f"crossing-delays: {label}: reading {seed_dir / 'routed.json'}", flush=True)
    netlist = Netlist(seed_dir / "routed.json")
    arrivals, periods = read_arrivals(seed_dir / "report.json")
    if plant:
        plant(netlist, arrivals, periods)
    endpoints = netlist.crossing_endpoints()
    print(f"crossing-delays: {label}: {len(endpoints)} register inputs fed from another clock", flush=True)

    grouped = defaultdict(list)
    unlisted = defaultdict(list)
    for endpoint in endpoints:
        row = classify(netlist, endpoint, bounds)
        if row is None:
            key = (endpoint["src"].split("|")[0], endpoint["pin"], endpoint["clock"],
                   ", ".join(sorted({s[2] for s in endpoint["sources"]})))
            unlisted[key].append(endpoint)
        else:
            grouped[row["name"]].append(endpoint)

    passed = failed = 0
    for row in bounds:
        members = grouped.get(row["name"], [])
        problems = []
        source_periods = [periods.get(clock) for clock in row["from"]]
        source_period = min(source_periods) if None not in source_periods else None
        destination_period = periods.get(row["to"])
        reference_period = periods.get("clk_ref")
        if None in (source_period, destination_period, reference_period):
            problems.append(f"no period for {', '.join(row['from'])}, {row['to']} or clk_ref in the report")
        else:
            expected = rule_bound(row["rule"], source_period, destination_period, reference_period)
            if abs(expected - row["bound"]) > 0.0015:
                problems.append(f"bound {row['bound']:.3f} ns does not follow its rule '{row['rule']}' "
                                f"({expected:.3f} ns)")
        if not members:
            problems.append("not found in the routed netlist")
        if row["bits"] is not None and members and len(members) != row["bits"]:
            problems.append(f"{len(members)} synchronizer inputs found, table says {row['bits']}")

        worst = None
        logic = 0
        launches = 1
        for endpoint in members:
            if endpoint["clock"] != row["to"]:
                problems.append(f"{endpoint['cell']} is clocked by {endpoint['clock']}, not {row['to']}")
            wrong = sorted({s[2] for s in endpoint["sources"]} - set(row["from"]))
            if wrong:
                problems.append(f"{endpoint['cell']}.{endpoint['pin']} is also fed from {', '.join(wrong)}")
            figures = [entry for entry in arrivals.get((endpoint["cell"], endpoint["pin"]), [])
                       if entry[2] == endpoint["clock"]]
            if not figures:
                problems.append(f"no figure for {endpoint['cell']}.{endpoint['pin']} in the report")
                continue
            if any(entry[0] == "unparsed" for entry in figures):
                problems.append(f"unparsed figure {figures[0][1]} for {endpoint['cell']}.{endpoint['pin']}")
                continue
            figure = max(entry[1] for entry in figures)
            logic = max(logic, endpoint["depth"])
            launches = max(launches, len(figures))
            source = endpoint["sources"][0][0]
            if verbose:
                levels = f", {endpoint['depth']} LUT levels" if endpoint["depth"] else ""
                say(f"    {figure:7.3f} ns  {source} -> {endpoint['cell']}.{endpoint['pin']}{levels}")
            if worst is None or figure > worst[0]:
                worst = (figure, source, f"{endpoint['cell']}.{endpoint['pin']}")

        if worst is not None and worst[0] > row["bound"]:
            problems.append(f"worst {worst[0]:.3f} ns exceeds the bound {row['bound']:.3f} ns")
        figure = f"{worst[0]:6.3f} ns" if worst else "    none"
        path = "direct" if logic == 0 else f"through {logic} LUT level{'s' if logic > 1 else ''}"
        if launches > 1:
            path += f", worst of {launches} launch clocks"
        verdict = "FAIL" if problems else "pass"
        source = row["from"][0] if len(row["from"]) == 1 else "several"
        say(f"{verdict:4}  {label}  {row['name']:<36} {source:>9} -> {row['to']:<9} "
            f"{len(members):3} bits  worst {figure}  bound {row['bound']:7.3f} ns  {path}")
        if worst and (problems or verbose):
            say(f"      worst path {worst[1]} -> {worst[2]}")
        for problem in dict.fromkeys(problems):
            say(f"FAIL: {label}: {row['name']}: {problem}")
        if problems:
            failed += 1
        else:
            passed += 1

    for (src, pin, clock, sources), members in sorted(unlisted.items()):
        say(f"FAIL: {label}: crossing not in the bound table: {len(members)} {pin} input(s) of {src or 'no source'} "
            f"in {clock}, fed from {sources}, for example {members[0]['cell']}")
        failed += 1
    return passed, failed, lines


# Planted faults

def synthetic_design(folder, doc_bound="6.734", rows=None):
    """A small routed design with one Gray pointer, one flag and two data words."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    bit = iter(range(100, 1000))
    cells = {}
    netnames = {}
    arrivals = []
    clock_nets = {"clk_video": next(bit), "clk_sdram": next(bit), "clk_ref": next(bit)}
    for name, net in clock_nets.items():
        netnames[f"$glbnet${name}"] = {"bits": [net]}

    def flop(name, clock, data, q_name, pin="M", src="rtl/fpga/other.sv:1.1"):
        q = next(bit)
        cells[name] = {"type": "TRELLIS_FF", "attributes": {"src": src},
                       "port_directions": {pin: "input", "CLK": "input", "Q": "output"},
                       "connections": {pin: [data], "CLK": [clock_nets[clock]], "Q": [q]}}
        netnames[q_name] = {"bits": [q]}
        return q

    def lut(name, data):
        out = next(bit)
        cells[name] = {"type": "TRELLIS_COMB", "attributes": {},
                       "port_directions": {"A": "input", "F": "output"},
                       "connections": {"A": [data], "F": [out]}}
        return out

    def timing(cell, pin, delay, clock):
        arrivals.append({"net": "n", "driver": "d", "port": "Q", "event": "posedge $glbnet$clk_video",
                         "endpoints": [{"cell": cell, "port": pin, "event": f"posedge $glbnet${clock}",
                                        "delay": [delay - 0.1, delay]}]})

    for index in range(2):
        gray = flop(f"fifo.wr_gray_TRELLIS_FF_Q_{index}", "clk_video", next(bit), f"fifo.wr_gray[{index}]")
        first = flop(f"fifo.rd_ptr_sync.stage_TRELLIS_FF_Q_{index}", "clk_sdram", gray,
                     f"fifo.rd_ptr_sync.stage[{index}]", src="rtl/wrap/fpga/bvm_sync.sv:18.5")
        flop(f"fifo.rd_ptr_sync.stage_TRELLIS_FF_Q_{index + 2}", "clk_sdram", first,
             f"fifo.rd_ptr_sync.stage[{index + 2}]", src="rtl/wrap/fpga/bvm_sync.sv:18.5")
        timing(f"fifo.rd_ptr_sync.stage_TRELLIS_FF_Q_{index}", "M", 1.2 + index, "clk_sdram")
    req = flop("bundle.req_TRELLIS_FF_Q", "clk_sdram", next(bit), "bundle.req")
    flop("bundle.req_sync.stage_TRELLIS_FF_Q", "clk_video", lut("bundle.req_LUT4_Z", req),
         "bundle.req_sync.stage[0]", pin="DI", src="rtl/wrap/fpga/bvm_sync.sv:18.5")
    timing("bundle.req_sync.stage_TRELLIS_FF_Q", "DI", 1.9, "clk_video")
    held = flop("bundle.held_TRELLIS_FF_Q", "clk_sdram", next(bit), "bundle.held[0]")
    flop("capture.width_TRELLIS_FF_Q", "clk_video", held, "capture.width[0]", src="rtl/lib/bvm_toggle_bundle.sv:1.1")
    timing("capture.width_TRELLIS_FF_Q", "M", 2.5, "clk_video")
    fields = flop("request.held_TRELLIS_FF_Q", "clk_sdram", next(bit), "request.held[0]")
    flop("reader.fields_TRELLIS_FF_Q", "clk_video", fields, "reader.fields[0]",
         src="rtl/lib/bvm_request_crossing.sv:1.1")
    timing("reader.fields_TRELLIS_FF_Q", "M", 9.0, "clk_video")

    design = {"modules": {"top": {"cells": cells, "netnames": netnames}}}
    (folder / "routed.json").write_text(json.dumps(design))
    report = {"fmax": {"$glbnet$clk_video": {"achieved": 160.0, "constraint": 148.5},
                       "$glbnet$clk_sdram": {"achieved": 160.0, "constraint": 133.33},
                       "$glbnet$clk_ref": {"achieved": 80.0, "constraint": 25.0}},
              "detailed_net_timings": arrivals}
    (folder / "report.json").write_text(json.dumps(report))
    rows = rows or [
        ("Capture FIFO write pointer", "fifo.rd_ptr_sync", "clk_video", "clk_sdram", "gray", "2", "smaller period",
         doc_bound),
        ("Bundle request", "bundle.req_sync", "clk_sdram", "clk_video", "flag", "1", "destination period", "6.734"),
        ("Bundle data", "bundle.held", "clk_sdram", "clk_video", "data", "any", "two destination periods",
         "13.468"),
        ("Request fields", "request.held", "clk_sdram", "clk_video", "data", "any", "four destination periods",
         "26.936"),
    ]
    table = ["Routed delay bounds", "-------------------", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Crossing", "     - Netlist names", "     - From", "     - To", "     - Kind", "     - Bits",
             "     - Rule", "     - Bound (ns)"]
    for row in rows:
        table.append(f"   * - {row[0]}")
        table += [f"     - {cell}" for cell in row[1:]]
    (folder / "crossings.rst").write_text("Clock crossings\n===============\n\n" + "\n".join(table) +
                                          "\n\nNext\n----\n")
    return folder


def edit_json(path, change):
    data = json.loads(Path(path).read_text())
    change(data)
    Path(path).write_text(json.dumps(data))


def set_delay(cell, value):
    def change(report):
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                if endpoint["cell"] == cell:
                    endpoint["delay"] = value
    return change


def drop_endpoint(cell):
    def change(report):
        for net in report["detailed_net_timings"]:
            net["endpoints"] = [endpoint for endpoint in net["endpoints"] if endpoint["cell"] != cell]
    return change


def add_unlisted(design):
    cells = design["modules"]["top"]["cells"]
    held = cells["bundle.req_TRELLIS_FF_Q"]["connections"]["Q"][0]
    cells["stray_TRELLIS_FF_Q"] = {"type": "TRELLIS_FF", "attributes": {"src": "rtl/fpga/stray.sv:3.1"},
                                   "port_directions": {"CE": "input", "CLK": "input", "Q": "output"},
                                   "connections": {"CE": [held], "CLK": cells["capture.width_TRELLIS_FF_Q"]
                                                   ["connections"]["CLK"], "Q": [999]}}


def drop_cell(name):
    def change(design):
        del design["modules"]["top"]["cells"][name]
    return change


def selftest(seed_dirs):
    """A good synthetic design must pass and every planted fault must fail."""
    plants = [
        ("good design", None, None, None),
        ("long route on a Gray pointer bit", "report.json",
         set_delay("fifo.rd_ptr_sync.stage_TRELLIS_FF_Q_1", [7.0, 7.1]), "worst 7.100 ns exceeds the bound"),
        ("wrong bound in the table", "doc", "1.000", "exceeds the bound 1.000 ns"),
        ("bound that does not follow its rule", "doc", "7.500", "does not follow its rule"),
        ("crossing without a figure", "report.json", drop_endpoint("bundle.req_sync.stage_TRELLIS_FF_Q"),
         "no figure for bundle.req_sync"),
        ("figure that cannot be parsed", "report.json",
         set_delay("fifo.rd_ptr_sync.stage_TRELLIS_FF_Q_0", ["x", 1.0]), "unparsed figure"),
        ("pointer bit missing from the netlist", "routed.json",
         drop_cell("fifo.rd_ptr_sync.stage_TRELLIS_FF_Q_1"), "1 synchronizer inputs found, table says 2"),
        ("crossing missing from the table", "routed.json", add_unlisted, "crossing not in the bound table"),
        ("long route on handshake data", "report.json", set_delay("capture.width_TRELLIS_FF_Q", [14.0, 14.2]),
         "Bundle data: worst 14.200 ns exceeds"),
        ("long route on held request fields", "report.json",
         set_delay("reader.fields_TRELLIS_FF_Q", [27.0, 27.2]), "Request fields: worst 27.200 ns exceeds"),
        ("listed crossing missing from the netlist", "routed.json", drop_cell("reader.fields_TRELLIS_FF_Q"),
         "Request fields: not found in the routed netlist"),
    ]
    passed = failed = 0
    for name, target, change, expected in plants:
        with tempfile.TemporaryDirectory() as folder:
            design = synthetic_design(Path(folder) / "seed-1", doc_bound=change if target == "doc" else "6.734")
            if target in ("report.json", "routed.json"):
                edit_json(design / target, change)
            run = subprocess.run([sys.executable, __file__, "--doc", str(design / "crossings.rst"), str(design)],
                                 capture_output=True, text=True)
            caught = [line for line in run.stdout.splitlines() if line.startswith("FAIL:")]
            if expected is None:
                ok = run.returncode == 0 and not caught
                outcome = "passes"
            else:
                caught = [line for line in caught if expected in line]
                ok = run.returncode != 0 and bool(caught)
                outcome = f"caught, {caught[0] if caught else ''}"
            print(f"crossing-delays-selftest: {name}: {outcome if ok else f'exit {run.returncode}, NOT as expected'}")
            if not ok:
                print(run.stdout + run.stderr)
            passed += ok
            failed += not ok

    # Plant a long route on one pointer bit of each real design given
    for seed_dir in seed_dirs:
        bounds = read_bounds(DOC)

        def plant(netlist, arrivals, periods):
            for key in arrivals:
                if key[1] != "M" or netlist.stage_instance(key[0]) != "u_fpga.u_capture_fifo.rd_ptr_sync":
                    continue
                found, _ = netlist.sources(netlist.net_of(key[0], "M"))
                if any(source[2] == "clk_video" for source in found):
                    arrivals[key] = [(low + 8.0, high + 8.0, clock) for low, high, clock in arrivals[key]]
                    print(f"crossing-delays-selftest: planted 8 ns more on {key[0]}.{key[1]}")
                    return
            raise CheckError("no capture FIFO pointer bit to plant on")

        good, bad, lines = check_design(seed_dir, bounds, label=f"{Path(seed_dir).name} planted", plant=plant)
        caught = [line for line in lines if line.startswith("FAIL") and "Capture FIFO write pointer" in line]
        ok = bool(caught)
        print(f"crossing-delays-selftest: long route planted in {seed_dir}: "
              f"{'caught, ' + caught[0] if ok else 'NOT caught'}")
        passed += ok
        failed += not ok

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seed_dirs", nargs="*", help="place-and-route folders with routed.json and report.json")
    parser.add_argument("--doc", default=str(DOC), help="document with the bound table")
    parser.add_argument("--summary", help="file for the result lines")
    parser.add_argument("--verbose", action="store_true", help="print every synchronizer input")
    parser.add_argument("--selftest", action="store_true", help="check the checker on planted faults")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.seed_dirs)
    if not args.seed_dirs:
        parser.error("give at least one place-and-route folder")

    passed = failed = 0
    lines = []
    try:
        bounds = read_bounds(args.doc)
        print(f"crossing-delays: {len(bounds)} crossings in the bound table of {args.doc}", flush=True)
        for seed_dir in args.seed_dirs:
            good, bad, seed_lines = check_design(seed_dir, bounds, args.verbose)
            passed += good
            failed += bad
            lines += seed_lines
    except CheckError as error:
        lines.append(f"FAIL: {error}")
        print(lines[-1])
        failed += 1
    result = f"{passed} passed, {failed} failed"
    print(result)
    if args.summary:
        Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(args.summary).write_text("\n".join(lines + [result]) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
