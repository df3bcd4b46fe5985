#!/usr/bin/env python3
"""Figures of a release run, collected from the build folder."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

RESULT = re.compile(r"^(\d+) passed, (\d+) failed\s*$")
CLOCK = re.compile(r"^\s+(\S+)\s+([0-9.]+) MHz\s+target\s+([0-9.]+) MHz\s+setup slack\s+(-?[0-9.]+) ns\s+(PASS|FAIL)")
USE = re.compile(r"^\s+(LUT4|FF|EBR DP16KD|MULT18X18D)\s+(\d+) /\s*(\d+)")
TOTAL = re.compile(r"^total\s+(\d+)\s+(\d+)\s+([0-9.]+)%")
RATE = re.compile(r"implied processed rate at 50 MHz: ([0-9.]+) frames/s")
HOLD_SLACK = re.compile(r"^(pass|FAIL)\s+\S+\s+(\S+)\s+worst hold slack\s+(-?[0-9.]+) ns")
LEFT_OUT = re.compile(r"^gate-smoke: left out in the gate build: (.+)$")
REPLAY_RATE = re.compile(r"^\s+figure replay_frames_per_s ([0-9.]+)")
OCCUPANCY = re.compile(r"^\s+figure sdram_data_rate record_with_replay ([0-9.]+) MB/s, ([0-9.]+) % of")
FULL_RECORDS = re.compile(r"records equal to the model: (\d+), (\d+) frame records and (\d+) map records")
FULL_RESTARTS = re.compile(r"restart flags as derived: set in (\d+) frame\(s\), clear in (\d+)")
CLIP_RECORDS = re.compile(r"^\s+figure records_compared (\d+) frame (\d+) map (\d+)")
CLIP_RESTARTS = re.compile(r"^\s+figure restart_flags set (\d+) clear (\d+)")
CLIP_PASSES = re.compile(r"^\s+figure second_pass_frames_equal (\d+) of (\d+)")
CLIP_FRAMES = 40
SIGNOFF_VERDICTS = re.compile(r"^\s+verdicts: (.+)$")
SIGNOFF_RATE = re.compile(r"^\s+figure readback_rate words (\d+) .* words_per_usb_cycle ([0-9.]+)")
SESSION_HOLDS = re.compile(r"^\s+holds: agree (\d+), input mismatch (\d+), arithmetic mismatch (\d+), not scored (\d+)$")
SESSION_CHECKED = re.compile(r"^\s+figure session frames_whole (\d+) frame_records (\d+) map_records (\d+) records (\d+) "
                             r"records_through_pipe (\d+) unchecked_frames (\d+)")
SESSION_DROPS = re.compile(r"^\s+figure session_drops dropped_records (\d+) dropped_frames (\d+)")
LONG_FRAMES = re.compile(r"^\s+frame records (\d+), restarts (\d+), largest persistence count (\d+)")
LONG_HOLDS = re.compile(r"^\s+holds (\d+): agree (\d+), input mismatch (\d+), arithmetic mismatch (\d+), "
                        r"not scored (\d+), lost (\d+)")
MODEL_RUN = re.compile(r"^== (\S+): running .*\n\s+exit \d+ after (\d+) s: (.*)\nPASS \1$", re.M)
SESSION_FRAMES = 9
LONG_MIN_FRAMES = 300
SIGNOFF_BESIDE = re.compile(r"^\s+figure readback_beside_replay words (\d+) .*words_per_usb_cycle ([0-9.]+) "
                            r"data_occupancy ([0-9.]+) %")


class Table:
    def __init__(self):
        self.rows = []
        self.failures = 0

    def add(self, check, ok, figure):
        self.rows.append((check, "pass" if ok else "FAIL", figure))
        if not ok:
            self.failures += 1

    def show(self):
        width = max(len(row[0]) for row in self.rows)
        print(f"{'check':<{width}}  {'result':<6}  figure")
        for check, result, figure in self.rows:
            print(f"{check:<{width}}  {result:<6}  {figure}")


def read(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError:
        return None


def last_result(text):
    """The final 'N passed, N failed' line of a transcript."""
    for line in reversed(text.splitlines()):
        match = RESULT.match(line)
        if match:
            return int(match.group(1)), int(match.group(2))
    return None


def test_log(table, check, path, must_contain=None):
    text = read(path)
    if text is None:
        table.add(check, False, f"{path} missing")
        return None
    if must_contain and must_contain not in text:
        table.add(check, False, f"{path} has no '{must_contain}'")
        return text
    result = last_result(text)
    if result is None:
        table.add(check, False, f"{path} has no result line")
    else:
        table.add(check, result[1] == 0 and result[0] > 0, f"{result[0]} passed, {result[1]} failed")
    return text


def seed_summary(table, flow, seed):
    path = Path(flow) / f"seed-{seed}" / "summary.txt"
    text = read(path)
    if text is None:
        table.add(f"place and route, seed {seed}", False, f"{path} missing")
        return False
    clocks = [CLOCK.match(line) for line in text.splitlines()]
    clocks = [match for match in clocks if match]
    use = {match.group(1): (int(match.group(2)), int(match.group(3)))
           for match in map(USE.match, text.splitlines()) if match}
    met = "pnr_report: all clocks met" in text and "FAIL" not in text and clocks
    worst = min(clocks, key=lambda match: float(match.group(4))) if clocks else None
    figure = (f"worst setup slack {float(worst.group(4)):.3f} ns on {worst.group(1)}" if worst
              else "no clock lines")
    if "LUT4" in use:
        figure += f", LUT4 {use['LUT4'][0]}/{use['LUT4'][1]}"
    if "EBR DP16KD" in use:
        figure += f", EBR {use['EBR DP16KD'][0]}"
    table.add(f"place and route, seed {seed}", bool(met), figure)
    return bool(met)


def routed_checks(table, flow, seed):
    """Crossing delays and hold slack of one seed's routed design."""
    crossings = flow / f"seed-{seed}" / "crossings.txt"
    test_log(table, f"crossing delays, seed {seed}", crossings)
    text = read(flow / f"seed-{seed}" / "hold.txt")
    clocks = [match for match in map(HOLD_SLACK.match, (text or "").splitlines()) if match]
    result = last_result(text or "")
    figure = ", ".join(f"{match.group(2)} {match.group(3)}" for match in clocks) + " ns" if clocks else \
        f"{flow / f'seed-{seed}' / 'hold.txt'} missing or without clock lines"
    table.add(f"worst hold slack, seed {seed}", bool(clocks) and result is not None and result[1] == 0
              and all(match.group(1) == "pass" for match in clocks), figure)


