#!/usr/bin/env python3
"""Planted-bug table: draw faults into it and check that CI catches each."""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "cases", "planted_bugs.tsv")
FIELDS = ["id", "file", "occurrence", "operator", "original", "mutated", "check", "status"]

# Checks that catch a fault, by the area of the file that holds it
CHECKS = [
    ("rtl/block/", "block-test-smoke"),
    ("rtl/lib/", "lib-test"),
    ("rtl/wrap/", "lib-test"),
    ("rtl/fpga/capture/", "capture-test"),
    ("rtl/fpga/sdram/", "sdram-test"),
    ("rtl/fpga/usb/", "usb-test"),
    ("rtl/fpga/bvm_phase_stepper.sv", "phase-test"),
    ("rtl/fpga/regs/", "usb-test"),
    ("rtl/fpga/", "top-test"),
    ("constr/", "constraints-check"),
    ("doc/clocks.rst", "constraints-check"),
]


def rtl_operators(line):
    """Return the (operator, mutated line) pairs that apply to one RTL line."""
    code = line.split("//", 1)[0]
    found = []
    if re.search(r"\bif\s*\(", code):
        found.append(("negate-condition", re.sub(r"\bif\s*\((.*)\)", r"if (!(\1))", line, count=1)))
    for old, new in (("==", "!="), ("!=", "=="), ("<=", "<"), (">=", ">"), ("&&", "||"), ("||", "&&")):
        if old in code and not (old == "<=" and re.search(r"\w\s*<=\s", code) and "if" not in code):
            found.append(("swap " + old + " " + new, line.replace(old, new, 1)))
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", code)
    if match and not code.lstrip().startswith(("input", "output", "logic", "localparam", "parameter")):
        value = int(match.group(1))
        found.append(("constant-plus-one",
                      line[:match.start()] + str(value + 1) + line[match.end():]))
    match = re.search(r"(\w)\s\+\s(\w)", code)
    if match:
        found.append(("plus-to-minus", line.replace(match.group(0), match.group(1) + " - " + match.group(2), 1)))
    match = re.match(r"(\s*assign\s+[\w\[\]:.]+\s*=)\s*(.+);", code)
    if match:
        found.append(("stuck-at-zero", match.group(1) + " '0;"))
    return found


def lpf_operators(line):
    found = []
    match = re.search(r"FREQUENCY\s+(PORT|NET)\s+\"?[\w\[\].]+\"?\s+([\d.]+)", line)
    if match:
        value = float(match.group(2))
        found.append(("frequency-down-20pct", line.replace(match.group(2), "%g" % round(value * 0.8, 3), 1)))
    if "IO_TYPE=LVCMOS18" in line:
        found.append(("iotype-18-to-33", line.replace("IO_TYPE=LVCMOS18", "IO_TYPE=LVCMOS33")))
    match = re.search(r'LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"(\w+)"', line)
    if match:
        site = match.group(1)
        moved = site[:-1] + ("2" if site[-1] != "2" else "3")
        found.append(("site-moved", line.replace('"%s"' % site, '"%s"' % moved, 1)))
    return found


def check_for(path):
    for prefix, check in CHECKS:
        if path.startswith(prefix):
            return check
    return None


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = [row for row in csv.DictReader(
            (line for line in handle if not line.startswith("#")), delimiter="\t")]
    return rows


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        handle.write("# Planted-bug table. Rows are drawn by tools/mutate.py draw and only ever added.\n")
        handle.write("# A row follows its line by the original text; edit 'original' when the line is rewritten.\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def tracked_files():
    output = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True)
    return output.stdout.split()


