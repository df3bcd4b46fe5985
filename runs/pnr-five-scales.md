# Four seeds with five scales

The tree of commit 89e1961, the first with all five scales of the block, was cloned
afresh and run with `make synth` and `make -j4 pnr-seeds` (nextpnr-ecp5 0.11,
`--85k --package CABGA756 --speed 8 --placer static`, seeds 1 to 4 side by side).
Each seed took 20 to 27 minutes, against 3 to 5 with scale 0 only; the router alone
took 438 s on seed 1. Every clock met its target on every seed with no hold
violation, and `tools/pnr_report.py` passed each run.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_video | 148.50 | 160.90 | 160.82 | 153.12 | 161.79 |
| clk_sdram | 133.33 | 139.20 | 150.65 | 154.94 | 143.72 |
| clk_core | 50.00 | 71.63 | 65.39 | 74.12 | 66.77 |
| clk_usb | 100.00 | 132.54 | 140.77 | 140.02 | 133.44 |
| clk_ref | 25.00 | 75.28 | 77.95 | 78.08 | 74.34 |

```
  LUT4               40772 / 83640    48.7%
  FF                 34437 / 83640    41.2%
  EBR DP16KD           127 / 208      61.1%
  MULT18X18D            45 / 156      28.8%
  DCC (globals)          6 / 56       10.7%
  IOLOGIC               91 / 224      40.6%
```

The block now spreads over most of the die (62,160 cells, X 2 to 124, Y 4 to 90), and
the SDRAM and USB logic is pushed toward the lower right. The margins fell against the
scale-0 design: clk_sdram from 152.91 to 139.20 MHz on its worst seed (4.4% above
133.33 MHz), clk_video from 162.55 to 153.12 MHz (3.1%), and clk_core from 71.62 to
65.39 MHz, which is still 31% above 50 MHz. The bitstream and the rest of the release
run were made on the next commit, which changed only the reset sequencer's USB rule.
