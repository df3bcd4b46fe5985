#!/usr/bin/env python3
"""Session log against the testbench's records"""

import json
import sys

LOG_FORMAT = "bvm-session-log"
LOG_VERSIONS = (1,)


def read_lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            try:
                yield number, json.loads(line)
            except json.JSONDecodeError as error:
                raise SystemExit(f"compare_session_log: {path} line {number} is not JSON: {error}")


def main(argv):
    if len(argv) != 3:
        raise SystemExit("usage: compare_session_log.py SESSION_LOG BENCH_RECORDS")
    log_path, bench_path = argv[1], argv[2]

    # Read the log, header first
    lines = list(read_lines(log_path))
    if not lines:
        raise SystemExit(f"compare_session_log: {log_path} is empty")
    header = lines[0][1]
    if header.get("format") != LOG_FORMAT or header.get("version") not in LOG_VERSIONS:
        raise SystemExit(f"compare_session_log: {log_path} starts with {header}, expected {LOG_FORMAT} version "
                         f"{' or '.join(map(str, LOG_VERSIONS))}")
    logged = [(entry["sequence"], entry["words"]) for _, entry in lines[1:] if entry.get("type") == "record"]
    bench = [(entry["sequence"], entry["words"]) for _, entry in read_lines(bench_path)]
    print(f"compare_session_log: {len(logged)} records in the log, {len(bench)} compared by the testbench")

    # Every record once, in the order received, equal to the one that the testbench compared with the model
    for index in range(max(len(logged), len(bench))):
        got = logged[index] if index < len(logged) else None
        want = bench[index] if index < len(bench) else None
        if got != want:
            print(f"compare_session_log: record {index} differs: log "
                  f"{'none' if got is None else 'sequence %d' % got[0]}, testbench "
                  f"{'none' if want is None else 'sequence %d' % want[0]}")
            return 1
    print("compare_session_log: the log holds every record of the testbench once, in order")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
