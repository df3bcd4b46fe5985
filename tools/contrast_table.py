#!/usr/bin/env python3
"""Default contrast tables."""

import argparse
import sys

ENTRIES = 1024
STEPS = 4
NUMERATOR = 594176


def default_table(step):
    return [step * NUMERATOR // (v + 256) for v in range(ENTRIES)]


def default_tables():
    return [default_table(step) for step in range(1, STEPS + 1)]


def main():
    parser = argparse.ArgumentParser(description="Print the block's default contrast tables as a four-step file.")
    parser.add_argument("--columns", type=int, default=8, help="entries per output line")
    args = parser.parse_args()
    if args.columns < 1:
        parser.error("--columns must be at least 1")

    tables = default_tables()
    print("# default contrast tables, C[k][v] = floor(k * 594176 / (v + 256))")
    for step, table in enumerate(tables, 1):
        print(f"# step {step}, entries 0 to {ENTRIES - 1}")
        for base in range(0, ENTRIES, args.columns):
            print(" ".join(str(c) for c in table[base:base + args.columns]))
    for step, table in enumerate(tables, 1):
        print(f"contrast_table: step {step}, C[{step}][0] {table[0]}, C[{step}][256] {table[256]}, "
              f"C[{step}][1023] {table[1023]}", file=sys.stderr)


if __name__ == "__main__":
    main()
