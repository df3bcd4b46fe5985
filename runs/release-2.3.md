# Release 2.3, commit a8b46e8

The tree of commit a8b46e8 was cloned afresh into an empty folder and run with
`make -j8 release`, with no other command before or after it, while `.ci/run` ran on
another clone of the same commit. The release tools step found Debian's rumur
installed (`release-tools: rumur 2025.02.02-1`). The three Murphi models ran first
and alone, and the other full-size runs followed side by side. The run took
74 min 29 s and ended with the release report at `58 passed, 0 failed` and exit status 0.
Nothing was re-run by hand. Against release 2.2 the capture and SDRAM pin clock
phases can be stepped from the host and calibrated, the SDRAM can be tested from the
host, every command and register response carries a check word, the last register
command is kept for an exact resend, the result stream is acknowledged by the host
and survives link faults without loss, and every wait of the bridge on the FT600 is
bounded. The block RTL did not change: `git diff 2f2bfe4 -- rtl/block/` is empty.

Two earlier attempts did not become the release; each was run the same way on a
clean clone:

- Commit 33d927e (63 min 8 s, `54 passed, 3 failed`). The gate-level smoke test did
  not build, because the gate-level wrapper of `bvm_fpga` lacked the PLL dynamic
  phase ports of this release. The release soak failed 2 testbench checks: a board
  reset met a READ that the controller had registered before the reset, and the
  testbench, which restarted the SDRAM model's initialization check before the
  model took that edge's command, reported a READ before the mode register set.
  Commit e0642dd adds the ports and restarts the check after the model has taken
  the edge.
- Commit e0642dd (67 min 54 s, `57 passed, 1 failed`). The gate-level testbench
  built, and the netlist and RTL host transcripts agreed, but the gate bench stopped
  on a missing block port probe: the top-level bench takes the end of a marked
  frame's record from the block's `res_data` since host protocol version 2, and the
  wrapper did not present that net. Commit a8b46e8 presents it. Every other check
  of that run passed with the figures below.

The three commits have the same RTL and constraints; they differ in the testbenches
only.

```
  LUT4               51855 / 83640    62.0%
  FF                 41257 / 83640    49.3%
  EBR DP16KD           167 / 208      80.3%
  MULT18X18D            60 / 156      38.5%
```

Against release 2.2 the design grew by 3,434 LUT4 and 3,116 FF and 8 block RAMs (the
result FIFO of 8,192 words), with the same multipliers.

## Place and route

Seeds 1 to 4 ran side by side (nextpnr-ecp5 0.11.1, static placer, the placement
regions of the release 2.3 work). Every clock met its target on every seed, no seed
reported a hold violation, and all seven clocks were on global networks. The
committed seed is 2.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst margin | Release 2.2 |
|---|---|---|---|---|---|---|---|
| clk_video | 148.50 | 191.98 | 180.15 | 190.26 | 201.01 | 21.3% | 32.5% |
| clk_sdram | 133.33 | 152.70 | 155.40 | 157.68 | 151.17 | 13.4% | 24.8% |
| clk_core | 50.00 | 65.84 | 66.96 | 63.78 | 60.00 | 20.0% | 43.6% |
| clk_usb | 100.00 | 154.73 | 151.26 | 148.21 | 153.19 | 48.2% | 46.0% |
| clk_ref | 25.00 | 71.22 | 75.75 | 75.49 | 59.40 | 138% | 193% |
| usb_clk_monitor | 100.00 | 707.21 | 736.38 | 611.62 | 741.84 | 512% | 602% |

The margins of `clk_sdram`, `clk_video` and `clk_core` fell against release 2.2 with
the 3,434 LUT4 of this release (README known issue 52), and all stay above their
targets. The seeds of this run gave the same figures in the two earlier attempts,
whose RTL and constraints were the same.

Worst hold slack per clock from the routed designs (`make hold-report`) was 0.317 ns (`clk_core`, seeds 1 and 3) and 0.359 ns or more elsewhere (`usb_clk_monitor` 0.469 ns or more).
The crossing check passed 76 of 76 crossings on each seed, the new ones of this
release among them (the acknowledged pointer of the result FIFO, the phase stepper
and memory test bundles, the capture code counters).

