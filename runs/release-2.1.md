# Release 2.1, commit 0a60ad9

The tree of commit 0a60ad9 was cloned afresh into an empty folder and run with
`make -j8 release`, with no other command before or after it. The release tools
step found Debian's rumur installed (`release-tools: rumur 2025.02.02-1`). The
model check now runs first and alone, and the other full-size runs follow side by
side. The run took 49 min 38 s and ended with the release report at `33 passed, 0
failed` and exit status 0. Nothing was re-run by hand. Against release 2.0 the
host can read a recorded clip back over the USB in chunks with their own check
words, the unpacker keeps a CRC-32 of every clip frame that it passed to the
block, and the host tool signs a clip off against the model.

Two earlier attempts did not become the release. A full-size sign-off run on the
development tree passed the sign-off (`verdicts: agree 20`) but failed the
testbench, because the case kept only 24 source frames and could not name the
frames of slots 15 to 19 when the replay reached them, and because its last
read-back beside the replay was given 20 ns a word against the 36 ns that the
link needs under the host's back-pressure. A release of commit 24f0b30, started before the fault
was known, was stopped after four minutes. Commit 0a60ad9 keeps 128 source
frames and allows 50 ns a word.

```
  LUT4               48261 / 83640    57.7%
  FF                 37842 / 83640    45.2%
  EBR DP16KD           159 / 208      76.4%
  MULT18X18D            60 / 156      38.5%
  DCC (globals)          7 / 56       12.5%
  IOLOGIC               91 / 224      40.6%
  I/O                  114 / 365      31.2%
```

Against release 2.0 the design grew by 1,531 LUT4, 792 FF and 2 EBR (the read-back
FIFO), with the same multipliers.

## Place and route

Seeds 1 to 4 ran side by side (nextpnr-ecp5 0.11, static placer). Every clock met
its target on every seed and no seed reported a hold violation. The committed seed
is 2.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst margin |
|---|---|---|---|---|---|---|
| clk_video | 148.50 | 190.55 | 192.90 | 198.49 | 192.20 | 28.3% |
| clk_sdram | 133.33 | 155.04 | 161.68 | 146.69 | 158.30 | 10.0% |
| clk_core | 50.00 | 80.50 | 71.43 | 76.08 | 71.10 | 42.2% |
| clk_usb | 100.00 | 108.60 | 117.26 | 126.52 | 121.85 | 8.6% |
| clk_ref | 25.00 | 80.72 | 77.23 | 76.14 | 78.44 | 205% |
| usb_clk_monitor | 100.00 | 688.23 | 739.10 | 711.24 | 707.71 | 588% |

The margins of `clk_usb` and `clk_sdram` fell from 26.1% and 23.1% in release 2.0.
The worst `clk_usb` path of seed 1 starts at the read-back FIFO's block RAM, which
the placer put at column 46, halfway across the die from the USB bridge at column
104, and runs through the header's tag compare into the enable of `header_taken`:

```
Info:   clk-to-q  4.26  4.26 Source u_fpga.u_readback_fifo.mem.0.1.DOB7
Info:    routing  2.64  6.90 Net u_fpga.readback_rd_data[25] (46,46) -> (104,45)
...
Info:      setup  0.00  9.21 Source u_fpga.u_usb_bridge.header_taken_TRELLIS_FF_Q.CE
Info: 4.98 ns logic, 4.22 ns routing
Info: Max frequency for clock   '$glbnet$clk_usb': 108.60 MHz (PASS at 100.00 MHz)
```

The FIFO is in no placement region. Placing it in the USB region and registering
the tag compare would take this path back, and neither was done in this release.
The worst `clk_sdram` path of seed 3 was not read.

Worst hold slack per clock from the routed designs (`make hold-report`) was 0.317
ns (`clk_sdram`, seed 3) and 0.359 ns or more on every other clock and seed, and
0.469 ns on `usb_clk_monitor`. All seven clocks were on global networks 0 to 6 on
every seed. The crossing check passed 58 of 58 crossings on each seed, the six new
rows of the read-back FIFO and the read-back request among them:

