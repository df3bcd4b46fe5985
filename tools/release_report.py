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
MODEL_RUN = re.compile(r"^== (\S+): running \(limit (\d+) s\)\n\s+exit \d+ after (\d+) s: (.*)\nPASS \1$", re.M)
MODEL_CAUGHT = re.compile(r"^PASS (\S+): caught by ", re.M)
MODEL_VARIANT = re.compile(r'^\s+"(\w+)\.m (\S+) \S+ (.*)"$', re.M)
SESSION_FRAMES = 9
LONG_MIN_FRAMES = 300
SIGNOFF_BESIDE = re.compile(r"^\s+figure readback_beside_replay words (\d+) .*words_per_usb_cycle ([0-9.]+) "
                            r"data_occupancy ([0-9.]+) %")
POLLED = re.compile(r"^\s+figure finding20 mode (\S+) poll_us (\d+) polls (\d+) largest_poll_gap_us (\d+) "
                    r"frame_records (\d+) readback_requests (\d+) readback_words (\d+) least_result_space (\d+) "
                    r"dropped_records (\d+)")
POLL_US = 20000
SOAK_EXIT = re.compile(r"^run_session: soak, testbench exit (\S+), session exit (\S+)$")
SOAK_FRAMES = re.compile(r"^\s+frames: (\d+) scored in ([0-9.]+) s")
SOAK_RECORDS = re.compile(r"^\s+records: (\d+) received in \S+, (\d+) lost in (\d+) sequence gaps?, (\S+) dropped")
SOAK_FAULTS = re.compile(r"^\s+figure soak_faults (.+)$")
SOAK_HOLDS = re.compile(r"^\s+holds: (.+)$")
SOAK_MIN_FRAMES = 300
ARRAY_STATUS = re.compile(r"^memtest-full: status ([0-9a-f]+), (\d+) errors", re.M)
ARRAY_TIME = re.compile(r"^memtest-full: (\d+) cycles, ([0-9.]+) ms simulated, ([0-9.]+) s wall, (\d+) refreshes", re.M)
CALIBRATED = re.compile(r"^\s+figure calibrate sdram_centre (\d+) sdram_width (\d+) sdram_step (\d+) "
                        r"video_centre (\d+) video_width (\d+) video_step (\d+)")
CALIBRATE_GEOMETRY = "continuous mode on, 1920 x 1080"
SDRAM_STEPS = 48
VIDEO_STEPS = 32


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


def model_variants():
    """The model runs that check.sh lists, as (model, name, expected check), with '-' for a run that must pass."""
    text = read(Path(__file__).resolve().parent.parent / "model" / "proto" / "check.sh") or ""
    return [match.groups() for match in MODEL_VARIANT.finditer(text)]


def ring_distance(step, centre, steps):
    """Steps between two phase offsets, the shorter way round the period."""
    d = (step - centre) % steps
    return min(d, steps - d)


def polled_run(table, build, mode, case):
    """Finding 20 at 1920 x 1080: polls at the POLL interval must lose no record."""
    log = build / "top" / f"finding20-{mode}.log"
    text = test_log(table, f"finding 20 at 1920 x 1080, {mode}", log, case)
    figure = next((match for match in map(POLLED.match, (text or "").splitlines()) if match), None)
    check = f"finding 20 {mode}, records dropped"
    if not figure:
        table.add(check, False, f"no finding20 figure line in {log}")
        return
    (shown, poll, polls, gap, frames, requests, words, room, dropped) = figure.groups()
    refused = (text or "").count("RESULT_READ answered with status 11")
    table.add(check, shown == mode and dropped == "0" and int(poll) >= POLL_US and int(frames) > 0,
              f"DROPPED_RECORDS {dropped} with polls every {poll} us ({polls} polls, largest gap {gap} us), "
              f"least FIFO room {room} words, {frames} frame records, {requests} read-backs of {words} words, "
              f"status 11 answers {refused}")


