#!/usr/bin/env python3
"""I/O timing budgets."""

import argparse
import copy
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DATABASE = Path("/usr/local/share/trellis/database/ECP5/timing/speed_8")
DOCUMENT = ROOT / "doc" / "io_timing.rst"
TOP = ROOT / "rtl" / "fpga" / "bvm_top.sv"

# Device figures, looked up in cells.json by cell type and arc
DEVICE = {
    "ireg_setup": ("IOLOGIC:MODE=IREG", "setup of DI"),
    "ireg_hold": ("IOLOGIC:MODE=IREG", "hold of DI"),
    "oreg": ("IOLOGIC:MODE=OREG", "CLK to IOLDO"),
    "tsreg": ("IOLOGIC:MODE=TSREG", "CLK to IOLTO"),
    "oddr": ("IOLOGIC:MODE=ODDRX1F", "CLK to IOLDO"),
    "in18": ("PIO:IOTYPE=LVCMOS18", "PAD to PADDI"),
    "in33": ("PIO:IOTYPE=LVCMOS33", "PAD to PADDI"),
    "out33": ("PIO:IOTYPE=LVCMOS33", "PADDO to PAD"),
    "oe33": ("PIO:IOTYPE=LVCMOS33", "PADDT to PAD"),
}

# Assumed figures of the receiver, SDRAM, FT600, board and clock network (ns).
# None of them comes from a data sheet of a chosen part.
ASSUMED = {
    "rx_before": ("receiver data valid before its clock edge", 2.0, 2.0),
    "rx_after": ("receiver data valid after its clock edge", 1.0, 1.0),
    "rx_skew": ("board skew, receiver data to clock", 0.1, 0.1),
    "net": ("PLL and global network delay", 0.0, 1.5),
    "tac": ("SDRAM access time from clock, CL 3 (tAC)", 5.4, 5.4),
    "toh": ("SDRAM output hold from clock (tOH)", 2.7, 2.7),
    "tis": ("SDRAM input setup (tIS)", 1.5, 1.5),
    "tih": ("SDRAM input hold (tIH)", 0.8, 0.8),
    "flight": ("board flight time to or from the SDRAM", 0.4, 0.6),
    "skew": ("skew between two global networks of one PLL", 0.3, 0.3),
    "ft_valid": ("FT600 output valid after its clock edge", 1.0, 7.0),
    "ft_setup": ("FT600 input setup before its clock edge", 1.0, 1.0),
    "ft_hold": ("FT600 input hold after its clock edge", 0.0, 0.0),
    "ft_skew": ("board skew, FT600 data to clock", 0.1, 0.1),
}

# Phase settings of bvm_top: clock, PLL instance, output, reference output, parameter
PHASES = {
    "video": ("clk_video", "pll_video", "CLKOS", "CLKOP", "VIDEO_PHASE_STEPS"),
    "sdram": ("clk_sdram_pin", "pll_sys", "CLKOS2", "CLKOS", "SDRAM_PIN_PHASE_STEPS"),
    "usb": ("clk_usb", "pll_usb", "CLKOS", "CLKOP", "USB_PHASE_STEPS"),
}