def record_check(table, check, records, restarts, frames):
    """Every frame record matched the model and carried the restart flag that the testbench derived."""
    if not records or not restarts:
        table.add(check, False, "no record or restart line in the log")
        return
    total, frame, maps = (int(value) for value in records.groups())
    flagged = int(restarts.group(1)) + int(restarts.group(2))
    table.add(check, frame == frames and flagged == frame and total == frame + maps,
              f"{total} records equal to the model ({frame} frame, {maps} map), restart flag as derived in "
              f"{flagged} frames (set in {restarts.group(1)})")


def write_good_run(build):
    """A release run in which every check passed."""
    for seed in range(1, 5):
        summary = build / "flow" / f"seed-{seed}" / "summary.txt"
        summary.parent.mkdir(parents=True)
        summary.write_text("Utilization\n  LUT4               51234 / 83640    61.3%\n"
                           "  EBR DP16KD           141 / 208      67.8%\n\nClocks (after routing)\n"
                           "  clk_core            61.00 MHz  target    50.00 MHz  setup slack   3.607 ns  PASS\n"
                           "  clk_video          150.20 MHz  target   148.50 MHz  setup slack   0.076 ns  PASS\n"
                           "pnr_report: all clocks met, hold clean, globals as planned\n")
        (summary.parent / "crossings.txt").write_text("pass  seed-1  Capture FIFO write pointer  1.170 ns\n"
                                                      "48 passed, 0 failed\n")
        (summary.parent / "hold.txt").write_text("pass  seed-1  clk_core   worst hold slack  0.359 ns\n"
                                                 "pass  seed-1  clk_video  worst hold slack  0.317 ns\n"
                                                 "2 passed, 0 failed\n")
    (build / "flow" / "bvm_top.bit").write_bytes(b"\xff" * 64)
    logs = {
        "top/full.log": "case full_hd (seed 1)\n    implied processed rate at 50 MHz: 23.80 frames/s (target 20)\n"
                        "    records equal to the model: 12, 2 frame records and 10 map records\n"
                        "    restart flags as derived: set in 1 frame(s), clear in 1; largest persistence count 2\n"
                        "PASS full_hd\n1 passed, 0 failed\n",
        "model/tb-fpga/run-1.log": "case full_hd (fpga view)\n  pass\n1 passed, 0 failed\n",
        "model/tb-asic/run-1.log": "case full_hd (asic view)\n  pass\n1 passed, 0 failed\n",
        "release/coverage/summary.txt": "total      1000    950   95.0%\ncoverage: total line coverage 95.0% meets 90%\n",
        "release/gate/gate-smoke.log": "gate-smoke: netlist and RTL agree\n"
                                       "gate-smoke: left out in the gate build: slot manager checks\n3 passed, 0 failed\n",
        "release/fourstate/four-state.log": "four-state: reset passed\n1 passed, 0 failed\n",
        "top/clip/clip_full_hd.log": "case clip_full_hd (seed 1)\n"
                                     "  figure sdram_data_rate record_with_replay 231.9 MB/s, 62.3 % of 372 MB/s\n"
                                     "  figure replay_frames_per_s 23.87 target 20\n"
                                     "  figure records_compared 240 frame 40 map 200\n"
                                     "  figure restart_flags set 2 clear 38\n"
                                     "  figure second_pass_frames_equal 20 of 20\nPASS clip_full_hd\n"
                                     "1 passed, 0 failed\n",
        "pins/pin-smoke.log": "pin-smoke: a frame reached the block\n1 passed, 0 failed\n",
        "top/signoff-full.log": "run_signoff: full, testbench exit 0, sign-off exit 0\n"
                                "    figure readback_rate words 13824000 usb_words 27695520 usb_cycles 28000000 "
                                "words_per_usb_cycle 0.494 usb_words_per_usb_cycle 0.989\n"
                                "    figure readback_beside_replay words 691200 usb_cycles 1400000 "
                                "words_per_usb_cycle 0.494 data_occupancy 31.20 % busy_occupancy 35.00 % "
                                "frames_replayed 0\n"
                                "    verdicts: agree 20\n    20 passed, 0 failed\n3 passed, 0 failed\n",
        "release/model.log": "== design: running (limit 300 s)\n   exit 0 after 181 s: 27150264 states\nPASS design\n"
                             "== hold-design: running (limit 300 s)\n   exit 0 after 18 s: 2860060 states\n"
                             "PASS hold-design\n28 passed, 0 failed\n",
        "top/session-full.log": "run_session: full, testbench exit 0, session exit 0\n"
                                "    figure readback_rate words 2073600 usb_words 4167516 usb_cycles 7430649 "
                                "words_per_usb_cycle 0.279 usb_words_per_usb_cycle 0.561\n"
                                "    figure session_drops dropped_records 0 dropped_frames 0\n"
                                "    figure session frames_whole 11 frame_records 11 map_records 55 records 66 "
                                "records_through_pipe 66 unchecked_frames 0\n"
                                "    holds: agree 3, input mismatch 0, arithmetic mismatch 0, not scored 0\n"
                                "    3 passed, 0 failed\n9 passed, 0 failed\n",
        "top/long.log": "case hold_long_continuous (seed 1)\n  long run figures\n"
                        "    frame records 412, restarts 17, largest persistence count 255\n"
                        "    holds 22: agree 15, input mismatch 0, arithmetic mismatch 0, not scored 5, lost 2\n"
                        "PASS hold_long_continuous\n1 passed, 0 failed\n",
    }
    for name, text in logs.items():
        (build / name).parent.mkdir(parents=True, exist_ok=True)
        (build / name).write_text(text)