def good_model_log():
    """A model log in which every run of check.sh did as it must, well within the limit."""
    lines = []
    for model, name, expect in model_variants():
        lines += [f"== {name}: running (limit 300 s)",
                  f"   exit {0 if expect == '-' else 1} after 20 s: 49180 states, 333756 rules fired in 20s."]
        lines.append(f"PASS {name}" if expect == "-" else f'PASS {name}: caught by "{expect.split("|")[0]}"')
    return "\n".join(lines) + f"\n{len(model_variants())} passed, 0 failed\n"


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
        "top/finding20-continuous.log": "case finding20_continuous_full (seed 1)\n"
                                        "    RESULT_READ answered with status 11, its acknowledgement freed nothing\n"
                                        "  figure finding20 mode continuous poll_us 20000 polls 24 largest_poll_gap_us "
                                        "20000 frame_records 10 readback_requests 165 readback_words 10368000 "
                                        "least_result_space 5594 dropped_records 0\n"
                                        "PASS finding20_continuous_full: 0 failure(s), 530.80 ms simulated, 1209 s\n"
                                        "1 passed, 0 failed\n",
        "top/finding20-replay.log": "case finding20_replay_full (seed 1)\n"
                                    "  figure finding20 mode replay poll_us 20000 polls 48 largest_poll_gap_us 20000 "
                                    "frame_records 16 readback_requests 141 readback_words 8884224 "
                                    "least_result_space 5062 dropped_records 0\n"
                                    "PASS finding20_replay_full: 0 failure(s), 735.76 ms simulated, 1567 s\n"
                                    "1 passed, 0 failed\n",
        "top/soak-release.log": "run_session: soak, testbench case session_soak, folder soak-release/soak\n"
                                "run_session: soak, testbench exit 0, session exit 0\n"
                                "    PASS session_soak: 0 failure(s), 795.80 ms simulated, 1360 s\n"
                                "    records: 1800 received in soak-release/soak/session/records.bin, 0 lost in "
                                "0 sequence gaps, 0 dropped (DROPPED_RECORDS)\n"
                                "    frames: 300 scored in 1338.5 s, 80 discarded (DROPPED_FRAMES), 25 restarted "
                                "their chain, 0 with map records dropped\n"
                                "    holds: agree 25, input mismatch 0, arithmetic mismatch 0, not scored 0\n"
                                "    figure soak_faults glitches 30 short_txe 10 link_resets 10 core_resets 5 "
                                "board_resets 10 video_faults 5\n"
                                "5 passed, 0 failed\n",
        "sdram/full-array.log": "memory test of the whole array\n  pass  memory test mode reaches ready\n"
                                "memtest-full: status 01a, 0 errors, first 000000 read 00000000 expected 00000000, "
                                "DQ 00000000, address 000000, DQM 0, 69314705 cycles\n"
                                "memtest-full: 69314705 cycles, 519.9 ms simulated, 128 s wall, 77016 refreshes, "
                                "longest gap 7.237 us\n  pass  the whole 64 MB array passes every test\n"
                                "4 passed, 0 failed\n",
        "top/calibrate-full.log": "run_calibrate: full, testbench case calibrate_pipe_full, folder calibrate-full/full\n"
                                  "run_calibrate: full, testbench exit 0, calibrate exit 0\n"
                                  "    PASS calibrate_pipe_full: 0 failure(s), 1210.00 ms simulated, 5400 s\n"
                                  "    figure calibrate sdram_centre 47 sdram_width 9 sdram_step 0 video_centre 12 "
                                  "video_width 7 video_step 12 strays 1 missampled 214 flipped_codes 96\n"
                                  "2 passed, 0 failed\n",
        "top/calibrate-full/full/bench.log": "case calibrate_pipe_full (seed 1)\n"
                                             "    continuous mode on, 1920 x 1080 in 2200 x 1125\n"
                                             "PASS calibrate_pipe_full: 0 failure(s)\n1 passed, 0 failed\n",
        "release/model.log": good_model_log(),
    }
    for name, text in logs.items():
        (build / name).parent.mkdir(parents=True, exist_ok=True)
        (build / name).write_text(text)


def edit(name, old, new):
    """A plant that changes one text of a log of the good run."""
    def plant(build):
        text = (build / name).read_text()
        if old not in text:
            raise LookupError(f"'{old.strip()}' not in {name} of the good run")
        (build / name).write_text(text.replace(old, new))
    return plant


def overwrite(name, text):
    return lambda build: (build / name).write_text(text)


def remove(name):
    return lambda build: (build / name).unlink()


