#!/usr/bin/env python3
"""Constraints check for bvm_top."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"
LOW_VOLTAGE_BANKS = (6, 7)

VOLTAGE = {
    "LVCMOS33": 3.3, "LVTTL33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8,
    "LVCMOS15": 1.5, "LVCMOS12": 1.2, "SSTL18_I": 1.8, "SSTL18_II": 1.8,
    "SSTL15_I": 1.5, "SSTL15_II": 1.5, "SSTL135_I": 1.35, "SSTL135_II": 1.35,
    "HSUL12": 1.2, "LVDS": 2.5,
}
IOBUF_KEYS = {"IO_TYPE", "DRIVE", "SLEWRATE", "PULLMODE"}


class CheckError(Exception):
    pass


def expand(name):
    """Expand vid_y[9:0] into its bit names."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{i}]" for i in range(min(high, low), max(high, low) + 1)]


def read_lpf(path):
    sites, iotypes, options, frequencies, errors = {}, {}, {}, {}, []
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#") or line.startswith("//"):
            continue
        where = f"{path.name}:{number}"
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if match:
            sites.setdefault(match.group(1), []).append((match.group(2), where))
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;', line)
        if match:
            port = match.group(1)
            pairs = dict(item.split("=") for item in match.group(2).split())
            unknown = set(pairs) - IOBUF_KEYS
            if unknown:
                errors.append(f"{where}: unknown IOBUF setting {sorted(unknown)} for {port}")
            if "IO_TYPE" in pairs:
                iotypes.setdefault(port, []).append((pairs["IO_TYPE"], where))
            options.setdefault(port, []).append((pairs, where))
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', line, re.I)
        if match:
            frequencies.setdefault(match.group(2), []).append((float(match.group(3)), where))
            continue
        errors.append(f"{where}: line not understood: {line}")
    return sites, iotypes, options, frequencies, errors


def read_ports(path, top):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{top}\b(.*?)\);", text, re.S)
    if not match:
        raise CheckError(f"{path}: module {top} not found")
    header = match.group(1)
    if "#(" in header.replace(" ", ""):
        depth, start = 0, header.index("#")
        for index in range(header.index("(", start), len(header)):
            depth += {"(": 1, ")": -1}.get(header[index], 0)
            if depth == 0:
                header = header[index + 1:]
                break
    ports = {}
    declaration = re.compile(
        r"\b(input|output|inout)\b\s*(?:wire|logic|reg|tri|\s)*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")
    for item in declaration.finditer(header):
        direction, high, low, name = item.group(1), item.group(3), item.group(4), item.group(5)
        direction = {"input": "in", "output": "out", "inout": "inout"}[direction]
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"{path}: no ports parsed for {top}")
    return ports


def read_list_table(path, title):
    """Return the rows of the reST list-table with this title as dicts."""
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        if re.fullmatch(rf"\s*\.\.\s+list-table::\s+{re.escape(title)}\s*", line):
            break
    else:
        raise CheckError(f"{path}: list-table '{title}' not found")
    rows, row = [], None
    for line in lines[index + 1:]:
        stripped = line.strip()
        if stripped.startswith(":") and row is None and not rows:
            continue
        if not stripped:
            continue
        if not line.startswith(" "):
            break
        if stripped.startswith("* - "):
            row = [stripped[4:].strip()]
            rows.append(row)
        elif stripped.startswith("- ") and row is not None:
            row.append(stripped[2:].strip())
        elif stripped == "-" and row is not None:
            row.append("")
        elif row is not None and line.startswith("       "):
            row[-1] = (row[-1] + " " + stripped).strip()
        else:
            break
    if len(rows) < 2:
        raise CheckError(f"{path}: list-table '{title}' has no data rows")
    header = [cell.lower() for cell in rows[0]]
    table = []
    for cells in rows[1:]:
        if len(cells) != len(header):
            raise CheckError(f"{path}: row {cells[:1]} of '{title}' has {len(cells)} cells, "
                             f"header has {len(header)}")
        table.append({key: value.replace("``", "") for key, value in zip(header, cells)})
    return table


def column(row, *names):
    for name in names:
        for key in row:
            if key.startswith(name):
                return row[key]
    raise CheckError(f"table has no column {names[0]}")


