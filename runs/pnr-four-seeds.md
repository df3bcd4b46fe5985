# Four seeds after the USB bridge split

The tree of commit e97e625 was cloned afresh and run with `make synth` and
`make -j4 pnr-seeds` (nextpnr-ecp5 0.11, `--85k --package CABGA756 --speed 8
--placer static`, seeds 1 to 4 side by side, no allow-fail option). The design then
had the block with scale 0 only and no trace buffer. Every clock met its target on
every seed, with no hold violation, and `tools/pnr_report.py` passed each run:

```
pnr_report: all clocks met, hold clean, globals as planned
```

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_video | 148.50 | 171.23 | 178.73 | 177.59 | 170.88 |
| clk_sdram | 133.33 | 169.03 | 174.06 | 169.87 | 167.25 |
| clk_core | 50.00 | 82.30 | 71.99 | 75.41 | 75.66 |
| clk_usb | 100.00 | 133.67 | 134.57 | 140.02 | 142.57 |
| clk_ref | 25.00 | 75.43 | 75.53 | 74.69 | 77.34 |

```
  LUT4               12652 / 83640    15.1%
  FF                 10082 / 83640    12.1%
  EBR DP16KD            50 / 208      24.0%
  MULT18X18D             3 / 156       1.9%
  routing clock net $glbnet$clk_sdram_pin using global 0
  routing clock net $glbnet$clk_ref using global 1
  routing clock net $glbnet$clk_usb using global 2
  routing clock net $glbnet$clk_video using global 3
  routing clock net $glbnet$clk_sdram using global 4
  routing clock net $glbnet$clk_core using global 5
```

Against run 4 of the first runs (Whole-design place and route, first runs), clk_usb
rose from 93.54 and 99.82 MHz to 133.67 and 134.57 MHz on seeds 1 and 2, and
clk_sdram from 158.18 and 156.96 MHz to 169.03 and 174.06 MHz after the slot manager
retiming. The smallest margin is now clk_video on seed 4, 15% above its target. The
placement of seed 1 is in `pnr-four-seeds-seed1.png`, coloured by unit: the capture
unit sits beside the video pins on the left edge, the SDRAM and USB logic on the
right, and the block in the middle.

Not done in this run: the bitstream was not packed, and the I/O paths are not timed
by nextpnr (I/O timing gives their budgets). The trace buffer and any later change
need a new run.