# Budgets: interface, check as named in the document, arithmetic, phase setting
BUDGETS = [
    ("video", "receiver data setup at the input flop",
     "{rx_before} - {rx_skew} - {in18_max} + {in18_min} + {net_min} - {video_lead} - {ireg_setup}"),
    ("video", "receiver data hold at the input flop",
     "{rx_after} - {rx_skew} + {in18_min} - ({in18_max} + {net_max} - {video_lead}) - {ireg_hold}"),
    ("sdram", "command and write data setup",
     "{sdram_offset} + {oddr_min} + {out33_min} - {skew} - ({oreg} + {out33_max}) - {tis}"),
    ("sdram", "first write data after a read, setup",
     "{sdram_offset} + {oddr_min} + {out33_min} - {skew} - ({tsreg} + {oe33_max}) - {tis}"),
    ("sdram", "command and write data hold",
     "{sdram_period} + {oreg} + {out33_min} - ({sdram_offset} + {oddr_max} + {out33_max} + {skew}) - {tih}"),
    ("sdram", "read data setup at the input flop",
     "2 * {sdram_period} - {ireg_setup} - ({sdram_offset} + {oddr_max} + {out33_max} + {skew} + 2 * {flight_max}"
     " + {tac} + {in33_max})"),
    ("sdram", "read data hold at the input flop",
     "{sdram_offset} + {oddr_min} + {out33_min} - {skew} + 2 * {flight_min} + {toh} + {in33_min}"
     " - {sdram_period} - {ireg_hold}"),
    ("usb", "FT600 data setup at the input flop",
     "{usb_period} - {usb_lead} + {in33_min} + {net_min} - {ireg_setup} - ({ft_valid_max} + {ft_skew} + {in33_max})"),
    ("usb", "FT600 data hold at the input flop",
     "{ft_valid_min} - {ft_skew} + {in33_min} - ({in33_max} + {net_max} - {usb_lead}) - {ireg_hold}"),
    ("usb", "output setup at the FT600",
     "{usb_period} - {ft_setup} - ({in33_max} + {net_max} - {usb_lead} + {oreg} + {out33_max} + {ft_skew})"),
    ("usb", "bus turn-on setup at the FT600",
     "{usb_period} - {ft_setup} - ({in33_max} + {net_max} - {usb_lead} + {tsreg} + {oe33_max} + {ft_skew})"),
    ("usb", "output hold at the FT600",
     "{in33_min} + {net_min} - {usb_lead} + {oreg} + {out33_min} - {ft_skew} - {ft_hold}"),
]

# Names that would mean the database has learned the PLL, the global network
# or the wires between PIO and IOLOGIC
LACKING_CELLS = re.compile(r"PLL|DCC|DCS|CLKDIV|ECLK")
LACKING_ARCS = re.compile(r"pll|dcc|glb|global|clk|pio|iol|padd|hpbx|vptx", re.IGNORECASE)


class FigureMissing(Exception):
    pass


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{text} {'ok' if ok else 'FAILED'}", flush=True)


def ns(value):
    """Format a figure in ns as the document writes it."""
    text = f"{value:.3f}"
    return text[:-2] if text.endswith("00") else text


def lookup(cells, cell, arc):
    """Min and max of one arc of one cell type, in ns."""
    entries = cells.get(cell)
    if entries is None:
        raise FigureMissing(f"cell type {cell} not in cells.json")
    match = re.fullmatch(r"(setup|hold) of (\w+)", arc)
    if match:
        kind, pin = match.groups()
        for entry in entries:
            if entry.get("type") == "SetupHold" and entry.get("pin") == pin and entry.get("clock") == ["posedge", "CLK"]:
                return entry[kind][0] / 1000, entry[kind][2] / 1000
        raise FigureMissing(f"{cell}: no {kind} of {pin} to posedge CLK in cells.json")
    match = re.fullmatch(r"(\w+) to (\w+)", arc)
    if match:
        source, sink = match.groups()
        for entry in entries:
            if entry.get("type") == "IOPath" and entry.get("from_pin") == source and entry.get("to_pin") == sink:
                low = min(entry["rising"][0], entry["falling"][0])
                high = max(entry["rising"][2], entry["falling"][2])
                return low / 1000, high / 1000
        raise FigureMissing(f"{cell}: no path {source} to {sink} in cells.json")
    raise FigureMissing(f"{cell}: arc '{arc}' is not understood")