def read_package(path):
    """Return bank and pin function of every ball of the package."""
    data = json.loads(path.read_text())
    if PACKAGE not in data.get("packages", {}):
        raise CheckError(f"{path}: package {PACKAGE} missing")
    metadata = {(item["col"], item["row"], item["pio"]): item for item in data["pio_metadata"]}
    banks, functions = {}, {}
    for pin, loc in data["packages"][PACKAGE].items():
        item = metadata[(loc["col"], loc["row"], loc["pio"])]
        banks[pin] = item["bank"]
        functions[pin] = item.get("function", "")
    return banks, functions


def volts(text):
    match = re.fullmatch(r"([0-9.]+)\s*V", text.strip())
    if not match:
        raise CheckError(f"VCCIO '{text}' is not a voltage")
    return float(match.group(1))


def check(args):
    errors = []

    print(f"check: reading {args.lpf}")
    sites, iotypes, options, frequencies, lpf_errors = read_lpf(args.lpf)
    errors += lpf_errors
    print(f"check: reading ports of {args.top_module} in {args.rtl}")
    ports = read_ports(args.rtl, args.top_module)
    print(f"check: reading pin and bank tables in {args.pins}")
    pin_rows = read_list_table(args.pins, "Pin table")
    bank_rows = read_list_table(args.pins, "Bank table")
    print(f"check: reading clock table in {args.clocks}")
    clock_rows = read_list_table(args.clocks, "Clock table")
    clock_pin_rows = read_list_table(args.pins, "Clock input pins")
    print(f"check: reading package {PACKAGE} from {args.iodb}")
    package, functions = read_package(args.iodb)

    # Index the pin table
    table = {}
    for row in pin_rows:
        port = column(row, "port")
        if port in table:
            errors.append(f"pin table lists {port} twice")
        table[port] = {
            "site": column(row, "site"), "bank": int(column(row, "bank")),
            "standard": column(row, "i/o standard", "standard"), "direction": column(row, "direction"),
        }

    # Compare ports, sites and standards
    print(f"check: {len(ports)} port bits, {len(table)} pin table rows, {len(sites)} located ports")
    for port in sorted(set(ports) | set(sites) | set(iotypes) | set(table)):
        if port not in ports:
            errors.append(f"{port} is constrained or tabled but is not a port of {args.top_module}")
            continue
        located = sites.get(port, [])
        typed = iotypes.get(port, [])
        if len(located) != 1:
            errors.append(f"{port} has {len(located)} LOCATE lines, needs exactly one")
        if len(typed) != 1:
            errors.append(f"{port} has {len(typed)} IO_TYPE settings, needs exactly one")
        if port not in table:
            errors.append(f"{port} is missing from the pin table")
            continue
        entry = table[port]
        if entry["direction"] != ports[port]:
            errors.append(f"{port}: pin table direction {entry['direction']}, RTL says {ports[port]}")
        if located:
            site, where = located[0]
            if site not in package:
                errors.append(f"{where}: {port} site {site} is not a {PACKAGE} I/O ball")
            elif package[site] != entry["bank"]:
                errors.append(f"{where}: {port} site {site} is in bank {package[site]}, "
                              f"pin table says bank {entry['bank']}")
            if site != entry["site"]:
                errors.append(f"{where}: {port} site {site}, pin table says {entry['site']}")
        if typed:
            standard, where = typed[0]
            if standard != entry["standard"]:
                errors.append(f"{where}: {port} IO_TYPE {standard}, pin table says {entry['standard']}")
        for pairs, where in options.get(port, []):
            if "DRIVE" in pairs and VOLTAGE.get(pairs.get("IO_TYPE", entry["standard"])) != 3.3:
                errors.append(f"{where}: {port} sets DRIVE on a pin that is not 3.3 V")

    used = {}
    for port, located in sites.items():
        for site, where in located:
            if site in used:
                errors.append(f"{where}: site {site} used by {used[site]} and {port}")
            used[site] = port

    # Check banks against VCCIO
    vccio, listed = {}, {}
    for row in bank_rows:
        bank = int(column(row, "bank"))
        vccio[bank] = volts(column(row, "vccio"))
        signals = column(row, "signals")
        names = [] if signals.strip().lower() in ("", "none") else \
            [bit for item in signals.split(",") for bit in expand(item.strip())]
        listed[bank] = set(names)
    print(f"check: {len(vccio)} banks in the bank table")
    for bank in LOW_VOLTAGE_BANKS:
        if vccio.get(bank) != 1.8:
            errors.append(f"bank {bank} must be at 1.8 V, bank table says {vccio.get(bank)}")
    for port, entry in table.items():
        bank, standard = entry["bank"], entry["standard"]
        if standard not in VOLTAGE:
            errors.append(f"{port}: unknown I/O standard {standard}")
            continue
        if bank not in vccio:
            errors.append(f"{port}: bank {bank} is not in the bank table")
            continue
        if VOLTAGE[standard] != vccio[bank]:
            errors.append(f"{port}: {standard} ({VOLTAGE[standard]} V) in bank {bank} at {vccio[bank]} V")
        if bank in LOW_VOLTAGE_BANKS and VOLTAGE[standard] != 1.8:
            errors.append(f"{port}: bank {bank} carries only 1.8 V standards, found {standard}")
        if port not in listed.get(bank, set()):
            errors.append(f"{port}: pin table puts it in bank {bank}, bank table does not list it there")
    for port, typed in iotypes.items():
        for standard, where in typed:
            site = sites.get(port, [("", "")])[0][0]
            bank = package.get(site)
            if bank in LOW_VOLTAGE_BANKS and VOLTAGE.get(standard) != 1.8:
                errors.append(f"{where}: {port} uses {standard} in bank {bank}, which is 1.8 V only")
            if bank in vccio and standard in VOLTAGE and VOLTAGE[standard] != vccio[bank]:
                errors.append(f"{where}: {port} uses {standard} in bank {bank} at {vccio[bank]} V")
    for bank, names in listed.items():
        for name in sorted(names - {p for p, e in table.items() if e["bank"] == bank}):
            errors.append(f"bank table lists {name} in bank {bank}, pin table does not")

    # Check that clock pins sit on their dedicated PLL inputs
    for row in clock_pin_rows:
        port, site, function = column(row, "port"), column(row, "site"), column(row, "pin function")
        if not function.endswith("_IN") or "GPLL" not in function:
            errors.append(f"clock pin table gives {port} the function {function}, not a PLL input")
        if functions.get(site) != function:
            errors.append(f"{port} at {site} has pin function '{functions.get(site, '')}', "
                          f"clock pin table says {function}")
        located = sites.get(port, [])
        if located and located[0][0] != site:
            errors.append(f"{located[0][1]}: {port} site {located[0][0]}, clock pin table says {site}")
    print(f"check: {len(clock_pin_rows)} clock input pins against the package pin functions")

    # Check clock frequencies
    clocks = {}
    for row in clock_rows:
        clocks[column(row, "clock")] = float(column(row, "frequency"))
    print(f"check: {len(clocks)} clocks in the clock table, {len(frequencies)} FREQUENCY targets")
    for name, entries in sorted(frequencies.items()):
        if len(entries) != 1:
            errors.append(f"{name} has {len(entries)} FREQUENCY lines")
        for value, where in entries:
            if name not in clocks:
                errors.append(f"{where}: FREQUENCY for {name}, which the clock table does not list")
            elif abs(value - clocks[name]) > 1e-6 * clocks[name]:
                errors.append(f"{where}: {name} constrained to {value} MHz, clock table says {clocks[name]} MHz")
    for name in sorted(set(clocks) - set(frequencies)):
        errors.append(f"clock {name} has no FREQUENCY line")

    return errors, len(ports), len(clocks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", type=Path, default=ROOT / "constr/bvm_top.lpf")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl/fpga/bvm_top.sv")
    parser.add_argument("--top-module", default="bvm_top")
    parser.add_argument("--pins", type=Path, default=ROOT / "doc/pin_plan.rst")
    parser.add_argument("--clocks", type=Path, default=ROOT / "doc/clocks.rst")
    parser.add_argument("--iodb", type=Path, default=IODB)
    args = parser.parse_args()
    try:
        errors, port_count, clock_count = check(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"constraints check FAILED: {error}")
        return 1
    for error in errors:
        print(f"error: {error}")
    if errors:
        print(f"constraints check FAILED: {len(errors)} errors")
        return 1
    print(f"constraints check passed: {port_count} port bits, {clock_count} clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
