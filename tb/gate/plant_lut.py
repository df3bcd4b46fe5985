#!/usr/bin/env python3
"""Copy of a netlist with the truth table of one LUT4 inverted."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        print("usage: plant_lut.py NETLIST COPY INSTANCE_PREFIX")
        return 2
    source, copy, prefix = sys.argv[1:]
    text = Path(source).read_text()

    # Take the first LUT4 whose instance name starts with the prefix
    pattern = re.compile(r"LUT4 #\(\s*\.INIT\(16'h([0-9a-f]{4})\)\s*\) \\?(" + re.escape(prefix) + r"\S*)")
    match = pattern.search(text)
    if not match:
        print(f"plant_lut: no LUT4 instance under {prefix}")
        return 1
    flipped = f"{int(match.group(1), 16) ^ 0xFFFF:04x}"
    print(f"plant_lut: {match.group(2)} INIT {match.group(1)} -> {flipped}")
    Path(copy).write_text(text[:match.start(1)] + flipped + text[match.end(1):])
    return 0


if __name__ == "__main__":
    sys.exit(main())
