# Scales 1 to 4 in the block

`bvm_block` now builds all five scales by default (`SCALES_BUILT = 5`). Scales 1 to 4 each take their pixels
from a decimator stage (`bvm_decimator`) on the scale clock of the finer scale, with the output register on the
coarser one. The frame barrier waits for every decimator stage and every scale to drain, runs the five pooling
units on their own phases, and sends the map records of scales 0 to 4 and then the frame record.

Two design choices are worth knowing:

- The contrast tables are clocked by `clk_core`, and the engine reads them with `phase[s]` as enable. With the
  tables on `clk_scale[4]` the fill after reset and the copy after a commit would wait for the slowest phase, about
  16 times longer, and the model's fill (8,450 cycles) and copy (1,024 cycles) would no longer match. With the
  change the fill takes 8,450 cycles in the five-scale build as well.
- The decimator line buffers hold `hmid` (three rows of 18 bits per output column, 54-bit words) instead of
  three rows of raw 10-bit codes per input column. Because `hmid` is truncated before the vertical sum, raw codes
  would need sixteen horizontal products per output instead of four. The stage uses eight multipliers and
  3, 2, 2 and 2 EBR against the architecture's 4, 2, 1 and 1.

## Tests

The block testbench builds the model with all five scales built (`kScalesBuilt = 0x1F` in `tb/block/bench.h`).

| Command | Result |
|---|---|
| `make block-test` (both wrapper views, transcripts compared) | `29 passed, 0 failed`, views identical (3,727 transcript lines) |
| `make block-test-full` (1920 x 1080, both views) | `3 passed, 0 failed`, six records compared in each view, score 710 |
| `make -f mk/block.mk block-lint` | clean in both views |
| `make -f mk/block.mk block-smoke` | `521 passed, 0 failed` |
| `make -f mk/block.mk block-smoke-asic` | `521 passed, 0 failed` |
| `make -f mk/block.mk block-smoke-scales` | `25 passed, 0 failed` at scale 0, `33 passed, 0 failed` at scales 1 to 4 |
| `make -f mk/block.mk block-smoke-planted` | all 13 planted faults caught, three of them new in the decimator |
| `make -f mk/block.mk block-xcheck` | `10 passed, 0 failed` in both views, 115 result words (five 20-word map records and the frame record) |
| `make model-test` | `35 passed, 0 failed` |
| `make lint` | `3 passed, 0 failed` |
| top-level CI cases, five scales | `24 passed, 0 failed` |
| top-level `full_hd`, five scales | `1 passed, 0 failed`, both processed frames bit-exact |
| `make top-test` as the tree stands (one scale in `bvm_fpga`) | `24 passed, 0 failed` |
| `tools/mutate.py run 1 2` (the planted-bug rows in the block) | `2 passed, 0 failed`, both caught by `block-test` |

The smoke test checks all five scales against its own reference, which decimates and scores each scale directly
from the definitions. It runs 240 x 240 frames (scale 4 is 15 x 15 and scores exactly one centre), a frame with
asymmetric taps, shift 0, shift 1 and a stage that saturates at 1023, a frame whose bottom rows reach the scores
of scale 1 only through the row clamp, and a 1920 x 1080 frame after reset.

`rtl/fpga/bvm_fpga.sv` still instantiates the block with `SCALES_BUILT(1)`, so `make top-test` and
`make top-test-full` from the tree build one scale. The two five-scale top-level rows above were run with a scratch
copy of that file that differs in this parameter only, built with the Verilator command and parameters of
`mk/top.mk`.

## Full-size figures

From the top-level `full_hd` case (continuous mode, every third 1080p60 frame):

```
    source frame 0: 2073599 core cycles from first to last pixel
    core cycles per processed frame, first pixel to first record: 2078918 (last pixel to first record 5319)
    implied processed rate at 50 MHz: 24.05 frames/s, target 20
    frame start to frame start at the block: 2499999 core cycles
PASS full_hd: 0 failure(s), 108.62 ms simulated, 100 s
```

The barrier, from the last pixel to the next accepted start of frame with the sink always ready, is measured by
the smoke test:

```
  barrier 5461 cycles from the last pixel to the next start of frame            (240 x 240)
  fill 8450 cycles, barrier 21185 cycles from the last pixel to the next start of frame   (1920 x 1080)
```