def pll_settings(text):
    """Each EHXPLLL of bvm_top with its CLKI frequency and evaluated parameters."""
    parameters = {name: int(value) for name, value in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", text)}
    plls = {}
    for match in re.finditer(r"EHXPLLL\s*#\((.*?)\)\s*(\w+)\s*\(", text, re.DOTALL):
        head = text[:match.start()]
        frequency = re.findall(r'FREQUENCY_PIN_CLKI\s*=\s*"([\d.]+)"', head)
        if not frequency:
            raise FigureMissing(f"{match.group(2)}: no FREQUENCY_PIN_CLKI attribute")
        settings = {"input": float(frequency[-1])}
        for name, expression in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1)):
            expression = expression.strip()
            if expression.startswith('"'):
                settings[name] = expression.strip('"')
                continue
            for parameter, value in parameters.items():
                expression = re.sub(rf"\b{parameter}\b", str(value), expression)
            if not re.fullmatch(r"[\d\s+\-*/%()]+", expression):
                raise FigureMissing(f"{match.group(2)}.{name}: cannot evaluate '{expression}'")
            settings[name] = eval(expression.replace("/", "//"), {"__builtins__": {}})
        plls[match.group(2)] = settings
    return parameters, plls


def phase_figures(parameters, plls):
    """Step, offset and period of each phase setting, from the PLL parameters."""
    result = {}
    for key, (clock, instance, output, reference, parameter) in PHASES.items():
        if instance not in plls or parameter not in parameters:
            raise FigureMissing(f"{instance} or {parameter} not found in bvm_top.sv")
        pll = plls[instance]
        feedback = pll["FEEDBK_PATH"]
        vco = pll["input"] / pll["CLKI_DIV"] * pll["CLKFB_DIV"] * pll[f"{feedback}_DIV"]
        step = 1000 / vco / 8
        steps = 8 * (pll[f"{output}_CPHASE"] - pll[f"{reference}_CPHASE"]) + pll[f"{output}_FPHASE"] - \
            pll[f"{reference}_FPHASE"]
        divider = pll[f"{output}_DIV"]
        result[key] = {
            "clock": clock, "instance": instance, "parameter": parameter, "setting": parameters[parameter],
            "vco": vco, "divider": divider, "step": step, "steps": steps,
            "offset": steps * step, "period": 8 * divider * step,
        }
    return result


def figures(cells, assumed, phases, tally):
    """Every named figure that the budgets use, rounded as the document prints it."""
    values = {}
    for name, (cell, arc) in DEVICE.items():
        try:
            low, high = lookup(cells, cell, arc)
        except FigureMissing as error:
            tally.check(False, f"database {name}: {error}")
            continue
        tally.check(True, f"database {name}: {cell} {arc} = {ns(low)} to {ns(high)} ns")
        values[name], values[f"{name}_min"], values[f"{name}_max"] = high, low, high
    for name, (_, low, high) in assumed.items():
        values[name], values[f"{name}_min"], values[f"{name}_max"] = high, low, high
    values["video_lead"] = phases["video"]["period"] - phases["video"]["offset"]
    values["sdram_offset"] = phases["sdram"]["offset"]
    values["sdram_period"] = phases["sdram"]["period"]
    values["usb_lead"] = phases["usb"]["period"] - phases["usb"]["offset"]
    values["usb_period"] = phases["usb"]["period"]
    return {name: ns(value) for name, value in values.items()}


def evaluate(arithmetic):
    if not re.fullmatch(r"[\d\s.+\-*()]+", arithmetic):
        raise ValueError(f"not plain arithmetic: {arithmetic}")
    return eval(arithmetic, {"__builtins__": {}})


def budgets(values, phases, tally):
    """Each budget's arithmetic and margin, checked for a negative margin."""
    result = {}
    for interface, check, template in BUDGETS:
        try:
            arithmetic = template.format(**values)
        except KeyError as error:
            tally.check(False, f"budget {check}: figure {error} missing")
            continue
        margin = round(evaluate(arithmetic), 3)
        phase = phases[interface]
        setting = f"{phase['parameter']} = {phase['setting']}"
        tally.check(margin >= 0, f"budget {check}: {arithmetic} = {margin:.3f} ns, with {setting}")
        result[check] = (arithmetic, f"{margin:.3f}")
    return result


