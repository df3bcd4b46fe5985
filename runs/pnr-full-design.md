# Whole-design place and route, first runs

The whole design (`bvm_top`, the block with scale 0 only) was synthesized with
`flow/synth.sh` (Yosys 0.69, `synth_ecp5 -nowidelut`) and placed and routed with
`flow/pnr.sh` (nextpnr-ecp5 0.11, `--85k --package CABGA756 --speed 8 --placer static`,
the committed LPF, no allow-fail option). Each run took 3 to 5 minutes. The figures
are nextpnr's post-route fmax lines, read with `tools/pnr_report.py`.

## Run 1: the design as first integrated

```
ERROR: Hold/min time violation for clock 'posedge osc_clk25$TRELLIS_IO_IN':
ERROR: Max frequency for clock       '$glbnet$clk_video': 135.15 MHz (FAIL at 148.50 MHz)
ERROR: Max frequency for clock       '$glbnet$clk_sdram': 129.10 MHz (FAIL at 133.33 MHz)
```

Three causes were found in the reports. The placer put the capture unit at X 109,
next to the capture FIFO and the SDRAM, while its pins are at X 0, and the capture
FIFO's full flag reached the capture unit's enables through five LUT levels, so the
clk_video path crossed the die with logic on it. The clk_sdram path ran through nine
LUT levels of the slot manager (from `mode_q` to `replay_done`). The six hold
violations were on `clk_ref`, which then ran from the oscillator pin on general
routing, with up to 1.49 ns of clock skew.

## Run 2: capture pipeline stages and region

Two registered-ready stages (`bvm_pipe_stage`) were put between the capture unit and
the capture FIFO, and `flow/place_regions.py` kept the capture unit and the near stage
in X 1 to 24, Y 66 to 93, beside the video pins. clk_video fell to 110.85 MHz: the
path now ran from the reset-warning synchronizer in the reset control at X 101 across
the die into the capture unit and the FIFO's write enable. Every reset warning is now
registered in the domain of the FIFO side that it blocks.

## Run 3: warnings retimed (seeds 1 and 2)

clk_video and clk_sdram met their targets on both seeds. clk_usb failed on both, at
94.53 and 93.59 MHz, on a ten-level path in the USB bridge from the FIFO pointers
through the bus state machine into `tx_send_ptr`. Seed 2 still had 12 hold
violations on `clk_ref` (worst -0.23 ns, 1.33 ns of clock skew between flops six
columns apart), although every `clk_ref` flop was kept in one corner region.

## Run 4: clk_ref from the system PLL (seeds 1 and 2)

`clk_ref` now comes from CLKOS3 of the system PLL at 25 MHz, on a global network,
and the oscillator pin feeds only the PLL (Clock plan, The reference clock). No hold
violation was reported on either seed.

| Clock | Target | Run 1 seed 1 | Run 3 seed 1 | Run 3 seed 2 | Run 4 seed 1 | Run 4 seed 2 |
|---|---|---|---|---|---|---|
| clk_video | 148.50 | 135.15 | 160.18 | 154.99 | 173.37 | 168.89 |
| clk_sdram | 133.33 | 129.10 | 145.31 | 157.90 | 158.18 | 156.96 |
| clk_core | 50.00 | 82.12 | 75.88 | 77.93 | 81.14 | 80.05 |
| clk_usb | 100.00 | 126.55 | 94.53 | 93.59 | 93.54 | 99.82 |
| clk_ref | 25.00 | 74.96 | 59.75 | 59.50 | 72.64 | 75.18 |
| hold violations | 0 | 6 | 0 | 12 | 0 | 0 |

Run 4, seed 2, from `tools/pnr_report.py`:

```
  LUT4               12689 / 83640    15.2%
  FF                 10021 / 83640    12.0%
  EBR DP16KD            50 / 208      24.0%
  MULT18X18D             3 / 156       1.9%
  DCC (globals)          6 / 56       10.7%
  IOLOGIC               91 / 224      40.6%
  routing clock net $glbnet$clk_sdram_pin using global 0
  routing clock net $glbnet$clk_ref using global 1
  routing clock net $glbnet$clk_usb using global 2
  routing clock net $glbnet$clk_video using global 3
  routing clock net $glbnet$clk_sdram using global 4
  routing clock net $glbnet$clk_core using global 5
  clk_usb             99.82 MHz  target   100.00 MHz  setup slack  -0.018 ns  FAIL
```

clk_usb passed in run 1 at 126.55 MHz and failed from run 3 on, with the same bridge
RTL, so its margin depends on where the placer puts the bridge. The bridge's bus state
machine is restructured next so that no path has more than about four LUT levels.

Not checked in these runs: nextpnr 0.11 prints no worst hold slack when there is no
violation, so hold is known only to have no violation. The paths from and to the I/O
cells are not timed by nextpnr, and their budgets are in I/O timing.
