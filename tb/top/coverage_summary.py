#!/usr/bin/env python3
"""Line coverage of the RTL from a Verilator coverage.dat"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"^C '(.*)' (\d+)$")


def fields(key):
    # Keys are \x01name\x02value pairs
    result = {}
    for part in key.split("\x01")[1:]:
        name, _, value = part.partition("\x02")
        result[name] = value
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("coverage")
    parser.add_argument("--prefix", default="rtl/", help="count only files under this folder")
    parser.add_argument("--minimum", type=float, default=90.0, help="percent of points that must be hit")
    args = parser.parse_args()

    # Add up the points of each file
    total = collections.Counter()
    hit = collections.Counter()
    with open(args.coverage, encoding="latin-1") as handle:
        for line in handle:
            match = POINT.match(line.rstrip("\n"))
            if not match:
                continue
            point = fields(match.group(1))
            source = point.get("f", "")
            if not source.startswith(args.prefix):
                continue
            total[source] += 1
            if int(match.group(2)) > 0:
                hit[source] += 1

    if not total:
        print(f"coverage_summary: no points under {args.prefix} in {args.coverage}")
        return 1

    # Print the table and the figure
    print(f"{'file':50} {'hit':>6} {'points':>6} {'%':>6}")
    for source in sorted(total):
        print(f"{source:50} {hit[source]:6} {total[source]:6} {100.0 * hit[source] / total[source]:6.1f}")
    points = sum(total.values())
    covered = sum(hit.values())
    percent = 100.0 * covered / points
    print(f"line coverage of {args.prefix}: {covered} of {points} points, {percent:.1f}% (minimum {args.minimum:.0f}%)")
    return 0 if percent >= args.minimum else 1


if __name__ == "__main__":
    sys.exit(main())
