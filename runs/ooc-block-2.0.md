# Block out of context, release 2.0

The block with the second percentile and the persistence count (`bvm_block`,
FPGA wrapper view, five scales, RTL of commit 452fdba) was synthesized alone with
`synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5
--out-of-context --85k --package CABGA756 --speed 8 --freq 67 --placer static`
on seeds 1 to 4 side by side (`make -j4 block-ooc-seeds`, about 20 minutes).
67 MHz is a third above the 50 MHz `clk_core`.

Every seed met 67 MHz after routing. The placer's estimate was below 67 MHz on
seeds 1 and 4 (62.54 and 66.68 MHz), and routing closed both, as it did for
the earlier builds of the block.

| Seed | Fmax (MHz) | Worst path after routing | Logic, routing (ns) |
|---|---|---|---|
| 1 | 82.07 | scale 4 decimator level into its output queue RAM | 3.36, 8.49 |
| 2 | 85.26 | `SCALE_ENABLE` through the frame score sum into its register | 3.94, 7.41 |
| 3 | 84.65 | scale 2 pipeline code into the score engine's range compare | 2.80, 8.63 |
| 4 | 86.35 | `SCALE_ENABLE` through the frame score sum into its register | 3.78, 7.41 |

```
seed 1: Info: Max frequency for clock 'clk': 82.07 MHz (PASS at 67.00 MHz)
seed 2: Info: Max frequency for clock 'clk': 85.26 MHz (PASS at 67.00 MHz)
seed 3: Info: Max frequency for clock 'clk': 84.65 MHz (PASS at 67.00 MHz)
seed 4: Info: Max frequency for clock 'clk': 86.35 MHz (PASS at 67.00 MHz)
```

No worst path is in the new pooling logic or in the record writer's S2 word.
The two paths through the frame score sum are those of release 1.2, where the
sum also set the worst path. nextpnr reports only the worst path of a clock, so
the rank pass, the persistence count and the row fill are known only to be
shorter than the worst path of each seed.

| Resource after packing | Release 1.1 block, seed 1 | Release 2.0 block, seed 1 | Device |
|---|---|---|---|
| LUT4 (a CCU2C counts as two) | 35,896 | 36,723 | 83,640 |
| DFF | 32,757 | 32,904 | 83,640 |
| DP16KD (EBR) | 135 | 135 | 208 |
| MULT18X18D | 59 | 59 | 156 |

The block RTL of release 1.2 is the one of release 1.1. The per-unit growth of
the same change, from a hierarchical synthesis, is in the growth record of
release 2.0.
