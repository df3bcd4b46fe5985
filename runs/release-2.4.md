# Release 2.4, commit 0667675

The tree of commit 0667675 was cloned afresh into an empty folder and run with
`make -j8 release`, with no other command before or after it and no other run on
the machine. The three Murphi models ran first and alone, and the other full-size
runs followed side by side. The run took 38 min 40 s and ended with the release
report at `58 passed, 0 failed` and exit status 0. Nothing was re-run by hand.
Against release 2.3 the frame store reads a frame in the format that it was
stored in, CKE stays low for 2.25 us after every SDRAM-domain reset, the core
domain is warned of its own reset and closes the registers that survive it, the
video event counters take the capture flags through one flop each, and the USB
bridge's logic takes the link reset at `clk_usb` edges
(`runs/format-cke-reset-mends.md`). The block RTL did not change:
`git diff a8b46e8 -- rtl/block/` is empty.

One earlier attempt did not become the release. Commit 9abd26e, which has the same
RTL and constraints, ran the same way on a clean clone in 34 min 15 s and ended at
`55 passed, 3 failed`, with every place and route figure below. Two checks of the
new top-level testbench failed there, not the design:

- The release soak stopped on `SDRAM: CKE high during the SDRAM-domain reset` at a
  board reset. The CKE pin register clears synchronously, and the soak's button
  asserts the reset in the eval of a `clk_sdram` edge, so CKE stayed high until the
  next edge. Commit 7fd5ea1 checks CKE from the second edge of the reset; the check
  still fails on a pin register that keeps CKE high in reset (`sdram_reset_mid_frame`
  with a planted reset value, 2 failures).
- The gate-level smoke test found the netlist and RTL transcripts different on the
  summary line of the surviving write enables, whose counts read 0 in the gate
  build and which the transcript took in for its word "register". Commit 0667675
  words the line without it.

```
  LUT4               51950 / 83640    62.1%
  FF                 41284 / 83640    49.4%
  EBR DP16KD           167 / 208      80.3%
  MULT18X18D            60 / 156      38.5%
```

Against release 2.3 the design grew by 95 LUT4 and 27 FF, with the same block RAMs
and multipliers.

## Place and route

Seeds 1 to 4 ran side by side (nextpnr-ecp5 0.11.1, static placer, the placement
regions of release 2.3). Every clock met its target on every seed, no seed
reported a hold violation, and all seven clocks were on global networks. The
committed seed is 2.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst margin | Release 2.3 |
|---|---|---|---|---|---|---|---|
| clk_video | 148.50 | 200.60 | 197.94 | 208.46 | 186.12 | 25.3% | 21.3% |
| clk_sdram | 133.33 | 169.06 | 166.28 | 172.68 | 163.93 | 22.9% | 13.4% |
| clk_core | 50.00 | 62.08 | 63.44 | 64.80 | 65.01 | 24.2% | 20.0% |
| clk_usb | 100.00 | 138.26 | 144.45 | 146.78 | 150.78 | 38.3% | 48.2% |
| clk_ref | 25.00 | 68.02 | 70.99 | 64.20 | 71.26 | 157% | 138% |
| usb_clk_monitor | 100.00 | 728.86 | 632.11 | 702.25 | 740.74 | 532% | 512% |

The speed bridge lost its burst multiplier and its format registers in this
release, and `clk_sdram` came back to 22.9% at worst. `clk_usb` fell from 48.2% to
38.3% with the two flops of the link reset in front of the bridge's synchronous
resets, and stays above its target by more than a third.

Worst hold slack per clock from the routed designs (`make hold-report`) was
0.317 ns (`clk_sdram` on seed 1, `clk_usb` on seeds 1 and 3) and 0.359 ns or more
elsewhere (`usb_clk_monitor` 0.469 ns or more). The crossing check passed 76 of 76
crossings on each seed; the new core reset warning shares its row with the other
warning into `clk_core`.

The bitstream of seed 2 is 1,532,205 bytes. Its placement is in
`release-2.4-seed2.png`.

## Simulation and checks

| Check | Result |
|---|---|
| Murphi models (`make model`, run alone first) | frame-store model 3,288,908 states in 18 s, hold model 4,289,288 states in 18 s, memory test model 49,180 states in under 1 s, each of the 300 s limit, no error; the 14, 14 and 11 planted bugs caught; `42 passed, 0 failed` |
| 1920 x 1080 block testbench, both views | `1 passed, 0 failed` in each view |
| 1920 x 1080 top level (`make top-test-full`) | 12 records equal to the model (2 frame, 10 map), restart flag as derived in both; 24.05 frames/s of capacity |
| 1920 x 1080 clip (`make top-test-clip`) | 240 records equal to the model, restart flag as derived in 40 frames, the second pass equal to the first in 20 of 20 frames; replay 23.87 frames/s; recording with replay 231.9 MB/s, 62.3% of 372 MB/s |
| 1920 x 1080 clip sign-off (`make top-test-signoff-full`) | `verdicts: agree 20`, 13,824,000 words read back at 0.279 words per `clk_usb` cycle; 33.47% data occupancy beside the replay |
| 1920 x 1080 continuous session (`make top-test-session-full`) | `holds: agree 3, input mismatch 0, arithmetic mismatch 0, not scored 0`; 66 records of 11 scored frames equal to the model, 0 dropped; 2,073,600 words read back at 0.279 words per `clk_usb` cycle |
| Long continuous run at 240 x 240 (`make top-test-long`) | 412 frame records, 17 restarts, largest count 255; 22 holds: agree 15, not scored 5, lost 2 |
| Finding 20 at 1920 x 1080, continuous | DROPPED_RECORDS 0 with polls every 20 ms (24 polls), least FIFO room 5,594 of 8,191 words, 165 read-backs of 10,368,000 words, no status 11 answer |
| Finding 20 at 1920 x 1080, clip replay | DROPPED_RECORDS 0 with polls every 20 ms (48 polls), least FIFO room 5,062 words, 141 read-backs of 8,884,224 words, no status 11 answer |
| Soak at 240 x 240 (`make top-test-soak-release`) | testbench and `session` exit 0, 300 frames scored; 1,800 records, 0 lost in 0 gaps, 0 dropped; faults: 23 FT600 clock stops, 8 one-cycle TXE# pulses, 7 link resets, 8 core resets, 8 board resets, 8 video faults; holds agree 22, not scored 6, no mismatch; CKE after each SDRAM-domain and board reset and the surviving enables at each core reset checked |
| Full-array memory test | MEMTEST_STATUS 0x101a, 0 errors over the whole 64 MB array, 519.9 ms simulated, 53 s wall |
| Calibration at 1920 x 1080 | SDRAM pin clock step 15 in a window of 13 steps centred on 15, capture clock step 30 in a window of 14 centred on 30 |
| Line coverage (`make coverage`) | 96.6% of 4,214 RTL lines (4,072 hit) |
| Gate-level smoke test | `3 passed, 0 failed`, netlist and RTL host transcripts agree; left out in the gate build: the slot manager checks, the link reset count, the four surviving write enables and the CKE check after an SDRAM-domain reset, whose nets the netlist does not keep |
| Four-state runs (`make four-state`, `make pin-smoke`) | `1 passed, 0 failed` and `2 passed, 0 failed` |

Not checked in this run: the units out of context (`runs/format-cke-reset-mends.md`
has the USB bridge and speed bridge on seed 1), the mutants of the block and of the
top level, the planted-bug table, the reset survivor check and the USB formal
checks, which CI runs (`runs/ci-2.4.md`), and the unbounded proofs of
`make usb-formal-proof`, of which `proof_tx` was not run on the new pin engine.