The bitstream of seed 2 is 1,527,481 bytes. Its placement is in
`release-2.3-seed2.png`.

## Simulation and checks

| Check | Result |
|---|---|
| Murphi models (`make model`, run alone first) | frame-store model 3,288,908 states in 34 s, hold model 4,289,288 states in 38 s, memory test model 49,180 states in under 1 s, each of the 300 s limit, no error; the 14, 14 and 11 planted bugs caught; `42 passed, 0 failed` |
| 1920 x 1080 block testbench, both views | `1 passed, 0 failed` in each view |
| 1920 x 1080 top level (`make top-test-full`) | 12 records equal to the model (2 frame, 10 map), restart flag as derived in both; 24.05 frames/s of capacity |
| 1920 x 1080 clip (`make top-test-clip`) | 240 records equal to the model, restart flag as derived in 40 frames, the second pass equal to the first in 20 of 20 frames; replay 23.87 frames/s; recording with replay 231.9 MB/s, 62.3% of 372 MB/s |
| 1920 x 1080 clip sign-off (`make top-test-signoff-full`) | `verdicts: agree 20`, 13,824,000 words read back at 0.279 SDRAM words per `clk_usb` cycle; 33.45% data occupancy beside the replay |
| 1920 x 1080 continuous session (`make top-test-session-full`) | `holds: agree 3, input mismatch 0, arithmetic mismatch 0, not scored 0`; the testbench compared 66 records of 11 scored frames with the model, 0 records dropped; 2,073,600 words read back at 0.279 words per `clk_usb` cycle |
| Long continuous run at 240 x 240 (`make top-test-long`) | 412 frame records, 17 restarts, largest count 255; 22 holds: agree 15, not scored 5, lost 2 |
| Finding 20 at 1920 x 1080, continuous (`make top-test-finding20-continuous`) | DROPPED_RECORDS 0 with polls every 20 ms (24 polls), least FIFO room 5,594 of 8,191 words, 10 frame records, 165 read-backs of 10,368,000 words between the polls, no status 11 answer |
| Finding 20 at 1920 x 1080, clip replay (`make top-test-finding20-replay`) | DROPPED_RECORDS 0 with polls every 20 ms (48 polls), least FIFO room 5,062 words, 16 frame records, 141 read-backs of 8,884,224 words, no status 11 answer |
| Soak at 240 x 240 (`make top-test-soak-release`) | testbench and `session` exit 0, 300 frames scored; 1,800 records received, 0 lost in 0 gaps, 0 dropped; faults: 24 FT600 clock stops, 8 one-cycle TXE# pulses, 8 link resets, 8 core resets, 8 board resets, 9 video faults; 35 resyncs; holds agree 25, not scored 3, no mismatch |
| Full-array memory test (`make sdram-test-full-array`) | MEMTEST_STATUS 0x101a, 0 errors over the whole 64 MB array, 519.9 ms simulated, 241 s wall |
| Calibration at 1920 x 1080 (`make top-test-calibrate-full`) | SDRAM pin clock step 15 in a window of 13 steps centred on 15, capture clock step 30 in a window of 14 centred on 30, with a stray CAS-latency-2 mode register set taken at one failing step; the whole array tested at the chosen step |
| Line coverage (`make coverage`) | 96.6% of 4,194 RTL lines |
| Gate-level smoke test | `3 passed, 0 failed`, netlist and RTL host transcripts agree; the slot manager checks and the link reset count are left out in the gate build |
| Four-state runs (`make four-state`, `make pin-smoke`) | `1 passed, 0 failed` and `2 passed, 0 failed`; one pin-level run stepped the video and SDRAM phases 10 and 6 times through its PLL model with no unknown value at the pins |

Not checked in this run: the units out of context (`runs/ooc-2.3.md`,
`runs/usb-turnaround.md`), the mutants of the block and of the top level, the
planted-bug table and the USB formal checks, which CI runs (`runs/ci-2.3.md`), and
the unbounded proofs of `make usb-formal-proof`.
