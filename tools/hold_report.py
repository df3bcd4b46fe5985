#!/usr/bin/env python3
"""Worst hold slack per clock of a routed design."""

import argparse
import json
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from crossing_delays import CheckError, Netlist, read_arrivals  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CLOCKS = ("clk_video", "clk_sdram", "clk_core", "clk_usb", "clk_ref", "usb_clk_monitor")
TRIPLE = r"\(([-0-9.]+):([-0-9.]+):([-0-9.]+)\)"
INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) " + TRIPLE + r"(?: " + TRIPLE + r")?\)")
SETUPHOLD = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) " + TRIPLE + r" "
                       + TRIPLE + r"\)")
INSTANCE = re.compile(r"\(INSTANCE ([^)]*)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    instance, pin = unescape(text).rsplit("/", 1)
    return instance, pin


class Delays:
    """Minimum arcs and hold times from nextpnr's SDF, in ns."""

    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read the SDF {path}: {error}")
        if "(DELAYFILE" not in text[:200]:
            raise CheckError(f"{path} is not an SDF file")
        self.route = {}
        self.arcs = defaultdict(list)
        self.holds = {}
        chunks = text.split("\n  (CELL\n")
        for match in INTERCONNECT.finditer(text):
            source, sink = split_pin(match.group(1)), split_pin(match.group(2))
            self.route[(source, sink)] = (min(float(match.group(3)), float(match.group(6))) / 1000.0,
                                          max(float(match.group(5)), float(match.group(8))) / 1000.0)
        for chunk in chunks[1:]:
            instance = INSTANCE.search(chunk)
            if not instance:
                raise CheckError(f"{path}: a CELL without an INSTANCE")
            cell = unescape(instance.group(1))
            for match in IOPATH.finditer(chunk):
                low = float(match.group(3))
                if match.group(6) is not None:
                    low = min(low, float(match.group(6)))
                self.arcs[cell].append((match.group(1), match.group(2), low / 1000.0))
            for match in SETUPHOLD.finditer(chunk):
                key = (cell, match.group(1), match.group(3))
                self.holds[key] = max(self.holds.get(key, float("-inf")), float(match.group(9)) / 1000.0)
        if not self.route or not self.holds:
            raise CheckError(f"{path} has no interconnect or no timing checks")


class MinArrival:
    """Earliest arrival at every net, per launch clock, from the SDF figures."""

    def __init__(self, netlist, delays):
        self.netlist = netlist
        self.delays = delays
        self.clock_nets = {}
        for cell_name, cell in netlist.cells.items():
            if cell["type"] in ("DCCA", "EHXPLLL"):
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) == "output" and port != "LOCK":
                        for bit in bits:
                            self.clock_nets[bit] = netlist.clock_net(cell_name, port)
        self.memo = {}

    def sink_arrival(self, cell_name, pin):
        """Launch clock to (earliest arrival, source cell, route) at a cell input."""
        bit = self.netlist.net_of(cell_name, pin)
        if bit is None or bit not in self.netlist.driver:
            return {}
        driver = self.netlist.driver[bit]
        route = self.delays.route.get((driver, (cell_name, pin)))
        if route is None:
            raise CheckError(f"no interconnect delay from {driver[0]}/{driver[1]} to {cell_name}/{pin}")
        return {clock: (arrival + route[0], source) for clock, (arrival, source) in self.net(bit).items()}

    def clock_arrival(self, cell_name, pin, latest):
        """Delay of the clock network to a clock pin, zero on a global network."""
        bit = self.netlist.net_of(cell_name, pin)
        route = self.delays.route.get((self.netlist.driver.get(bit), (cell_name, pin)), (0.0, 0.0))
        return route[1] if latest else route[0]

    def net(self, bit):
        # Walk without recursion, because carry chains are deep
        stack = [bit]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            cell_name, port = self.netlist.driver[current]
            cell = self.netlist.cells[cell_name]
            arcs = [arc for arc in self.delays.arcs.get(cell_name, []) if arc[1] == port]
            inputs = []
            for pin, _, delay in arcs:
                in_bit = self.netlist.net_of(cell_name, pin)
                if in_bit is not None and in_bit in self.netlist.driver and in_bit not in self.clock_nets:
                    inputs.append(in_bit)
            fresh = [b for b in inputs if b not in self.memo and b not in visiting]
            if fresh and current not in visiting:
                visiting.add(current)
                stack.extend(fresh)
                continue
            result = {}
            for pin, _, delay in arcs:
                in_bit = self.netlist.net_of(cell_name, pin)
                if in_bit is None:
                    continue
                if in_bit in self.clock_nets:
                    launch = self.clock_arrival(cell_name, pin, latest=False)
                    candidates = {self.clock_nets[in_bit]: (launch + delay, cell_name)}
                elif in_bit in self.memo:
                    route = self.delays.route.get((self.netlist.driver[in_bit], (cell_name, pin)), (0.0, 0.0))[0]
                    candidates = {clock: (arrival + route + delay, source)
                                  for clock, (arrival, source) in self.memo[in_bit].items()}
                else:
                    continue
                for clock, value in candidates.items():
                    if clock not in result or value[0] < result[clock][0]:
                        result[clock] = value
            if not arcs and cell["type"] in ("TRELLIS_IO", "EHXPLLL"):
                result = {"async": (0.0, cell_name)}
            self.memo[current] = result
            visiting.discard(current)
            stack.pop()
        return self.memo[bit]