def list_tables(text):
    """Rows of every list-table in the document, by title, markup removed."""
    tables = {}
    for match in re.finditer(r"^\.\. list-table:: (.+)\n((?:[ \t]+.*\n|\n)+)", text, re.MULTILINE):
        rows = []
        for line in match.group(2).splitlines():
            cell = re.match(r"\s+(\* )?- ?(.*)$", line)
            if not cell or line.strip().startswith(":"):
                continue
            if cell.group(1):
                rows.append([])
            if rows:
                rows[-1].append(re.sub(r"``|\\ ", "", re.sub(r"\*(\S[^*]*)\*", r"\1", cell.group(2))).strip())
        tables[match.group(1).strip()] = rows[1:]
    return tables


def table(tables, start):
    for title, rows in tables.items():
        if title.startswith(start):
            return rows
    return None


def compare_document(text, cells, assumed, phases, computed, tally):
    """The document quotes the same figures and margins as computed here."""
    tables = list_tables(text)

    # Compare the device figures
    rows = table(tables, "Device figures")
    quoted = set()
    for row in rows or []:
        cell, arc, low, high = row[1], row[2], row[3], row[4]
        quoted.add((cell, arc))
        try:
            want = tuple(ns(v) for v in lookup(cells, cell, arc))
        except FigureMissing as error:
            tally.check(False, f"document {cell} {arc}: {error}")
            continue
        tally.check((low, high) == want, f"document {cell} {arc}: quotes {low} to {high}, database {want[0]} to {want[1]}")
    for name, key in DEVICE.items():
        if key not in quoted:
            tally.check(False, f"document: device figure {name} ({key[0]} {key[1]}) not quoted")

    # Compare the assumed figures
    rows = {row[0]: row for row in table(tables, "Assumed figures") or []}
    for name, (term, low, high) in assumed.items():
        row = rows.get(term)
        if row is None:
            tally.check(False, f"document: assumed figure '{term}' not quoted")
            continue
        tally.check((row[1], row[2]) == (ns(low), ns(high)),
                    f"document assumed {name}: quotes {row[1]} to {row[2]}, script {ns(low)} to {ns(high)}")

    # Compare the phase settings
    rows = {row[0]: row for row in table(tables, "Phase settings") or []}
    for key, phase in phases.items():
        row = rows.get(phase["clock"])
        want = [phase["clock"], phase["instance"], f"{phase['vco']:g}", str(phase["divider"]), ns(phase["step"]),
                phase["parameter"], str(phase["setting"]), ns(phase["offset"]), ns(phase["period"])]
        if row is None:
            tally.check(False, f"document: phase setting of {phase['clock']} not quoted")
            continue
        tally.check(row == want, f"document phase {phase['clock']}: quotes {' '.join(row[2:])}, "
                                 f"bvm_top {' '.join(want[2:])}")

    # Compare the budgets
    rows = {}
    for title, body in tables.items():
        if title.endswith("budget (ns)"):
            rows.update({row[0]: row for row in body})
    for check, (arithmetic, margin) in computed.items():
        row = rows.pop(check, None)
        if row is None:
            tally.check(False, f"document: budget '{check}' not quoted")
            continue
        quoted = " ".join(row[1].split())
        text = f"quotes {row[2]}" if quoted == arithmetic else f"quotes {quoted} = {row[2]}"
        tally.check(quoted == arithmetic and row[2] == margin, f"document budget {check}: {text}, script {margin}")
    for check in rows:
        tally.check(False, f"document: budget '{check}' is not computed by this script")


def run(cells, interconnect, assumed, top_text, document_text):
    tally = Tally()

    # Confirm what the database lacks
    lacking = sorted(name for name in cells if LACKING_CELLS.search(name.split(":")[0]))
    tally.check(not lacking, f"cells.json has no PLL or clock buffer cell{': ' + ', '.join(lacking) if lacking else ''}")
    lacking = sorted(name for name in interconnect if LACKING_ARCS.search(name))
    tally.check(not lacking, f"interconnect.json has no PLL, global or PIO arc{': ' + ', '.join(lacking) if lacking else ''}")

    # Derive the phase figures from the PLL parameters
    try:
        parameters, plls = pll_settings(top_text)
        phases = phase_figures(parameters, plls)
    except (FigureMissing, KeyError) as error:
        tally.check(False, f"phase settings: {error}")
        return tally
    for phase in phases.values():
        tally.check(phase["steps"] == phase["setting"],
                    f"phase {phase['clock']}: VCO {phase['vco']:g} MHz, step {ns(phase['step'])} ns, "
                    f"{phase['parameter']} = {phase['setting']} gives {phase['steps']} steps, "
                    f"{ns(phase['offset'])} of {ns(phase['period'])} ns")

    values = figures(cells, assumed, phases, tally)
    computed = budgets(values, phases, tally)
    if document_text is not None:
        compare_document(document_text, cells, assumed, phases, computed, tally)
    return tally


