# Release 2.2, commit 2f2bfe4

The tree of commit 2f2bfe4 was cloned afresh into an empty folder and run with
`make -j8 release`, with no other command before or after it. The release tools
step found Debian's rumur installed (`release-tools: rumur 2025.02.02-1`). The
two Murphi models ran first and alone, and the other full-size runs followed
side by side. The run took 40 min 46 s and ended with the release report at `43
passed, 0 failed` and exit status 0. Nothing was re-run by hand. Against release
2.1 the host can hold one scored frame of continuous mode at a time, read it back
while the ring runs on and check its records against the model, and the clock
margins were taken back. The block RTL did not change: `git diff 0a60ad9 --
rtl/block/` is empty.

One earlier attempt did not become the release. `make -j8 release` on a clean
clone of commit 45a6b8f passed the models, the long continuous run and the
full-size continuous session as the host tool saw it (`holds: agree 3`), but the
testbench of the session failed 4 checks: the host read HOLD_INFO valid after the
marked frame's frame record had ended on the result port but before the host had
received that record, and the testbench took the valid bit from the record's
arrival at the host only. The run was stopped once this was read, before its
report. Commit 2f2bfe4 changes only the testbench (CI runs of the held frames).

```
  LUT4               48421 / 83640    57.9%
  FF                 38141 / 83640    45.6%
  EBR DP16KD           159 / 208      76.4%
  MULT18X18D            60 / 156      38.5%
```

Against release 2.1 the design grew by 160 LUT4 and 299 FF, with the same block
RAMs and multipliers.

## Place and route

Seeds 1 to 4 ran side by side (nextpnr-ecp5 0.11, static placer, the placement
regions of Clock margins for release 2.2). Every clock met its target on every
seed, no seed reported a hold violation, and all seven clocks were on global
networks. The committed seed is 2.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst margin | Release 2.1 | Release 2.0 |
|---|---|---|---|---|---|---|---|---|
| clk_video | 148.50 | 196.77 | 211.33 | 208.64 | 200.84 | 32.5% | 28.3% | |
| clk_sdram | 133.33 | 174.52 | 166.42 | 177.97 | 174.09 | 24.8% | 10.0% | 23.1% |
| clk_core | 50.00 | 71.80 | 79.43 | 80.19 | 81.87 | 43.6% | 42.2% | |
| clk_usb | 100.00 | 149.63 | 146.01 | 147.38 | 147.08 | 46.0% | 8.6% | 26.1% |
| clk_ref | 25.00 | 73.66 | 75.36 | 73.34 | 74.42 | 193% | 205% | |
| usb_clk_monitor | 100.00 | 702.25 | 737.46 | 741.84 | 711.24 | 602% | 588% | |

The margins of `clk_usb` and `clk_sdram` are above those of release 2.0 on every
seed. The worst `clk_sdram` path of seed 2 now runs inside the SDRAM arbiter, from
`write_ready` to the enable of its request address, with 1.65 ns of logic and 4.35
ns of routing in 6.01 ns. The read-back FIFO's level no longer appears.

Worst hold slack per clock from the routed designs (`make hold-report`) was
0.317 ns (`clk_core` and `clk_usb`, seeds 2 and 4) and 0.359 ns or more elsewhere.
The crossing check passed 58 of 58 crossings on each seed. The read-back rows,
whose FIFO the regions now split between the SDRAM and USB sides:

| Crossing | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Read-back FIFO write pointer (clk_sdram to clk_usb) | 7.500 ns | 1.142 | 1.209 | 1.432 | 1.359 |
| Read-back FIFO read pointer (clk_usb to clk_sdram) | 7.500 ns | 1.196 | 1.337 | 1.233 | 1.350 |
| Read-back request toggle | 7.500 ns | 1.196 | 1.130 | 1.111 | 1.130 |
| Read-back request fields, 55 bits | 30.000 ns | 1.316 | 1.259 | 1.233 | 1.379 |

The bitstream of seed 2 is 1,449,775 bytes. Its placement is in
`release-2.2-seed2.png`.

## Simulation and checks

| Check | Result |
|---|---|
| Murphi models (`make model`, run alone first) | frame-store model 27,150,264 states in 198 s, hold model 2,860,060 states in 16 s, each of the 300 s limit, no error; the 14 planted bugs of the frame-store model and the 12 of the hold model caught; `28 passed, 0 failed` |
| 1920 x 1080 block testbench, both views | `1 passed, 0 failed` in each view |
| 1920 x 1080 top level (`make top-test-full`) | 12 records equal to the model (2 frame, 10 map), restart flag as derived in both; 24.05 frames/s of capacity |
| 1920 x 1080 clip (`make top-test-clip`) | 240 records equal to the model, restart flag as derived in 40 frames, the second pass equal to the first in 20 of 20 frames; replay 23.87 frames/s; recording with replay 231.9 MB/s, 62.3% of 372 MB/s |
| 1920 x 1080 clip sign-off (`make top-test-signoff-full`) | `verdicts: agree 20`, 13,824,000 words read back at 0.279 SDRAM words per `clk_usb` cycle; 33.45% data occupancy beside the replay |
| 1920 x 1080 continuous session (`make top-test-session-full`) | `holds: agree 3, input mismatch 0, arithmetic mismatch 0, not scored 0` over 10 scored frames; the testbench compared 66 records of 11 frames with the model, every frame that reached the block whole, with no record dropped (`dropped_records 0`) and no sequence gap; 2,073,600 words read back in requests of at most 65,536 words at 0.279 words per `clk_usb` cycle under the host's 10% TXE# back-pressure |
| Long continuous run at 240 x 240 (`make top-test-long`) | 412 frame records, 17 restarts, every record equal to the model; 8 blocks of scale 0 reached 255 after 270 frame records of the clean stretch and held it; 22 holds: agree 15, not scored 5, lost 2, no mismatch; events: 2 plain holds, 1 with a link cut in the read-back, 5 with a core reset, 2 with an SDRAM-domain reset, 1 sync error, 4 core resets, 3 video resets, 4 link cuts in the results; 1,238 hold register reads checked (696 s) |
| Line coverage (`make coverage`) | 97.2% of 3,270 RTL lines |
| Gate-level smoke test | `3 passed, 0 failed`; the slot manager checks and the link-loss outcome check are left out in the gate build |
| Four-state runs (`make four-state`, `make pin-smoke`) | `1 passed, 0 failed` and `2 passed, 0 failed` |

In the long run the testbench derives every hold's outcome from its own writes and
the frame-store rules and requires HOLD_STATUS, HOLD_INFO and the read-back to
agree with it. The counts of not scored (5) and lost (2) equal the counts of holds
with a core reset (5) and with an SDRAM-domain reset (2), but the log does not
pair them hold by hold. The session scored 10 frames against
the nine asked for, so it has one frame of room.

Not checked in this run: the units out of context (`runs/ooc-hold.md`), the
mutants of the block and of the top level, and the planted-bug table, which CI
runs. `make top-test-mutants` was not run on the release commit; its four new
design copies were each seen to fail their case on the working tree.
