#!/usr/bin/env python3
"""Line coverage of the RTL from Verilator coverage data."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
POINT = re.compile(r"^C '(.*)' (\d+)$")


def parse_point(key):
    """Split a coverage key into its fields."""
    fields = {}
    for item in key.split("\x01"):
        if "\x02" in item:
            name, value = item.split("\x02", 1)
            fields[name] = value
    return fields


def line_set(spec, fallback):
    """Expand a line list such as '4-6,9'."""
    lines = set()
    for part in filter(None, (spec or "").split(",")):
        if "-" in part:
            first, last = part.split("-", 1)
            lines.update(range(int(first), int(last) + 1))
        else:
            lines.add(int(part))
    return lines or {fallback}


def relative_source(name):
    """Path of a source file relative to the repository, or None outside it."""
    path = Path(name)
    if path.is_absolute():
        try:
            path = path.resolve().relative_to(ROOT)
        except ValueError:
            return None
    return path.as_posix()


def read_points(files):
    """Sum the line points over instances and files."""
    counts = defaultdict(int)
    unparsed = 0
    for data in files:
        for text in Path(data).read_text(errors="replace").splitlines():
            if not text.startswith("C "):
                continue
            match = POINT.match(text)
            if not match:
                unparsed += 1
                continue
            fields = parse_point(match.group(1))
            if fields.get("t", "line") not in ("line", "branch"):
                continue
            source = relative_source(fields.get("f", ""))
            if source is None:
                continue
            line = int(fields.get("l", "0"))
            point = (source, line, fields.get("n", ""), fields.get("o", ""), fields.get("S", ""))
            counts[point] += int(match.group(2))
    return counts, unparsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", nargs="+", help="coverage .dat files (merged or not)")
    parser.add_argument("--prefix", default="rtl/", help="count only sources under this folder")
    parser.add_argument("--minimum", type=float, default=90.0, help="total line coverage needed, percent")
    parser.add_argument("--summary", help="also write the table to this file")
    args = parser.parse_args()
    output = []

    def say(text=""):
        print(text)
        output.append(text)

    missing = [name for name in args.data if not Path(name).is_file()]
    if missing:
        for name in missing:
            say(f"coverage: FAIL, {name} missing")
        say("0 passed, 1 failed")
        return 1
    print(f"coverage: reading {len(args.data)} file(s)")
    counts, unparsed = read_points(args.data)

    # A line is covered when every line and branch point on it was reached
    lines = defaultdict(dict)
    for (source, line, _column, _kind, spec), count in counts.items():
        if not source.startswith(args.prefix):
            continue
        for number in line_set(spec, line):
            lines[source][number] = min(lines[source].get(number, count), count)

    failures = 0
    if unparsed:
        say(f"coverage: FAIL, {unparsed} coverage line(s) could not be parsed")
        failures += 1
    if not lines:
        say(f"coverage: FAIL, no line points under {args.prefix}")
        say("0 passed, 1 failed")
        return 1

    # Per-file table
    say(f"{'file':<48} {'lines':>6} {'hit':>6} {'cover':>7}")
    total = hit_total = 0
    for source in sorted(lines):
        counted = len(lines[source])
        hit = sum(1 for count in lines[source].values() if count > 0)
        total += counted
        hit_total += hit
        say(f"{source:<48} {counted:>6} {hit:>6} {100.0 * hit / counted:6.1f}%")
    share = 100.0 * hit_total / total
    say(f"{'total':<48} {total:>6} {hit_total:>6} {share:6.1f}%")

    # Sources that no coverage build compiled
    present = set(lines)
    absent = sorted(path.relative_to(ROOT).as_posix() for path in (ROOT / args.prefix).rglob("*.sv")
                    if path.relative_to(ROOT).as_posix() not in present)
    for source in absent:
        say(f"coverage: {source} has no line points (not compiled, or only instances and assignments), not counted")

    if share < args.minimum:
        say(f"coverage: FAIL, total line coverage {share:.1f}% is below {args.minimum:.0f}%")
        failures += 1
    else:
        say(f"coverage: total line coverage {share:.1f}% meets {args.minimum:.0f}%")
    if args.summary:
        Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(args.summary).write_text("\n".join(output) + "\n")
    print(f"{1 - min(failures, 1)} passed, {min(failures, 1)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