def selftest(cells, interconnect, top_text, document_text):
    """Plant one fault at a time and require each run to fail."""
    cases = []

    shifted = copy.deepcopy(ASSUMED)
    shifted["rx_before"] = ("receiver data valid before its clock edge", 1.5, 1.5)
    cases.append(("receiver data valid 1.5 ns before its edge", cells, shifted, top_text, None))

    missing = copy.deepcopy(cells)
    missing["IOLOGIC:MODE=IREG"] = [e for e in missing["IOLOGIC:MODE=IREG"] if e.get("pin") != "DI"]
    cases.append(("IREG entry for DI removed from cells.json", missing, ASSUMED, top_text, None))

    moved = top_text.replace("USB_PHASE_STEPS       = 53", "USB_PHASE_STEPS       = 45")
    cases.append(("USB_PHASE_STEPS 45 in bvm_top", cells, ASSUMED, moved, None))

    wrong = document_text.replace("     - 0.317\n", "     - 0.371\n", 1)
    cases.append(("document quotes IREG setup 0.371", cells, ASSUMED, top_text, wrong))

    margin = re.search(r"receiver data hold at the input flop\n.*\n\s+- (\d+\.\d+)\n", document_text).group(1)
    stale = document_text.replace(f"     - {margin}\n", f"     - {float(margin) + 0.1:.3f}\n", 1)
    cases.append(("document quotes a stale video hold margin", cells, ASSUMED, top_text, stale))

    passed = failed = 0
    for name, case_cells, case_assumed, case_top, case_document in cases:
        print(f"selftest: {name}", flush=True)
        tally = run(case_cells, interconnect, case_assumed, case_top, case_document)
        caught = tally.failed > 0
        print(f"selftest: {name}: {'caught' if caught else 'NOT caught'}", flush=True)
        passed, failed = passed + caught, failed + (not caught)
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", type=Path, default=DATABASE, help="Trellis timing folder of the speed grade")
    parser.add_argument("--document", type=Path, default=DOCUMENT)
    parser.add_argument("--no-document", action="store_true", help="do not compare with the document")
    parser.add_argument("--assume", action="append", default=[], metavar="NAME=MIN[:MAX]",
                        help=f"change an assumed figure ({', '.join(ASSUMED)})")
    parser.add_argument("--selftest", action="store_true", help="plant faults and require each to be caught")
    args = parser.parse_args()

    try:
        cells = json.loads((args.database / "cells.json").read_text())
        interconnect = json.loads((args.database / "interconnect.json").read_text())
        top_text = TOP.read_text()
        document_text = args.document.read_text()
    except OSError as error:
        print(f"io_budget: {error}")
        print("0 passed, 1 failed")
        return 1

    if args.selftest:
        passed, failed = selftest(cells, interconnect, top_text, document_text)
        print(f"{passed} passed, {failed} failed")
        return 1 if failed else 0

    assumed = dict(ASSUMED)
    for item in args.assume:
        name, _, value = item.partition("=")
        if name not in assumed or not value:
            parser.error(f"--assume {item}: give NAME=MIN[:MAX] with NAME one of {', '.join(ASSUMED)}")
        low, _, high = value.partition(":")
        assumed[name] = (assumed[name][0], float(low), float(high or low))
        print(f"assumed {name} changed to {ns(float(low))} to {ns(float(high or low))} ns")

    if args.no_document:
        print("document not compared (--no-document)")
    tally = run(cells, interconnect, assumed, top_text, None if args.no_document else document_text)
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