def selftest():
    """The report must pass a good run and fail each planted fault."""
    plants = {
        "none": lambda build: None,
        "committed seed misses timing": lambda build: (build / "flow/seed-1/summary.txt").write_text(
            (build / "flow/seed-1/summary.txt").read_text().replace("all clocks met", "FAILED (1 problems)")),
        "one seed missing": lambda build: shutil.rmtree(build / "flow/seed-3"),
        "bitstream missing": lambda build: (build / "flow/bvm_top.bit").unlink(),
        "coverage below 90%": lambda build: (build / "release/coverage/summary.txt").write_text(
            "total      1000    890   89.0%\n"),
        "gate-smoke failed": lambda build: (build / "release/gate/gate-smoke.log").write_text("2 passed, 1 failed\n"),
        "gate-smoke without its left-out line": lambda build: (build / "release/gate/gate-smoke.log").write_text(
            "gate-smoke: netlist and RTL agree\n3 passed, 0 failed\n"),
        "four-state without a result": lambda build: (build / "release/fourstate/four-state.log").write_text(
            "four-state: running the reset check\n"),
        "full-size rate below target": lambda build: (build / "top/full.log").write_text(
            "case full_hd\n    implied processed rate at 50 MHz: 19.10 frames/s\n1 passed, 0 failed\n"),
        "bitstream older than the RTL": lambda build: os.utime(build / "flow/bvm_top.bit", (0, 0)),
        "crossing delay over its bound": lambda build: (build / "flow/seed-3/crossings.txt").write_text(
            "FAIL: seed-3: Capture FIFO write pointer: worst 9.170 ns exceeds the bound 6.734 ns\n"
            "47 passed, 1 failed\n"),
        "hold report missing": lambda build: (build / "flow/seed-4/hold.txt").unlink(),
        "clip run without its replay rate": lambda build: (build / "top/clip/clip_full_hd.log").write_text(
            "case clip_full_hd\n1 passed, 0 failed\n"),
        "pin-level smoke failed": lambda build: (build / "pins/pin-smoke.log").write_text("0 passed, 1 failed\n"),
        "protocol model log missing": lambda build: (build / "release/model.log").unlink(),
        "full-size run without its restart line": lambda build: (build / "top/full.log").write_text(
            (build / "top/full.log").read_text().replace("restart flags as derived", "restart flags")),
        "clip second pass differs": lambda build: (build / "top/clip/clip_full_hd.log").write_text(
            (build / "top/clip/clip_full_hd.log").read_text().replace("equal 20 of 20", "equal 19 of 20")),
        "clip frame without a derived restart": lambda build: (build / "top/clip/clip_full_hd.log").write_text(
            (build / "top/clip/clip_full_hd.log").read_text().replace("set 2 clear 38", "set 2 clear 37")),
        "sign-off with a slot in disagreement": lambda build: (build / "top/signoff-full.log").write_text(
            (build / "top/signoff-full.log").read_text().replace("agree 20", "agree 19, input mismatch 1")),
        "sign-off without its read-back rate": lambda build: (build / "top/signoff-full.log").write_text(
            (build / "top/signoff-full.log").read_text().replace("figure readback_rate", "figure rate")),
        "sign-off without the SDRAM use beside the replay": lambda build: (build / "top/signoff-full.log").write_text(
            (build / "top/signoff-full.log").read_text().replace("data_occupancy 31.20 %", "")),
        "hold model missing from the model log": lambda build: (build / "release/model.log").write_text(
            (build / "release/model.log").read_text().replace("PASS hold-design", "FAIL hold-design: time-out")),
        "session with a hold in disagreement": lambda build: (build / "top/session-full.log").write_text(
            (build / "top/session-full.log").read_text().replace("agree 3, input mismatch 0", "agree 2, input mismatch 1")),
        "session that dropped records": lambda build: (build / "top/session-full.log").write_text(
            (build / "top/session-full.log").read_text().replace("dropped_records 0", "dropped_records 4")),
        "session with an unchecked frame": lambda build: (build / "top/session-full.log").write_text(
            (build / "top/session-full.log").read_text().replace("unchecked_frames 0", "unchecked_frames 1")),
        "session log missing": lambda build: (build / "top/session-full.log").unlink(),
        "long run short of 300 frames": lambda build: (build / "top/long.log").write_text(
            (build / "top/long.log").read_text().replace("frame records 412", "frame records 299")),
        "long run without saturation": lambda build: (build / "top/long.log").write_text(
            (build / "top/long.log").read_text().replace("persistence count 255", "persistence count 200")),
        "hold violated": lambda build: (build / "flow/seed-2/hold.txt").write_text(
            "FAIL  seed-2  clk_core   worst hold slack -0.012 ns\n0 passed, 1 failed\n"),
    }
    passed = failed = 0
    for name, plant in plants.items():
        with tempfile.TemporaryDirectory() as folder:
            build = Path(folder) / "build"
            write_good_run(build)
            plant(build)
            run = subprocess.run([sys.executable, __file__, "--build", str(build)], capture_output=True, text=True)
            expected = 0 if name == "none" else 1
            if run.returncode == expected:
                print(f"release-report-selftest: {name}: {'passes' if expected == 0 else 'caught'}")
                passed += 1
            else:
                print(f"release-report-selftest: {name}: exit {run.returncode}, expected {expected}")
                print(run.stdout)
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--seeds", default="1 2 3 4", help="seeds of the release place and route")
    parser.add_argument("--committed-seed", default="1", help="seed of the committed constraints")
    parser.add_argument("--selftest", action="store_true", help="check the report on planted faults")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    build = Path(args.build)
    table = Table()
    print(f"release-report: reading {build}")

    # Place and route: the committed seed and at least one other must meet timing
    seeds = args.seeds.split()
    met = {seed: seed_summary(table, build / "flow", seed) for seed in seeds}
    for seed in seeds:
        routed_checks(table, build / "flow", seed)
    others = [seed for seed in seeds if seed != args.committed_seed]
    if args.committed_seed not in seeds or len(seeds) < 4:
        table.add("seeds reported", False, f"need four seeds including {args.committed_seed}, have {len(seeds)}")
    else:
        table.add("timing on the committed seed and one other", met[args.committed_seed] and any(met[s] for s in others),
                  f"met on seed(s) {' '.join(s for s in seeds if met[s]) or 'none'}")

    # Bitstream
    bitstream = build / "flow" / "bvm_top.bit"
    size = bitstream.stat().st_size if bitstream.is_file() else 0
    table.add("bitstream", size > 0, f"{bitstream}, {size} bytes" if size else f"{bitstream} missing")

    # Full-size testbenches
    text = test_log(table, "full-size top-level testbench", build / "top" / "full.log", "full_hd")
    rate = RATE.search(text or "")
    if rate:
        table.add("processed frame rate", float(rate.group(1)) >= 20.0, f"{rate.group(1)} frames/s at 1920 x 1080")
    else:
        table.add("processed frame rate", False, "no rate line in the full-size log")
    record_check(table, "full-size records and restart flags", FULL_RECORDS.search(text or ""),
                 FULL_RESTARTS.search(text or ""), 2)
    for view in ("fpga", "asic"):
        test_log(table, f"full-size block testbench, {view} view", build / "model" / f"tb-{view}" / "run-1.log",
                 "case full_hd")

    # Release checks of this fragment
    coverage = read(build / "release" / "coverage" / "summary.txt")
    total = None
    for line in (coverage or "").splitlines():
        total = TOTAL.match(line) or total
    if total is None:
        table.add("line coverage", False, "coverage summary missing or without a total")
    else:
        share = float(total.group(3))
        table.add("line coverage", share >= 90.0 and "FAIL" not in coverage,
                  f"{share:.1f}% of {total.group(1)} RTL lines")
    gate = test_log(table, "gate-level smoke test", build / "release" / "gate" / "gate-smoke.log")
    if gate is not None:
        left_out = [match.group(1) for match in map(LEFT_OUT.match, gate.splitlines()) if match]
        table.add("checks left out at gate level", bool(left_out),
                  "; ".join(left_out) if left_out else "gate-smoke log does not name them")
    test_log(table, "four-state run", build / "release" / "fourstate" / "four-state.log")
    test_log(table, "pin-level smoke test", build / "pins" / "pin-smoke.log")
    model = test_log(table, "frame-store protocol models", build / "release" / "model.log")
    runs = {match.group(1): match for match in MODEL_RUN.finditer(model or "")}
    for name, title in (("design", "frame-store model"), ("hold-design", "hold model")):
        run = runs.get(name)
        table.add(f"{title}, design run", bool(run),
                  f"{run.group(3)} in {run.group(2)} s" if run else f"no passing run of {name} in the model log")

    # Clip mode at full size
    clip = test_log(table, "full-size clip record and replay", build / "top" / "clip" / "clip_full_hd.log",
                    "clip_full_hd")
    lines = (clip or "").splitlines()
    replay = [match for match in map(REPLAY_RATE.match, lines) if match]
    occupancy = [match for match in map(OCCUPANCY.match, lines) if match]
    if replay and occupancy:
        table.add("clip replay rate and SDRAM use", float(replay[0].group(1)) >= 20.0,
                  f"replay {replay[0].group(1)} frames/s at the block, recording with replay "
                  f"{occupancy[0].group(1)} MB/s ({occupancy[0].group(2)}% of 372 MB/s)")
    else:
        table.add("clip replay rate and SDRAM use", False, "no replay rate or occupancy line in the clip log")

    first = lambda pattern: next((match for match in map(pattern.match, lines) if match), None)
    record_check(table, "clip records and restart flags", first(CLIP_RECORDS), first(CLIP_RESTARTS), CLIP_FRAMES)
    passes = first(CLIP_PASSES)
    table.add("clip second pass equal to the first", bool(passes) and passes.group(1) == passes.group(2) == "20",
              f"{passes.group(1)} of {passes.group(2)} frames" if passes else "no pass comparison line in the clip log")

    # Clip sign-off at full size through the pipe transport
    signoff = test_log(table, "full-size clip sign-off", build / "top" / "signoff-full.log", "run_signoff: full")
    lines = (signoff or "").splitlines()
    verdicts = first(SIGNOFF_VERDICTS)
    table.add("sign-off records matched", bool(verdicts) and verdicts.group(1) == "agree 20",
              f"verdicts {verdicts.group(1)}" if verdicts else "no verdicts line in the sign-off log")
    rate, beside = first(SIGNOFF_RATE), first(SIGNOFF_BESIDE)
    table.add("read-back rate and SDRAM use beside the replay", bool(rate and beside),
              f"{rate.group(2)} words per clk_usb cycle over {rate.group(1)} words; beside the replay "
              f"{beside.group(2)} words per cycle, SDRAM data occupancy {beside.group(3)}%" if rate and beside
              else "no read-back rate or SDRAM occupancy line in the sign-off log")

    # Continuous session at full size through the pipe transport
    session = test_log(table, "full-size continuous session", build / "top" / "session-full.log", "run_session: full")
    lines = (session or "").splitlines()
    holds, checked, drops = first(SESSION_HOLDS), first(SESSION_CHECKED), first(SESSION_DROPS)
    table.add("session holds", bool(holds) and int(holds.group(1)) >= 3 and holds.group(2) == holds.group(3) == "0",
              f"agree {holds.group(1)}, input mismatch {holds.group(2)}, arithmetic mismatch {holds.group(3)}, "
              f"not scored {holds.group(4)}" if holds else "no holds line in the session log")
    table.add("session records checked by the testbench",
              bool(checked) and int(checked.group(2)) >= SESSION_FRAMES and checked.group(6) == "0",
              f"{checked.group(4)} records of {checked.group(2)} scored frames equal to the model, "
              f"{checked.group(6)} frames unchecked" if checked else "no session figure in the session log")
    table.add("session records dropped", bool(drops) and drops.group(1) == "0",
              f"{drops.group(1)} records dropped" if drops else "no drop figure in the session log")
    rate = first(SIGNOFF_RATE)
    table.add("session read-back rate", bool(rate),
              f"{rate.group(2)} words per clk_usb cycle over {rate.group(1)} words" if rate
              else "no read-back rate in the session log")

    # Long continuous run at 240 x 240
    long_run = test_log(table, "long continuous run", build / "top" / "long.log", "hold_long_continuous")
    lines = (long_run or "").splitlines()
    frames, holds = first(LONG_FRAMES), first(LONG_HOLDS)
    table.add("long run frames and saturation",
              bool(frames) and int(frames.group(1)) >= LONG_MIN_FRAMES and frames.group(3) == "255",
              f"{frames.group(1)} frame records, {frames.group(2)} restarts, largest count {frames.group(3)}"
              if frames else "no frame line in the long-run log")
    table.add("long run holds", bool(holds) and holds.group(3) == holds.group(4) == "0" and int(holds.group(2)) > 0,
              f"{holds.group(1)} holds: agree {holds.group(2)}, not scored {holds.group(5)}, lost {holds.group(6)}"
              if holds else "no holds line in the long-run log")

    # Every figure must come from the sources as they are now
    root = Path(__file__).resolve().parent.parent
    sources = [path for folder in ("rtl", "constr") for path in (root / folder).rglob("*") if path.is_file()]
    newest = max((path.stat().st_mtime for path in sources), default=0.0)
    inputs = [build / "flow" / f"seed-{seed}" / name for seed in seeds
              for name in ("summary.txt", "crossings.txt", "hold.txt")]
    inputs += [bitstream, build / "top" / "full.log", build / "model" / "tb-fpga" / "run-1.log",
               build / "model" / "tb-asic" / "run-1.log", build / "release" / "coverage" / "summary.txt",
               build / "release" / "gate" / "gate-smoke.log", build / "release" / "fourstate" / "four-state.log",
               build / "top" / "clip" / "clip_full_hd.log", build / "top" / "signoff-full.log",
               build / "pins" / "pin-smoke.log", build / "top" / "session-full.log", build / "top" / "long.log",
               build / "release" / "model.log"]
    stale = [str(path) for path in inputs if path.is_file() and path.stat().st_mtime < newest]
    table.add("results newer than rtl/ and constr/", not stale,
              f"{len(stale)} older: {', '.join(stale[:3])}" if stale else f"{len(inputs)} inputs checked")

    table.show()
    print(f"{len(table.rows) - table.failures} passed, {table.failures} failed")
    return 1 if table.failures else 0


if __name__ == "__main__":
    sys.exit(main())