| Figure | Scale 0 only | Five scales |
|---|---|---|
| Records per frame | 2 | 6 |
| Last pixel to first record, 1080p | 331 cycles | 5,319 cycles |
| Barrier, 240 x 240 | 350 cycles | 5,461 cycles |
| Barrier, 1920 x 1080 | 870 cycles | 21,185 cycles |
| Pixel cycles plus barrier, 1080p | 2,074,470 | 2,094,785 (83.8% of the 2,500,000 between every third frame) |
| Contrast table fill after reset | 8,450 cycles | 8,450 cycles |
| Table copy after a commit | 1,024 cycles | 1,024 cycles |

The barrier now grows with the coarse scales. The scale-4 pooling unit steps once per 16 core cycles, so its
percentile scan alone takes 4,096 cycles, and the record writer reads each map entry on the phase of its scale,
which costs 510 x (1 + 2 + 4 + 8 + 16) = 15,810 cycles at 1080p. The block can take at most
50 MHz / 2,094,785 = 23.9 frames per second at 1080p, so every third frame at 20 per second still fits.

## Timing and size

The out-of-context runs are recorded in the block timing and size record. The first five-scale runs met 67 MHz
by less than 1 MHz (67.99 and 67.76 MHz, 67.07 MHz with `--seed 2`), with the record writer's map size
shift-and-add multiply as the worst path. Run 9 failed at 66.24 MHz. The map size is now a plain multiply on
registered block counts, and run 10 met 67 MHz with 78.31 MHz. The block uses 31,702 LUT4, 30,500 flip-flops,
105 DP16KD and 44 MULT18X18D.

| Unit | Customer's estimate | Measured |
|---|---|---|
| Pyramid decimator stages (4) | 4,400 LUT, 12 EBR, 32 multipliers | 2,775 LUT, 9 EBR, 32 multipliers |
| Scale pipelines (5) | 16,000 LUT, 84 EBR | 16,391 LUT, 76 EBR |
| Score engines (5) | 16,500 LUT, 5 EBR, 60 multipliers | 2,180 LUT, 10 EBR, 5 multipliers |
| Pooling (5) | 3,500 LUT, 10 EBR | 8,172 LUT, 10 EBR |

## Faults planted

The first run of `block-smoke-planted` with the new faults stopped at `vclamp` (the bottom-row clamp of the
decimator removed): "fault vclamp was not caught". Every smoke frame ended in 30 rows of noise, whose windows are
all masked, so the last rows of every scale never reached a score. Frame 11 of the smoke test now holds a flat
field with one dark row and three brighter rows at the bottom, and the fault fails its scale-1 map. The
horizontal taps in reverse order pass every frame with the symmetric default taps and fail only frame 10.

| Fault in a copy of the RTL | Result |
|---|---|
| horizontal taps in reverse order | smoke test, `413 passed, 2 failed` (frame 10, scales 1 and 3) |
| bottom-row clamp removed (`vclamp`) | `block-smoke-planted`, `520 passed, 1 failed` (frame 11 scale 1 map) |
| left-column clamp removed (`hclamp`) | `block-smoke-planted`, `493 passed, 28 failed` |
| output queue read on every other slow phase (`queue`) | "bvm_decimator: output queue overflow", the smoke test stops (`block-smoke-planted`) |

The four-state check first failed with 0 result words, because its wait of 2,000 cycles after the frame was
shorter than the five-scale barrier. It now waits up to 20,000 cycles for the 115 words of five map records and
the frame record.

## Not checked

The block testbench never programs `DECIM_H`, `DECIM_V` or `DECIM_SHIFT`, so model-exact runs cover the default
filter only. The non-default settings are covered by the smoke test and its own reference. Odd input widths never
reach a decimator stage, because a legal width is a multiple of 48 and W_3 is then a multiple of 6, so the
odd-width branch of the column rule is not exercised. The output queue depth was checked by its overflow check,
not measured. The ASIC wrapper view was simulated, not synthesized. `block-smoke-planted` and the planted-bug
rows ran before the map size multiply of run 10, which they do not touch, and were not repeated after it. Run 10
was placed and routed on the default seed only.