def hold_endpoints(netlist, delays, arrival):
    """Every timing check whose data is launched by the clock that checks it."""
    for (cell_name, pin, clock_pin), hold in delays.holds.items():
        if cell_name not in netlist.cells:
            raise CheckError(f"SDF cell {cell_name} is not in the routed netlist")
        clock_bit = netlist.net_of(cell_name, clock_pin)
        if clock_bit not in arrival.clock_nets:
            continue
        clock = arrival.clock_nets[clock_bit]
        launches = arrival.sink_arrival(cell_name, pin)
        if clock in launches:
            time, source = launches[clock]
            yield clock, cell_name, pin, time, hold + arrival.clock_arrival(cell_name, clock_pin, latest=True), source


def check_design(seed_dir, sdf, endpoint=None, label=None):
    seed_dir = Path(seed_dir)
    label = label or seed_dir.name
    lines = []

    def say(text):
        lines.append(text)
        print(text, flush=True)

    print(f"hold-report: {label}: reading {seed_dir / 'routed.json'}, {seed_dir / 'report.json'} and {sdf}",
          flush=True)
    netlist = Netlist(seed_dir / "routed.json")
    delays = Delays(sdf)
    arrival = MinArrival(netlist, delays)
    report, _ = read_arrivals(seed_dir / "report.json")

    worst = {}
    worst_report = {}
    counts = defaultdict(int)
    for clock, cell_name, pin, time, hold, source in hold_endpoints(netlist, delays, arrival):
        counts[clock] += 1
        slack = time - hold
        if clock not in worst or slack < worst[clock][0]:
            worst[clock] = (slack, time, hold, source, f"{cell_name}.{pin}")

        # nextpnr's own earliest arrival takes the maximum route delay
        figures = [entry for entry in report.get((cell_name, pin), []) if entry[2] == clock]
        if figures and all(entry[0] != "unparsed" for entry in figures):
            reported = min(entry[0] for entry in figures) - hold
            if clock not in worst_report or reported < worst_report[clock][0]:
                worst_report[clock] = (reported, f"{cell_name}.{pin}")
        if endpoint == f"{cell_name}.{pin}":
            say(f"    endpoint {endpoint}: earliest arrival {time:.3f} ns from {source}, hold {hold:.3f} ns, "
                f"slack {slack:.3f} ns; report arrivals {[entry[:2] for entry in figures]}")

    passed = failed = 0
    for clock in list(CLOCKS) + sorted(set(worst) - set(CLOCKS)):
        if clock not in worst:
            say(f"FAIL  {label}  {clock:<9}  no hold endpoint found")
            failed += 1
            continue
        slack, time, hold, source, sink = worst[clock]
        reported = worst_report.get(clock)
        extra = f"  report {reported[0]:6.3f} ns" if reported else "  report   none"
        verdict = "pass" if slack >= 0 else "FAIL"
        say(f"{verdict:4}  {label}  {clock:<9}  worst hold slack {slack:6.3f} ns{extra}  over {counts[clock]} "
            f"endpoints  ({source} -> {sink}, arrival {time:.3f} ns, hold {hold:.3f} ns)")
        if slack < 0:
            say(f"FAIL: {label}: {clock}: hold violated by {-slack:.3f} ns at {sink}")
            failed += 1
        else:
            passed += 1
    return passed, failed, lines


