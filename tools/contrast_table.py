#!/usr/bin/env python3
"""Default contrast table."""

import argparse
import sys

ENTRIES = 1024
NUMERATOR = 2376704


def default_table():
    return [min(65535, NUMERATOR // (v + 256)) for v in range(ENTRIES)]


def main():
    parser = argparse.ArgumentParser(description="Print the block's default contrast table.")
    parser.add_argument("--columns", type=int, default=8, help="entries per output line")
    args = parser.parse_args()
    if args.columns < 1:
        parser.error("--columns must be at least 1")

    table = default_table()
    print("# default contrast table, C[v] = min(65535, floor(2376704 / (v + 256)))")
    for base in range(0, ENTRIES, args.columns):
        print(" ".join(str(c) for c in table[base:base + args.columns]))
    print(f"contrast_table: {ENTRIES} entries, C[0] {table[0]}, C[256] {table[256]}, C[1023] {table[1023]}",
          file=sys.stderr)


if __name__ == "__main__":
    main()