def selftest():
    """The report must pass a good run and fail each planted fault on the row named beside it."""
    plants = [
        ("none", None, lambda build: None),
        ("committed seed misses timing", "place and route, seed 1",
         edit("flow/seed-1/summary.txt", "all clocks met", "FAILED (1 problems)")),
        ("one seed missing", "place and route, seed 3", lambda build: shutil.rmtree(build / "flow/seed-3")),
        ("bitstream missing", "bitstream", remove("flow/bvm_top.bit")),
        ("coverage below 90%", "line coverage",
         overwrite("release/coverage/summary.txt", "total      1000    890   89.0%\n")),
        ("gate-smoke failed", "gate-level smoke test", overwrite("release/gate/gate-smoke.log", "2 passed, 1 failed\n")),
        ("gate-smoke without its left-out line", "checks left out at gate level",
         overwrite("release/gate/gate-smoke.log", "gate-smoke: netlist and RTL agree\n3 passed, 0 failed\n")),
        ("four-state without a result", "four-state run",
         overwrite("release/fourstate/four-state.log", "four-state: running the reset check\n")),
        ("full-size rate below target", "processed frame rate",
         overwrite("top/full.log", "case full_hd\n    implied processed rate at 50 MHz: 19.10 frames/s\n"
                   "1 passed, 0 failed\n")),
        ("bitstream older than the RTL", "results newer than rtl/ and constr/",
         lambda build: os.utime(build / "flow/bvm_top.bit", (0, 0))),
        ("crossing delay over its bound", "crossing delays, seed 3",
         overwrite("flow/seed-3/crossings.txt", "FAIL: seed-3: Capture FIFO write pointer: worst 9.170 ns exceeds the "
                   "bound 6.734 ns\n47 passed, 1 failed\n")),
        ("hold report missing", "worst hold slack, seed 4", remove("flow/seed-4/hold.txt")),
        ("clip run without its replay rate", "clip replay rate and SDRAM use",
         overwrite("top/clip/clip_full_hd.log", "case clip_full_hd\n1 passed, 0 failed\n")),
        ("pin-level smoke failed", "pin-level smoke test", overwrite("pins/pin-smoke.log", "0 passed, 1 failed\n")),
        ("protocol model log missing", "frame-store protocol models", remove("release/model.log")),
        ("full-size run without its restart line", "full-size records and restart flags",
         edit("top/full.log", "restart flags as derived", "restart flags")),
        ("clip second pass differs", "clip second pass equal to the first",
         edit("top/clip/clip_full_hd.log", "equal 20 of 20", "equal 19 of 20")),
        ("clip frame without a derived restart", "clip records and restart flags",
         edit("top/clip/clip_full_hd.log", "set 2 clear 38", "set 2 clear 37")),
        ("sign-off with a slot in disagreement", "sign-off records matched",
         edit("top/signoff-full.log", "agree 20", "agree 19, input mismatch 1")),
        ("sign-off without its read-back rate", "read-back rate and SDRAM use beside the replay",
         edit("top/signoff-full.log", "figure readback_rate", "figure rate")),
        ("sign-off without the SDRAM use beside the replay", "read-back rate and SDRAM use beside the replay",
         edit("top/signoff-full.log", "data_occupancy 31.20 %", "")),
        ("hold model missing from the model log", "hold model, design run",
         edit("release/model.log", "PASS hold-design\n", "FAIL hold-design: time-out\n")),
        ("session with a hold in disagreement", "session holds",
         edit("top/session-full.log", "agree 3, input mismatch 0", "agree 2, input mismatch 1")),
        ("session that dropped records", "session records dropped",
         edit("top/session-full.log", "dropped_records 0", "dropped_records 4")),
        ("session with an unchecked frame", "session records checked by the testbench",
         edit("top/session-full.log", "unchecked_frames 0", "unchecked_frames 1")),
        ("session log missing", "full-size continuous session", remove("top/session-full.log")),
        ("long run short of 300 frames", "long run frames and saturation",
         edit("top/long.log", "frame records 412", "frame records 299")),
        ("long run without saturation", "long run frames and saturation",
         edit("top/long.log", "persistence count 255", "persistence count 200")),
        ("hold violated", "worst hold slack, seed 2",
         overwrite("flow/seed-2/hold.txt", "FAIL  seed-2  clk_core   worst hold slack -0.012 ns\n0 passed, 1 failed\n")),
        ("frame-store model over its limit", "frame-store model, design run",
         edit("release/model.log", "== design: running (limit 300 s)\n   exit 0 after 20 s",
              "== design: running (limit 300 s)\n   exit 0 after 301 s")),
        ("memory test model missing from the model log", "memory test model, design run",
         edit("release/model.log", "PASS memtest-design\n", "FAIL memtest-design: time-out\n")),
        ("memory test model over its limit", "memory test model, design run",
         edit("release/model.log", "== memtest-design: running (limit 300 s)\n   exit 0 after 20 s",
              "== memtest-design: running (limit 300 s)\n   exit 0 after 302 s")),
        ("memory test planted bug missed", "memory test model, planted bugs",
         edit("release/model.log", "PASS memtest-seed-exit-keeps-run: caught", "FAIL memtest-seed-exit-keeps-run: not")),
        ("hold model planted bug missed", "hold model, planted bugs",
         edit("release/model.log", "PASS hold-seed-abort-disarms: caught", "FAIL hold-seed-abort-disarms: not")),
        ("frame-store planted bug missed", "frame-store model, planted bugs",
         edit("release/model.log", "PASS seed-skip-keeps-chain: caught", "FAIL seed-skip-keeps-chain: not")),
        ("finding 20 continuous log missing", "finding 20 at 1920 x 1080, continuous",
         remove("top/finding20-continuous.log")),
        ("finding 20 continuous dropped records", "finding 20 continuous, records dropped",
         edit("top/finding20-continuous.log", "dropped_records 0", "dropped_records 6")),
        ("finding 20 continuous polled faster than POLL", "finding 20 continuous, records dropped",
         edit("top/finding20-continuous.log", "poll_us 20000", "poll_us 5000")),
        ("finding 20 replay failed", "finding 20 at 1920 x 1080, replay",
         edit("top/finding20-replay.log", "1 passed, 0 failed", "0 passed, 1 failed")),
        ("finding 20 replay without its figure line", "finding 20 replay, records dropped",
         edit("top/finding20-replay.log", "figure finding20 mode", "figure mode")),
        ("soak log missing", "release soak", remove("top/soak-release.log")),
        ("soak short of 300 frames", "soak exit status and scored frames",
         edit("top/soak-release.log", "frames: 300 scored", "frames: 299 scored")),
        ("soak session failed", "soak exit status and scored frames",
         edit("top/soak-release.log", "session exit 0", "session exit 1")),
        ("soak without its fault figure", "soak records, faults and holds",
         edit("top/soak-release.log", "figure soak_faults", "figure faults")),
        ("full-array memory test log missing", "full-array memory test", remove("sdram/full-array.log")),
        ("full-array memory test with errors", "full-array memory test result and time",
         edit("sdram/full-array.log", "status 01a, 0 errors", "status 00a, 3 errors")),
        ("full-array memory test without its time", "full-array memory test result and time",
         edit("sdram/full-array.log", "ms simulated", "ms")),
        ("calibration log missing", "full-size calibration", remove("top/calibrate-full.log")),
        ("calibration two steps from the SDRAM centre", "calibrated steps at the window centres",
         edit("top/calibrate-full.log", "sdram_step 0 ", "sdram_step 1 ")),
        ("calibration two steps from the video centre", "calibrated steps at the window centres",
         edit("top/calibrate-full.log", "video_step 12 ", "video_step 10 ")),
        ("calibration at 240 x 240", "calibrated steps at the window centres",
         edit("top/calibrate-full/full/bench.log", "1920 x 1080 in 2200 x 1125", "240 x 240 in 276 x 252")),
        ("calibration without its figure line", "calibrated steps at the window centres",
         edit("top/calibrate-full.log", "figure calibrate", "figure")),
    ]
    passed = failed = 0
    for name, row, plant in plants:
        with tempfile.TemporaryDirectory() as folder:
            build = Path(folder) / "build"
            write_good_run(build)
            try:
                plant(build)
            except LookupError as error:
                print(f"release-report-selftest: {name}: the plant did not apply, {error}")
                failed += 1
                continue
            run = subprocess.run([sys.executable, __file__, "--build", str(build)], capture_output=True, text=True)
            if row is None:
                ok = run.returncode == 0
                outcome = "passes" if ok else f"exit {run.returncode}, expected 0"
            else:
                ok = run.returncode == 1 and re.search(rf"^{re.escape(row)}\s+FAIL\s", run.stdout, re.M)
                outcome = f"caught by '{row}'" if ok else f"exit {run.returncode}, row '{row}' did not fail"
            print(f"release-report-selftest: {name}: {outcome}")
            if ok:
                passed += 1
            else:
                print(run.stdout + run.stderr)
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
    caught = {match.group(1) for match in MODEL_CAUGHT.finditer(model or "")}
    variants = model_variants()
    for source, name, title in (("frame_store", "design", "frame-store model"), ("hold", "hold-design", "hold model"),
                                ("memtest", "memtest-design", "memory test model")):
        run = runs.get(name)
        states = re.sub(r" in [0-9.]+s[.]$", "", run.group(4)) if run else ""
        table.add(f"{title}, design run", bool(run) and int(run.group(3)) <= int(run.group(2)),
                  f"{states}, {run.group(3)} s of the {run.group(2)} s limit" if run
                  else f"no passing run of {name} in the model log")
        seeds = [seed for model_name, seed, expect in variants if model_name == source and expect != "-"]
        missed = [seed for seed in seeds if seed not in caught]
        figure = f"{len(seeds) - len(missed)} of {len(seeds)} caught"
        if missed:
            figure += f", missed {', '.join(missed[:3])}"
        table.add(f"{title}, planted bugs", bool(seeds) and not missed,
                  figure if seeds else f"no planted bug of {source}.m listed in model/proto/check.sh")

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

    # Finding 20 at the POLL interval, continuous mode and clip replay
    polled_run(table, build, "continuous", "finding20_continuous_full")
    polled_run(table, build, "replay", "finding20_replay_full")

    # Release soak under link, domain and video faults
    soak = test_log(table, "release soak", build / "top" / "soak-release.log", "run_session: soak,")
    lines = (soak or "").splitlines()
    ended, frames, records = first(SOAK_EXIT), first(SOAK_FRAMES), first(SOAK_RECORDS)
    faults, holds = first(SOAK_FAULTS), first(SOAK_HOLDS)
    table.add("soak exit status and scored frames",
              bool(ended and frames) and ended.groups() == ("0", "0") and int(frames.group(1)) >= SOAK_MIN_FRAMES,
              f"testbench exit {ended.group(1)}, session exit {ended.group(2)}, {frames.group(1)} frames scored"
              if ended and frames else "no exit or frames line in the soak log")
    table.add("soak records, faults and holds", bool(records and faults and holds),
              f"{records.group(1)} records, {records.group(2)} lost in {records.group(3)} gaps, {records.group(4)} "
              f"dropped; faults {faults.group(1)}; holds {holds.group(1)}" if records and faults and holds
              else "no records, faults or holds line in the soak log")

    # Memory test over the whole array
    array = test_log(table, "full-array memory test", build / "sdram" / "full-array.log",
                     "memory test of the whole array")
    status, spent = ARRAY_STATUS.search(array or ""), ARRAY_TIME.search(array or "")
    passed = bool(status) and int(status.group(1), 16) & 0x70 == 0x10 and status.group(2) == "0"
    table.add("full-array memory test result and time", passed and bool(spent),
              f"MEMTEST_STATUS {status.group(1)}, {status.group(2)} errors over the whole array, "
              f"{spent.group(2)} ms simulated, {spent.group(3)} s wall" if status and spent
              else "no status or time line in the full-array log")

    # Calibration at 1920 x 1080
    calibration = test_log(table, "full-size calibration", build / "top" / "calibrate-full.log", "calibrate_pipe_full")
    lines = (calibration or "").splitlines()
    chosen = first(CALIBRATED)
    bench_log = read(build / "top" / "calibrate-full" / "full" / "bench.log") or ""
    if chosen:
        sdram_centre, sdram_width, sdram_step, video_centre, video_width, video_step = map(int, chosen.groups())
        sdram_off = ring_distance(sdram_step, sdram_centre, SDRAM_STEPS)
        video_off = ring_distance(video_step, video_centre, VIDEO_STEPS)
        table.add("calibrated steps at the window centres",
                  CALIBRATE_GEOMETRY in bench_log and sdram_off <= 1 and video_off <= 1,
                  f"SDRAM step {sdram_step} in a window of {sdram_width} centred on {sdram_centre}, video step "
                  f"{video_step} in a window of {video_width} centred on {video_centre}"
                  + ("" if CALIBRATE_GEOMETRY in bench_log else "; the testbench log shows no 1920 x 1080 frames"))
    else:
        table.add("calibrated steps at the window centres", False, "no calibrate figure line in the calibration log")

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
               build / "release" / "model.log", build / "top" / "finding20-continuous.log",
               build / "top" / "finding20-replay.log", build / "top" / "soak-release.log",
               build / "sdram" / "full-array.log", build / "top" / "calibrate-full.log"]
    stale = [str(path) for path in inputs if path.is_file() and path.stat().st_mtime < newest]
    table.add("results newer than rtl/ and constr/", not stale,
              f"{len(stale)} older: {', '.join(stale[:3])}" if stale else f"{len(inputs)} inputs checked")

    table.show()
    print(f"{len(table.rows) - table.failures} passed, {table.failures} failed")
    return 1 if table.failures else 0


if __name__ == "__main__":
    sys.exit(main())