def make_sdf(seed_dir, sdf, lpf):
    """Write the SDF of a routed design with nextpnr, without placing or routing again."""
    Path(sdf).parent.mkdir(parents=True, exist_ok=True)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--lpf", str(lpf),
               "--json", str(Path(seed_dir) / "routed.json"), "--no-pack", "--no-place", "--no-route",
               "--sdf", str(sdf), "--log", str(Path(sdf).with_suffix(".log")), "--quiet"]
    print(f"hold-report: writing {sdf} with nextpnr from {Path(seed_dir) / 'routed.json'}", flush=True)
    return subprocess.Popen(command)


# Planted faults

def synthetic_design(folder, route_ps=40, hold_ps=231):
    """Two flops on clk_core with one route between them, and the other clocks with one flop pair each."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    cells = {}
    netnames = {}
    interconnect = []
    sdf_cells = []
    bit = iter(range(100, 1000))
    arrivals = []
    for clock in CLOCKS:
        clock_bit = next(bit)
        cells[f"$gbuf${clock}"] = {"type": "DCCA", "attributes": {}, "port_directions": {"CLKO": "output"},
                                   "connections": {"CLKO": [clock_bit]}}
        netnames[f"$glbnet${clock}"] = {"bits": [clock_bit]}
        launch, capture, data = f"{clock}_a", f"{clock}_b", next(bit)
        for name, q in ((launch, data), (capture, next(bit))):
            cells[name] = {"type": "TRELLIS_FF", "attributes": {},
                           "port_directions": {"M": "input", "CLK": "input", "Q": "output"},
                           "connections": {"M": [data if name == capture else "0"], "CLK": [clock_bit], "Q": [q]}}
            sdf_cells.append(f'    (CELLTYPE "TRELLIS_FF")\n    (INSTANCE {name})\n    (DELAY\n      (ABSOLUTE\n'
                             f'        (IOPATH CLK Q (329:362:395) (329:362:395))\n      )\n    )\n'
                             f'    (TIMINGCHECK\n      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) '
                             f'({hold_ps}:{hold_ps}:{hold_ps}))\n    )\n    )\n')
        delay = route_ps if clock == "clk_core" else 300
        interconnect.append(f"        (INTERCONNECT {launch}/Q {capture}/M ({delay}:{delay}:{delay + 50}) "
                            f"({delay}:{delay}:{delay + 50}))")
        arrivals.append({"net": "n", "driver": launch, "port": "Q", "event": f"posedge $glbnet${clock}",
                         "endpoints": [{"cell": capture, "port": "M", "event": f"posedge $glbnet${clock}",
                                        "delay": [0.329 + (delay + 50) / 1000, 0.395 + (delay + 50) / 1000]}]})
    sdf = ("(DELAYFILE\n  (SDFVERSION \"3.0\")\n  (CELL\n    (CELLTYPE \"top\")\n    (INSTANCE )\n    (DELAY\n"
           "      (ABSOLUTE\n" + "\n".join(interconnect) + "\n      )\n    )\n  )\n" +
           "".join("  (CELL\n" + cell for cell in sdf_cells) + ")\n")
    (folder / "routed.sdf").write_text(sdf)
    (folder / "routed.json").write_text(json.dumps({"modules": {"top": {"cells": cells, "netnames": netnames}}}))
    (folder / "report.json").write_text(json.dumps({"fmax": {}, "detailed_net_timings": arrivals}))
    return folder


def selftest():
    """Hand-computed slacks on a small design, and a planted hold violation."""
    cases = [
        ("short route, slack 0.329 + 0.040 - 0.231 = 0.138 ns", {"route_ps": 40},
         "clk_core   worst hold slack  0.138 ns", 0),
        ("planted zero route and a 0.400 ns hold, slack -0.071 ns", {"route_ps": 0, "hold_ps": 400},
         "hold violated by 0.071 ns", 1),
    ]
    passed = failed = 0
    for name, settings, expected, code in cases:
        with tempfile.TemporaryDirectory() as folder:
            design = synthetic_design(Path(folder) / "seed-1", **settings)
            run = subprocess.run([sys.executable, __file__, str(design)], capture_output=True, text=True)
            ok = run.returncode == code and expected in run.stdout
            print(f"hold-report-selftest: {name}: {'as expected' if ok else 'NOT as expected'}")
            if not ok:
                print(run.stdout + run.stderr)
            passed += ok
            failed += not ok
    with tempfile.TemporaryDirectory() as folder:
        design = synthetic_design(Path(folder) / "seed-1")
        (design / "routed.sdf").write_text("not an sdf\n")
        run = subprocess.run([sys.executable, __file__, str(design)], capture_output=True, text=True)
        ok = run.returncode != 0 and "not an SDF file" in run.stdout
        print(f"hold-report-selftest: unreadable SDF: {'fails as expected' if ok else 'NOT caught'}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seed_dirs", nargs="*", help="place-and-route folders with routed.json and report.json")
    parser.add_argument("--sdf-root", help="folder with seed-N/routed.sdf, when the SDF is not in the seed folder")
    parser.add_argument("--make-sdf", action="store_true", help="write a missing SDF with nextpnr first")
    parser.add_argument("--lpf", default=str(ROOT / "constr" / "bvm_top.lpf"))
    parser.add_argument("--endpoint", help="print the figures of one endpoint, as cell.pin")
    parser.add_argument("--summary", help="file for the result lines of each seed, {seed} is replaced")
    parser.add_argument("--selftest", action="store_true", help="check the report on hand-computed cases")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.seed_dirs:
        parser.error("give at least one place-and-route folder")

    sdfs = {}
    for seed_dir in args.seed_dirs:
        own = Path(seed_dir) / "routed.sdf"
        sdfs[seed_dir] = own if own.is_file() or not args.sdf_root else Path(args.sdf_root) / Path(seed_dir).name / \
            "routed.sdf"
    if args.make_sdf:
        jobs = [make_sdf(seed_dir, sdf, args.lpf) for seed_dir, sdf in sdfs.items()
                if not sdf.is_file() or sdf.stat().st_mtime < (Path(seed_dir) / "routed.json").stat().st_mtime]
        for job in jobs:
            job.wait()

    passed = failed = 0
    for seed_dir, sdf in sdfs.items():
        try:
            good, bad, lines = check_design(seed_dir, sdf, args.endpoint)
        except CheckError as error:
            good, bad, lines = 0, 1, [f"FAIL: {Path(seed_dir).name}: {error}"]
            print(lines[0])
        passed += good
        failed += bad
        if args.summary:
            path = Path(args.summary.replace("{seed}", Path(seed_dir).name))
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text("\n".join(lines + [f"{good} passed, {bad} failed"]) + "\n")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