| Crossing | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Read-back FIFO write pointer (clk_sdram to clk_usb) | 7.500 ns | 1.127 | 1.113 | 1.018 | 1.134 |
| Read-back FIFO read pointer (clk_usb to clk_sdram) | 7.500 ns | 1.127 | 1.130 | 1.169 | 1.174 |
| Read-back FIFO write-side reset flags | 10.000 ns | 0.992 | 1.124 | 1.115 | 0.971 |
| Read-back FIFO read-side reset flags | 7.500 ns | 0.952 | 0.967 | 1.177 | 1.138 |
| Read-back request toggle | 7.500 ns | 0.914 | 0.922 | 0.910 | 0.778 |
| Read-back request fields, 55 bits | 30.000 ns | 1.257 | 1.233 | 1.169 | 1.190 |

Figures are the worst routed delay in ns.

The bitstream of seed 2 is 1,459,207 bytes. Its placement, drawn by the release
flow, is in `release-2.1-seed2.png`.

## Simulation and checks

| Check | Result |
|---|---|
| Murphi frame-store model (`make model`, run alone first) | 27,150,264 states in 217 s of the 300 s limit, no error; the planted model bugs caught, the five of the read-back client among them; `15 passed, 0 failed` |
| 1920 x 1080 block testbench, both views (`make block-test-full`) | views identical; `1 passed, 0 failed` in each view |
| 1920 x 1080 top level (`make top-test-full`) | 12 records equal to the model (2 frame, 10 map), restart flag as derived in both; 24.05 frames/s of capacity (293 s) |
| 1920 x 1080 clip (`make top-test-clip`) | 240 records equal to the model (40 frame, 200 map), restart flag as derived in 40 frames, the second pass equal to the first in 20 of 20 frames; replay 23.87 frames/s at the block; recording with replay 231.9 MB/s, 62.3% of 372 MB/s (2,161 s) |
| 1920 x 1080 clip sign-off (`make top-test-signoff-full`) | the host tool recorded a 20-frame clip, read the replay's records and the 20 slots back (13,824,000 words) and reported `verdicts: agree 20`, `20 passed, 0 failed`; the testbench compared 126 records with the model (21 frame, 105 map), with no SDRAM timing violation (1,919 s) |
| Read-back rate | 0.279 SDRAM words (0.561 USB words) per `clk_usb` cycle over the 20 slots, under the testbench host's 10% TXE# back-pressure |
| SDRAM during the read-back | 20.93% of `clk_sdram` cycles with data while the clip was read back with the replay finished; 33.46% (busy 36.27%) while slot 5 was read back beside an endless replay |
| Line coverage (`make coverage`) | 97.2% of 3,176 RTL lines; the read-back reader 90.2%, the request crossing 100%, the USB bridge 97.4%, the slot manager 98.4%, the unpacker 97.2%, the FPGA registers 95.7% |
| Gate-level smoke test (`make gate-smoke`) | `3 passed, 0 failed`; the slot manager checks are left out in the gate build |
| Four-state run of the core level (`make four-state`) | `1 passed, 0 failed` |
| Four-state pin-level run of `bvm_top` (`make pin-smoke`) | `2 passed, 0 failed` |

The read-back rate is the link's under the testbench host's back-pressure. The
unit case `clip_read_rate` streams 1.000 USB words per cycle with the FT600 never
stalling, and the architecture's 200 MB/s assumes that rate. In the full-size run
the read-back with the replay finished used 20.93% of the SDRAM cycles for data,
about 111 MB/s at this link rate. Beside an endless replay the data occupancy was
33.46%, about 178 MB/s, against the architecture's 72% of 372 MB/s at the full
FT600 rate. The 86% beside continuous mode was not measured at top level; the
speed bridge's unit testbench measured 61.0% of bus cycles beside continuous mode
with the read-back at 200 MB/s.

Not checked in this run: the units out of context (`runs/ooc-readback.md`), the
per-unit growth, the mutants of the block and of the top level, and the
planted-bug table, which CI runs. Planted-bug row 8, drawn in the read-back
reader, was caught by `sdram-test` in CI.
