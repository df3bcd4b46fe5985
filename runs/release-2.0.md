# Release 2.0, commit b1bb657

The tree of commit b1bb657 was cloned afresh into an empty folder and run with
`make -j8 release`, with no other command before or after it. The release tools
step found Debian's rumur already installed by an earlier `make release-tools` on
this machine. That earlier step had started from a machine without rumur and
installed it itself (`release-tools: installing rumur`, then `release-tools: rumur
2025.02.02-1`). The run took 23 min 16 s and ended with the release report at `30
passed, 0 failed` and exit status 0. Nothing was re-run by hand. Against release
1.2 every pooling unit reports a second percentile and keeps a persistence count
per block, the records are version 2 (16-word frame record, restart flag), the
speed bridge sends a restart bit with every frame, and the block restarts the
chain on its own causes, a start of frame dropped while disabled among them.

The same command on commit 2be693c, one commit earlier, ended at `28 passed, 2
failed` in 25 min 51 s. Both views of the full-size block testbench passed and
agreed, but the report looked for their logs under the old name `run.log`, which
the block test runner no longer writes. The report now reads `run-1.log`, and read
against that earlier build folder it gave `30 passed, 0 failed`. Every other
figure of the two runs is the same.

```
  LUT4               46730 / 83640    55.9%
  FF                 37050 / 83640    44.3%
  EBR DP16KD           157 / 208      75.5%
  MULT18X18D            60 / 156      38.5%
  DCC (globals)          7 / 56       12.5%
  IOLOGIC               91 / 224      40.6%
  I/O                  114 / 365      31.2%
```

Against release 1.2 the design grew by 907 LUT4 and 149 FF, with the same EBR and
multipliers.

## Place and route

Seeds 1 to 4 ran side by side (nextpnr-ecp5 0.11, static placer). Every clock met
its target on every seed and no seed reported a hold violation. The committed seed
is 2.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst margin |
|---|---|---|---|---|---|---|
| clk_video | 148.50 | 185.49 | 191.72 | 188.57 | 188.25 | 24.9% |
| clk_sdram | 133.33 | 178.60 | 179.69 | 164.07 | 180.18 | 23.1% |
| clk_core | 50.00 | 73.76 | 79.17 | 76.21 | 81.66 | 47.5% |
| clk_usb | 100.00 | 134.39 | 129.72 | 133.08 | 126.09 | 26.1% |
| clk_ref | 25.00 | 81.76 | 81.02 | 79.09 | 80.64 | 216% |
| usb_clk_monitor | 100.00 | 736.92 | 700.28 | 741.84 | 707.21 | 600% |

The smallest margin is now `clk_sdram` on seed 3 (23.1%), against 31.7% in release
1.2, whose SDRAM side is unchanged but for the restart rule in the slot manager.
The worst path of that seed was not read.

Worst hold slack per clock from the routed designs (`make hold-report`) was 0.317
ns (`clk_sdram`, seed 1) and 0.359 ns or more on every other clock and seed, and
0.469 ns on `usb_clk_monitor`. All seven clocks were on global networks 0 to 6 on
every seed. The crossing check passed 52 of 52 crossings on each seed. The largest
share of a bound was the register acknowledge and core state (`clk_core` to
`clk_usb`), 3.462 ns of 10 ns on seed 3.

The bitstream of seed 2 is 1,421,093 bytes. Its placement, drawn by the release
flow, is in `release-2.0-seed2.png`.

## Simulation and checks

| Check | Result |
|---|---|
| Murphi frame-store model (`make model`) | 22,656,228 states in 94 s, no error; the planted model bugs caught, the three of the restart rule among them; `10 passed, 0 failed` |
| 1920 x 1080 block testbench, both views (`make block-test-full`) | views identical; `1 passed, 0 failed` in each view, scores 178 and 130 (S and S2) |
| 1920 x 1080 top level (`make top-test-full`) | two processed frames, 12 records equal to the model (2 frame, 10 map), restart flag as derived in both (set in the first); 2,078,693 core cycles from first pixel to first record, 24.05 frames/s of capacity |
| 1920 x 1080 clip (`make top-test-clip`) | 20 frames recorded in attempt 1 with the replay running, replayed twice; 240 records equal to the model (40 frame, 200 map), restart flag as derived in 40 frames (set at slot 0 of each pass), persistence counts up to 20, the second pass equal to the first in 20 of 20 frames in every word but the frame number; no SDRAM timing violation (922 s) |
| SDRAM while recording with replay | 43.48% of clk_sdram cycles with a data transfer, 231.9 MB/s, 62.3% of 372 MB/s; the specification's budget is 221 MB/s (59.4%), with the reader at every third frame where this run reads at the block's full rate |
| Replay at the block | 23.87 frames/s |
| Line coverage (`make coverage`, top-level and block testbenches merged) | 97.3% of 2,877 RTL lines |
| Gate-level smoke test (`make gate-smoke`) | records matched the model, netlist and RTL transcripts agreed, `3 passed, 0 failed`; the slot manager checks are left out in the gate build, because the flat netlist has no such scope |
| Four-state run of the core level (`make four-state`) | `1 passed, 0 failed` |
| Four-state pin-level run of `bvm_top` (`make pin-smoke`) | every control output known after reset and a 240 x 240 frame at the block (42 checks); the link-loss run read `FPGA_ID` back after the FT600 clock stop and received the next record whole (46 checks); `2 passed, 0 failed` |

Not checked in this run: the block out of context (`runs/ooc-block-2.0.md`), the
per-unit growth (`runs/growth-2.0.md`), the mutants of the block and of the top
level, and the planted-bug table, which CI runs.

CI (`.ci/run` on a fresh clone with an empty HOME) passed on commit 2be693c in 372
s while the first release run shared the machine, and on commit 6febd83 in 201 s
alone.
