# Release run of commit 31eacd2, five scales

The tree of commit 31eacd2, with all five scales of the block and the trace buffer,
was cloned afresh into an empty folder and run with `make synth`, `make -j4
pnr-seeds` and `make -k release`. The design had 40,788 LUT4, 127 block RAMs and 45
multipliers. Seed 1 missed clk_video, so `make release` stopped at the bitstream,
which was then made for seed 2 (`make bitstream SEED=2`), and the committed seed was
moved to 2 in the next commit (7a69dff), which changes no source file. The remaining
release targets were run one by one in the same folder.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_video | 148.50 | **146.56** | 160.54 | 184.30 | 152.44 |
| clk_sdram | 133.33 | 159.44 | 163.99 | 152.39 | 171.47 |
| clk_core | 50.00 | 72.29 | 73.72 | 69.75 | 70.77 |
| clk_usb | 100.00 | 129.67 | 139.65 | 125.66 | 137.19 |
| clk_ref | 25.00 | 80.31 | 79.31 | 75.94 | 80.15 |

No seed reported a hold violation, and all six clocks were on global networks 0 to
5 on every seed. Seed 1 failed with

```
ERROR: Max frequency for clock '$glbnet$clk_video': 146.56 MHz (FAIL at 148.50 MHz)
  clk_video          146.56 MHz  target   148.50 MHz  setup slack  -0.089 ns  FAIL
```

on a path of 6.82 ns (1.65 ns logic, 5.17 ns routing) from the write-side handshake
synchronizer of the capture FIFO through its combinational write ready (X 59) into
the enables of the far capture pipeline stage (X 27). Registering the FIFO's write
ready would take this path apart. That change is not made yet, so the miss is listed
in the known issues.

```
  LUT4               40788 / 83640    48.8%
  FF                 34439 / 83640    41.2%
  EBR DP16KD           127 / 208      61.1%
  MULT18X18D            45 / 156      28.8%
  DCC (globals)          6 / 56       10.7%
  IOLOGIC               91 / 224      40.6%
```

| Check | Result |
|---|---|
| Murphi frame-store model (`make model`) | 12,210,612 states in 59 s, no error; five planted model bugs caught, `6 passed, 0 failed` |
| 1920 x 1080 block testbench, both views (`make block-test-full`) | six records compared in each view, views identical, `3 passed, 0 failed` |
| 1920 x 1080 top level (`make top-test-full`) | two processed frames bit-exact; 2,078,918 core cycles from first pixel to first record, 24.05 frames/s of capacity, 2,500,000 cycles from frame start to frame start (20 frames/s) |
| Four-state run (`make four-state`) | `1 passed, 0 failed` |
| Line coverage (`make coverage`, top-level and block testbenches merged) | 94.7% of 2,637 RTL lines (verilator_coverage's own total 92.00%, 2,437 of 2,637) |
| Bitstream of seed 2 (`make bitstream SEED=2`) | 1,246,659 bytes |

The placement of seed 2 is in `release-31eacd2-seed2.png`.

The gate-level smoke test (`make gate-smoke`) failed, `2 passed, 1 failed`. On the
five-scale netlist (34,627 flip-flops) the case ran for 184 s, every frame's records
matched the model, and the host transcripts of the netlist and the RTL agreed (7
lines), but the case failed on its own harness check:

```
        FAIL at 213.642 us (core cycle 10682): slot manager probe not found: build with tb/top/probe.vlt
gate-smoke: netlist and RTL agree (7 transcript lines)
```

The top-level bench gained a probe of the slot manager's internal signals for the
frame-store cases, and a flattened netlist has no such signals. The probe must be
made optional in the gate build; until then the check stays failed and listed. The I/O paths are not timed by
nextpnr, and nextpnr 0.11 prints no worst hold slack when no path violates hold.