def changed_lines(base, path):
    """Return the line numbers (from 1) of path that differ from commit base."""
    output = subprocess.run(["git", "diff", "--unified=0", base, "--", path], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    numbers = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", output.stdout, re.MULTILINE):
        first = int(match.group(1))
        count = int(match.group(2)) if match.group(2) is not None else 1
        numbers.update(range(first, first + count))
    return numbers


def line_range(text):
    first, _, last = text.partition("-")
    if not first.isdigit() or not last.isdigit() or int(first) > int(last):
        raise argparse.ArgumentTypeError(f"line range {text!r} is not FIRST-LAST")
    return int(first), int(last)


def draw(arguments):
    rows = read_table()
    generator = random.Random(arguments.seed)
    candidates = [path for path in tracked_files()
                  if any(path.startswith(prefix) for prefix in arguments.area)
                  and (path.endswith(".sv") or path.endswith(".lpf"))]
    if not candidates:
        sys.exit("draw: no files under " + " ".join(arguments.area))
    changed = {}
    if arguments.changed_since:
        changed = {path: changed_lines(arguments.changed_since, path) for path in candidates}
        candidates = [path for path in candidates if changed[path]]
        if not candidates:
            sys.exit("draw: no line under " + " ".join(arguments.area) + " changed since " + arguments.changed_since)
    taken = {(row["file"], row["original"], row["operator"]) for row in rows}
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    added = 0
    attempts = 0
    while added < arguments.count and attempts < 10000:
        attempts += 1
        path = generator.choice(sorted(candidates))
        lines = open(os.path.join(ROOT, path)).read().split("\n")
        index = generator.randrange(len(lines))
        if arguments.changed_since and index + 1 not in changed[path]:
            continue
        if arguments.lines and not arguments.lines[0] <= index + 1 <= arguments.lines[1]:
            continue
        line = lines[index]
        operators = lpf_operators(line) if path.endswith(".lpf") else rtl_operators(line)
        if not operators or not line.strip() or line.strip().startswith("//"):
            continue
        operator, mutated = generator.choice(operators)
        if mutated == line or (path, line.strip(), operator) in taken:
            continue
        occurrence = [candidate.strip() for candidate in lines[:index]].count(line.strip())
        row = {"id": str(next_id), "file": path, "occurrence": str(occurrence), "operator": operator,
               "original": line.strip(), "mutated": mutated.strip(), "check": check_for(path) or "top-test",
               "status": "drawn"}
        rows.append(row)
        taken.add((path, line.strip(), operator))
        print("drew %s: %s:%d %s" % (row["id"], path, index + 1, operator))
        next_id += 1
        added += 1
    write_table(rows)
    print("%d rows in the table" % len(rows))


def apply(tree, row):
    path = os.path.join(tree, row["file"])
    lines = open(path).read().split("\n")
    occurrence = int(row["occurrence"])
    seen = 0
    for index, line in enumerate(lines):
        if line.strip() == row["original"]:
            if seen == occurrence:
                indent = line[:len(line) - len(line.lstrip())]
                lines[index] = indent + row["mutated"]
                open(path, "w").write("\n".join(lines))
                return True
            seen += 1
    return False


def run(arguments):
    rows = read_table()
    if not rows:
        sys.exit("run: the planted-bug table is empty")
    selected = [row for row in rows if not arguments.ids or row["id"] in arguments.ids]
    selected = [row for row in selected if row["status"] != "equivalent"]
    work = os.path.abspath(arguments.work)
    passed = failed = 0
    for row in selected:
        tree = os.path.join(work, "bug%s" % row["id"])
        shutil.rmtree(tree, ignore_errors=True)
        for path in tracked_files():
            source = os.path.join(ROOT, path)
            if os.path.isfile(source):
                os.makedirs(os.path.dirname(os.path.join(tree, path)), exist_ok=True)
                shutil.copy2(source, os.path.join(tree, path))
        if not apply(tree, row):
            print("bug %s: line not found in %s, the row needs its line updated: FAIL" % (row["id"], row["file"]))
            failed += 1
            continue
        started = time.time()
        print("bug %s: %s in %s, running %s" % (row["id"], row["operator"], row["file"], row["check"]), flush=True)
        result = subprocess.run(["make", "-C", tree, row["check"], "BUILD=" + os.path.join(tree, "build")],
                                capture_output=True, text=True, timeout=arguments.timeout)
        seconds = time.time() - started
        log = os.path.join(work, "bug%s.log" % row["id"])
        open(log, "w").write(result.stdout + result.stderr)
        if result.returncode != 0:
            print("bug %s: caught by %s in %.0f s: pass" % (row["id"], row["check"], seconds))
            passed += 1
        else:
            print("bug %s: NOT caught by %s in %.0f s: FAIL (log %s)" % (row["id"], row["check"], seconds, log))
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--area", nargs="+", required=True)
    drawing.add_argument("--lines", type=line_range, help="FIRST-LAST, draw only lines in this range of each file")
    drawing.add_argument("--changed-since", help="draw only lines that differ from this commit")
    drawing.set_defaults(handler=draw)
    running = commands.add_parser("run")
    running.add_argument("--work", default=os.path.join(ROOT, "build", "bugs"))
    running.add_argument("--timeout", type=int, default=900)
    running.add_argument("ids", nargs="*")
    running.set_defaults(handler=run)
    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
