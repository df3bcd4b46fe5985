# Release 1.1, commit 3460862

The tree of commit 3460862 was cloned afresh into an empty folder and run with
`make -j8 release`, with no other command before or after it. The run took 38 min
56 s and ended with the release report at `27 passed, 0 failed` and exit status 0.
Nothing was re-run by hand. Against release 1.0 the design adds the FT600 clock
monitor, whose divider runs on a global network of its own, and the confirmed
words of the USB pin engine, and a contrast table read no longer meets the commit
swap. The model, the block testbench and the SDRAM unit testbench changed as well.

Two earlier runs of the same command also passed with `27 passed, 0 failed`: on
commit ff629b9 (46 min 33 s) and on commit 3532b24 (42 min 7 s), whose RTL is the
same as each other's and whose netlists were identical byte for byte. In both the
monitor's divider was still clocked by the FT600 clock pin on general routing. That
left one timed clock off the global networks, and the hold report gave its four
flops 0.054 to 0.225 ns, so the divider was moved onto a global network
(`runs/usb-clock-monitor.md`).

```
  LUT4               45729 / 83640    54.7%
  FF                 36874 / 83640    44.1%
  EBR DP16KD           157 / 208      75.5%
  MULT18X18D            60 / 156      38.5%
  DCC (globals)          7 / 56       12.5%
  IOLOGIC               91 / 224      40.6%
  I/O                  114 / 365      31.2%
```

## Place and route

Seeds 1 to 4 ran side by side (nextpnr-ecp5 0.11, static placer). Every clock met
its target on every seed and no seed reported a hold violation. The committed seed
is 2.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst margin |
|---|---|---|---|---|---|---|
| clk_video | 148.50 | 196.93 | 190.08 | 186.39 | 185.32 | 24.8% |
| clk_sdram | 133.33 | 177.75 | 173.82 | 180.80 | 184.37 | 30.4% |
| clk_core | 50.00 | 80.93 | 71.18 | 69.12 | 77.14 | 38.2% |
| clk_usb | 100.00 | 144.78 | 127.08 | 138.48 | 125.88 | 25.9% |
| clk_ref | 25.00 | 79.55 | 78.49 | 76.63 | 76.69 | 207% |
| usb_clk_monitor | 100.00 | 736.38 | 667.56 | 705.72 | 702.25 | 568% |

The worst `clk_video` paths cross the die from flops beside the reset control on the
right to the capture side at the left: the capture flush flop into the write side of
the capture FIFO (seeds 1 and 2, 5.078 and 5.261 ns) and the release of the
video-domain reset into the capture (seed 4, 5.396 ns). On seed 3 the worst path
lies inside the capture (5.365 ns). Neither flop is in a placement region.

Worst hold slack per clock from the routed designs (`make hold-report`, nextpnr's
SDF with the global networks at zero delay):

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_video | 0.359 | 0.359 | 0.359 | 0.359 |
| clk_sdram | 0.359 | 0.359 | 0.359 | 0.359 |
| clk_core | 0.359 | 0.359 | 0.359 | 0.317 |
| clk_usb | 0.359 | 0.359 | 0.359 | 0.359 |
| clk_ref | 0.359 | 0.361 | 0.361 | 0.359 |
| usb_clk_monitor | 0.469 | 0.469 | 0.605 | 0.469 |

All seven clocks were on global networks 0 to 6 on every seed (`usb_clk_monitor` on
global 6), and the FT600 clock pin `usb_clk` stayed off the global network, so the
USB PLL kept its dedicated input.

The crossing check passed 52 of 52 crossings on each seed, the three of the monitor
included. The largest share of a bound was the register acknowledge and core state
(`clk_core` to `clk_usb`, through one LUT), 3.475 ns of 10 ns on seed 3, and the
FT600 clock beat took at most 0.853 ns of its 10 ns.

The bitstream of seed 2 is 1,412,149 bytes. Its placement, drawn by the release
flow, is in `release-1.1-seed2.png`.

## Simulation and checks

| Check | Result |
|---|---|
| Murphi frame-store model (`make model`) | 12,553,308 states in 129 s, no error; six planted model bugs caught; `7 passed, 0 failed` |
| 1920 x 1080 block testbench, both views (`make block-test-full`) | views identical; `1 passed, 0 failed` in each view |
| 1920 x 1080 top level (`make top-test-full`) | two processed frames bit-exact; 2,078,949 core cycles from first pixel to first record, 24.05 frames/s of capacity |
| 1920 x 1080 clip (`make top-test-clip`) | 20 frames recorded in attempt 1 with the replay running, replayed twice; 240 records matched, no SDRAM timing violation |
| SDRAM while recording with replay | 43.49% of clk_sdram cycles with a data transfer, 231.9 MB/s, 62.3% of 372 MB/s; the specification's budget is 221 MB/s (59.4%), with the reader at every third frame where this run reads at the block's full rate |
| Replay at the block | 23.87 frames/s |
| Line coverage (`make coverage`, top-level and block testbenches merged) | 97.1% of 2,780 RTL lines |
| Gate-level smoke test (`make gate-smoke`) | records matched the model, netlist and RTL transcripts agreed, `3 passed, 0 failed`; left out in the gate build: the slot manager checks and the check of a link-loss outcome against the bridge's confirmation, because the flat netlist has neither scope |
| Four-state run of the core level (`make four-state`) | `18 passed, 0 failed` within the run, `1 passed, 0 failed` |
| Four-state pin-level run of `bvm_top` (`make pin-smoke`) | every control output known after reset, a 240 x 240 frame reached the block (42 checks); the link-loss run stopped the USB PLL input with TXE# low after a record's last word and received the next record whole after the link returned (45 checks, 672 s); `2 passed, 0 failed` |

## What was not checked

The I/O paths are not timed by nextpnr, and the I/O budgets are recomputed by
`tools/io_budget.py` from the database and assumed figures only. The hold slack
leaves out clock skew, which nextpnr's SDF does not give. The gate-level run leaves
out the checks listed above. The silicon wrapper view was simulated but not
synthesized. The formal proofs of the USB word confirmation are not part of the
release run (`runs/usb-formal.md`).
