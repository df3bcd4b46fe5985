# Release 1.2, commit c8af07e

The tree of commit c8af07e was cloned afresh into an empty folder and run with
`make -j8 release`, with no other command before or after it. The run took 36 min
43 s and ended with the release report at `27 passed, 0 failed` and exit status 0.
Nothing was re-run by hand. Against release 1.1 the USB link gains the late-beat
check of the FT600 clock monitor, which resets the link after a short stop of the
FT600 clock, the drop of received words after every link or board reset, and a
CRC-16 check word at the end of every result frame. The testbenches follow the host
procedure after a link loss, and the pin-level run reads `FPGA_ID` back before it
asks for the record after the link loss.

An earlier run of the same command on commit a4614c6 also passed with `27 passed, 0
failed` in 36 min 37 s, but `clk_usb` reached only 101.67, 105.11, 103.23 and 114.03
MHz on seeds 1 to 4, against 100 MHz. The worst path ran from the held record header
through the frame length 2L + 3 and a chain of twelve LUTs into `record_fits`. The
fit is now decided as 2L + 2 < budget, the same test with a short sum, and the next
run is the one recorded here (`runs/ooc-usb.md`).

```
  LUT4               45823 / 83640    54.8%
  FF                 36901 / 83640    44.1%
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
| clk_video | 148.50 | 191.90 | 191.94 | 188.61 | 192.64 | 27.0% |
| clk_sdram | 133.33 | 180.67 | 181.69 | 181.59 | 175.59 | 31.7% |
| clk_core | 50.00 | 72.74 | 69.79 | 67.24 | 69.76 | 34.5% |
| clk_usb | 100.00 | 129.45 | 143.18 | 130.45 | 133.01 | 29.5% |
| clk_ref | 25.00 | 83.63 | 77.63 | 75.59 | 85.46 | 202% |
| usb_clk_monitor | 100.00 | 733.68 | 625.39 | 766.28 | 641.03 | 525% |

| Clock | a4614c6, seeds 1 to 4 | c8af07e, seeds 1 to 4 |
|---|---|---|
| clk_usb | 101.67, 105.11, 103.23, 114.03 | 129.45, 143.18, 130.45, 133.01 |

Worst hold slack per clock from the routed designs (`make hold-report`, nextpnr's
SDF with the global networks at zero delay) was 0.359 ns or more on every clock and
seed except `clk_core` on seed 4 (0.317 ns), and 0.469 ns on `usb_clk_monitor`.

All seven clocks were on global networks 0 to 6 on every seed (`usb_clk_monitor` on
global 6). The crossing check passed 52 of 52 crossings on each seed. The largest
share of a bound was the register acknowledge and core state (`clk_core` to
`clk_usb`), 3.273 ns of 10 ns on seed 3, and the FT600 clock beat took at most 0.971
ns of its 10 ns. The late-beat check's path into the link reset starts and ends in
`clk_usb` and is not a crossing.

The bitstream of seed 2 is 1,408,360 bytes. Its placement, drawn by the release
flow, is in `release-1.2-seed2.png`.

## Simulation and checks

| Check | Result |
|---|---|
| Murphi frame-store model (`make model`) | 12,553,308 states in 132 s, no error; the planted model bugs caught; `7 passed, 0 failed` |
| 1920 x 1080 block testbench, both views (`make block-test-full`) | views identical; `1 passed, 0 failed` in each view |
| 1920 x 1080 top level (`make top-test-full`) | two processed frames bit-exact; 2,078,949 core cycles from first pixel to first record, 24.05 frames/s of capacity |
| 1920 x 1080 clip (`make top-test-clip`) | 20 frames recorded in attempt 1 with the replay running, replayed twice; 240 records matched, no SDRAM timing violation (1,736 s) |
| SDRAM while recording with replay | 43.48% of clk_sdram cycles with a data transfer, 231.9 MB/s, 62.3% of 372 MB/s; the specification's budget is 221 MB/s (59.4%), with the reader at every third frame where this run reads at the block's full rate |
| Replay at the block | 23.87 frames/s |
| Line coverage (`make coverage`, top-level and block testbenches merged) | 97.2% of 2,816 RTL lines |
| Gate-level smoke test (`make gate-smoke`) | records matched the model, netlist and RTL transcripts agreed, `3 passed, 0 failed`; left out in the gate build: the slot manager checks and the check of a link-loss outcome against the bridge's confirmation, because the flat netlist has neither scope |
| Four-state run of the core level (`make four-state`) | `1 passed, 0 failed` |
| Four-state pin-level run of `bvm_top` (`make pin-smoke`) | every control output known after reset and a 240 x 240 frame at the block (42 checks, 422 s); the link-loss run stopped the USB PLL input with TXE# low after a record's check word, read `FPGA_ID` back after the link returned and received the next record whole (46 checks, 640 s); `2 passed, 0 failed` |

CI (`.ci/run` on a fresh clone with an empty HOME) passed on commit c8af07e in 621
s while this release run shared the machine.

## What was not checked

The I/O paths are not timed by nextpnr, and the I/O budgets are recomputed by
`tools/io_budget.py` from the database and assumed figures only. The hold slack
leaves out clock skew. The gate-level run leaves out the checks listed above. The
silicon wrapper view was simulated but not synthesized. The formal proofs of the USB
link are not part of the release run; the pause harness's transmit proof is
undecided (`runs/usb-formal.md`). No run models the USB PLL's phase through a short
stop of the FT600 clock.
