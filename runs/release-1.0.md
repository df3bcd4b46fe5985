# Release 1.0, commit 6042303

The tree of commit 6042303 was cloned afresh into an empty folder and run with
`make -j8 release`, with no other command before or after it. The run took 64 min
38 s and ended with the release report at `27 passed, 0 failed` and exit status 0.
Nothing was re-run by hand. The design has all five scales, the score engines over
code steps 1 to 4 and the floorplan regions of every interface.

```
  LUT4               45713 / 83640    54.7%
  FF                 36834 / 83640    44.0%
  EBR DP16KD           157 / 208      75.5%
  MULT18X18D            60 / 156      38.5%
  DCC (globals)          6 / 56       10.7%
  IOLOGIC               91 / 224      40.6%
  I/O                  114 / 365      31.2%
```

## Place and route

Seeds 1 to 4 ran side by side (nextpnr-ecp5 0.11, static placer). Every clock met
its target on every seed and no seed reported a hold violation. The committed seed
is 2.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst margin |
|---|---|---|---|---|---|---|
| clk_video | 148.50 | 191.72 | 193.24 | 185.46 | 178.95 | 20.5% |
| clk_sdram | 133.33 | 180.67 | 178.48 | 171.79 | 171.73 | 28.8% |
| clk_core | 50.00 | 78.25 | 82.80 | 71.33 | 74.99 | 42.7% |
| clk_usb | 100.00 | 135.80 | 123.89 | 126.02 | 126.37 | 23.9% |
| clk_ref | 25.00 | 78.12 | 76.33 | 77.26 | 75.86 | 203% |

Worst hold slack per clock from the routed designs (`make hold-report`, nextpnr's
SDF with the global networks at zero delay):

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_video | 0.359 | 0.359 | 0.359 | 0.359 |
| clk_sdram | 0.359 | 0.317 | 0.359 | 0.359 |
| clk_core | 0.359 | 0.359 | 0.359 | 0.359 |
| clk_usb | 0.359 | 0.359 | 0.359 | 0.359 |
| clk_ref | 0.361 | 0.359 | 0.359 | 0.359 |

All six clocks were on global networks 0 to 5 on every seed. The committed seed's
critical paths, as `tools/pnr_report.py` prints them:

```
  posedge clk_sdram          5.603 ns, logic 4.443 ns, routing 1.160 ns, 1 LUT levels
    from u_fpga.u_capture_fifo.mem.0.1.DOB2 (X 118 Y 82)
```

The crossing check passed 49 of 49 crossings on each seed. The largest share of a
bound was the register acknowledge and core state (clk_core to clk_usb, through one
LUT), 3.481 ns of 10 ns on seed 1 and 3.036 ns on seed 2, and every Gray pointer bit
arrived within 1.2 ns against bounds of 6.734 to 10 ns.

The bitstream of seed 2 is 1,414,120 bytes. Its placement, drawn by the release
flow, is in `release-1.0-seed2.png`.

## Simulation and checks

| Check | Result |
|---|---|
| Murphi frame-store model (`make model`) | 12,553,308 states in 98 s, no error; six planted model bugs caught; `7 passed, 0 failed` |
| 1920 x 1080 block testbench, both views (`make block-test-full`) | six records compared in each view, views identical; `3 passed, 0 failed` |
| 1920 x 1080 top level (`make top-test-full`) | two processed frames bit-exact, score 178; 2,078,949 core cycles from first pixel to first record, 24.05 frames/s of capacity, 2,499,999 cycles from frame start to frame start (20 frames/s) |
| 1920 x 1080 clip (`make top-test-clip`) | 20 frames recorded in attempt 1 with the replay running, slots 0 to 19 holding source frames 1 to 20, replayed twice; 240 records matched, no SDRAM timing violation |
| SDRAM while recording with replay | 43.49% of clk_sdram cycles with a data transfer, 231.9 MB/s, 62.3% of 372 MB/s; the specification's budget is 221 MB/s (59.4%), with the reader at every third frame where this run reads at the block's full rate |
| Replay at the block | 2,094,816 core cycles from first pixel to first pixel, 23.87 frames/s |
| Line coverage (`make coverage`, top-level and block testbenches merged) | 97.1% of 2,738 RTL lines |
| Gate-level smoke test (`make gate-smoke`) | records matched the model, netlist and RTL transcripts agreed (7 lines), `3 passed, 0 failed`; left out in the gate build: the slot manager checks, because the flat netlist has no slot manager scope |
| Four-state run of the core level (`make four-state`) | `18 passed, 0 failed` within the run, `1 passed, 0 failed` |
| Four-state pin-level run of `bvm_top` (`make pin-smoke`) | every control output known after reset, a 240 x 240 frame reached the block; `42 passed, 0 failed` within the run |

## What was not checked

The I/O paths are not timed by nextpnr, and the I/O budgets are recomputed by
`tools/io_budget.py` from the database and assumed figures only. The hold slack
leaves out clock skew, which nextpnr's SDF does not give. The gate-level run leaves
out the slot manager checks as listed above. The silicon wrapper view was simulated
but not synthesized.
