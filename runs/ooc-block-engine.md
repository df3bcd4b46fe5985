# Block out-of-context timing and size, score engine over code steps 1 to 4

The block (`bvm_block`, five scales, FPGA wrapper view) with the score engine over code steps 1 to 4, four
double-buffered step tables per scale and the four stepped fill dividers was synthesized and placed alone with
`flow/ooc.sh bvm_block 67 <dir> rtl/block/*.sv rtl/wrap/fpga/*.sv` (Yosys `read_slang`, `synth_ecp5 -nowidelut`,
then `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 67 --placer static --seed 1`).
The other seeds placed and routed the same netlist with the same nextpnr command and `--seed N`, one core each,
side by side. 67 MHz is a third above the 50 MHz `clk_core`. Synthesis took about 7 minutes and each seed 15 to
20 minutes.

## Runs

Run A was the first build of the new engine. It met 67 MHz on seeds 1 and 2 and failed on seed 3. On every seed
the worst path started at the counter of the scale clock divider, ran through the phase decode of scales 2, 3
and 4 (three LUTs that ABC chained, each phase net crossing the die), into the enable of the scale 4 pooling
unit and from there through the engine's `out_valid` into the block-map accumulators:

```
ERROR: Max frequency for clock 'clk': 64.00 MHz (FAIL at 67.00 MHz)
Info:   clk-to-q  0.40  0.40 Source u_divider.count_TRELLIS_FF_Q.Q
Info:                          Sink g_scale[4].u_scale.u_pool.accum[0]_TRELLIS_FF_Q_61.DI
Info: 2.02 ns logic, 13.61 ns routing
```

The path is not new, but the block grew by about 4,200 LUT4 and the scales spread further, so the phase nets got
longer. The FPGA view of `bvm_clock_divider` now decodes the phases of the next count into flops, so every
phase leaves a flop with the same value in every cycle as before (reset included). The silicon view is
unchanged. Run B, from the same RTL with that wrapper change, met 67 MHz on all four seeds. The phase path left
the top of the reports, and the worst paths are now the contrast table read data into `PRDATA`, the block-map
drain of a pooling unit and the frame score sum of the record writer, which was the worst path before this
change as well:

```
Info: Max frequency for clock 'clk': 84.00 MHz (PASS at 67.00 MHz)
Info:   clk-to-q  4.10  4.10 Source g_scale[2].u_scale.g_step[0].u_table.g_bank[0].u_bank.mem.0.0.DOA9
Info:                          Sink prdata_TRELLIS_FF_Q_9.DI
Info: 5.18 ns logic, 6.73 ns routing
```

| Run | Seed | Fmax (MHz) | Worst path |
|---|---|---|---|
| A | 1 | 70.00 | divider count, phase decode, scale 4 pool enable, block-map accumulator, 14.29 ns |
| A | 2 | 72.70 | same path, 13.75 ns |
| A | 3 | 64.00 (fail) | same path, 15.62 ns |
| B | 1 | 84.00 | scale 2 step 1 table read data through the read multiplexer into `prdata`, 11.90 ns |
| B | 2 | 79.29 | scale 2 engine `out_cy` into the block-map drain enable of the scale 2 pool, 12.62 ns |
| B | 3 | 86.45 | `SCALE_ENABLE` through the frame score sum into its register, 11.56 ns |
| B | 4 | 88.72 | same path as seed 3, 11.28 ns |

No path inside a score engine reached the top of any report. nextpnr reports only the worst path of the clock,
so the engine's paths (the 25-bit products, the rounding and the 11-bit end-of-range comparisons) are known only
to be shorter than the figures above.

## Size

Whole block after packing, run B seed 1 (nextpnr counts a CCU2C as two LUT4), against run 10 of the one-step
engine in the earlier block record:

| Resource | One-step engine (run 10) | Four-step engine (run B) | Device |
|---|---|---|---|
| LUT4 | 31,702 | 35,949 (43%) | 83,640 |
| DFF | 30,500 | 32,757 | 83,640 |
| DP16KD (EBR) | 105 | 135 | 208 |
| MULT18X18D | 44 | 59 | 156 |

The per-unit figures come from a second synthesis of the same tree with the hierarchy kept (`read_slang
--keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`, `stat`), summed over the five scales or four stages by
instance path, a CCU2C counted as two LUT4. The same flow was run on the committed RTL before this change for the
"before" column. Because the hierarchy is kept, the probe registers of scales 1 to 4 are not removed and the
totals (37,137 LUT4, 32,370 FF) differ from the flat build above.

| Unit | Budget | Before | After |
|---|---|---|---|
| Decimator stages (4) | 4,400 LUT, 12 EBR, 32 multipliers | 2,764 LUT, 1,722 FF, 9 EBR, 32 mult. | 2,767 LUT, 1,722 FF, 9 EBR, 32 mult. |
| Scale pipelines (5) | 16,000 LUT, 84 EBR | 16,067 LUT, 20,565 FF, 76 EBR | 17,179 LUT, 21,300 FF, 76 EBR |
| Score engines (5) | 16,500 LUT, 60 multipliers, and 5,300 LUT for the eight reads | 1,670 LUT, 1,245 FF, 5 mult. | 3,290 LUT, 3,305 FF, 20 mult. |
| Contrast tables (5 x 4 steps) | 40 EBR | 620 LUT, 10 EBR | 2,480 LUT, 40 EBR |
| Pooling (5) | 3,500 LUT, 10 EBR | 8,254 LUT, 4,378 FF, 10 EBR | 8,237 LUT, 4,378 FF, 10 EBR |
| Register file | | 1,018 LUT, 1,006 FF | 1,620 LUT, 1,128 FF |
| Frame control | | 282 LUT, 216 FF | 279 LUT, 216 FF |
| Record writer | | 936 LUT, 249 FF, 7 mult. | 936 LUT, 249 FF, 7 mult. |
| Divider and glue | | 349 LUT, 68 FF | 349 LUT, 72 FF |
| Block | | 31,960 LUT, 105 EBR, 44 mult. | 37,137 LUT, 135 EBR, 59 mult. |

The change costs 5,177 LUT4 in this tree, against the architecture's 5,300 for the eight reads. The eight reads
themselves add 1,112 LUT4 to the scale pipelines, because the window vector is rotated once by `v - 4` and not
read eight times. The engines grow by 1,620 LUT4 (four products, four rounding and saturation stages, the
maximum and the 11-bit comparisons), the port multiplexers of the 40 new banks by 1,860 and the register file by
602 (four fill dividers and the 20-way read multiplexer). Each engine uses 4 multipliers, 20 in the block with
the 32 of the decimators, and the record writer keeps its 7. The block has 59 against the architecture's
"about 52", which leaves the record writer out. The 40 step-table EBR are the architecture's figure. Two tables
cannot share an EBR, because loaded entries are 16 bits. The block alone uses 43% of the device's LUT4 and 135
of its 208 EBR.

## Not checked

Hold was not examined, and only the FPGA wrapper view was placed and routed (`synth_ecp5` stops on the latch of
the silicon clock gate, as before). Run A's netlist predates an equivalent rewrite of the table read multiplexer
in `bvm_block_regs` for Icarus, which run B includes. The whole design was not placed and routed with the new
block here.

## The contrast table read held off the commit swap

The table cycle of a CONTRAST_DATA read is now held off the commit swap cycle (Design review, L5), which adds
`commit_apply` to the table enables. The block was run alone again with the same flow on the tree of commit
3532b24, whose block RTL is the one of release 1.1, seeds 1 to 4 side by side:

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 82.16 | scale 3 step 1 table read data through the read multiplexer into `prdata`, 12.17 ns |
| 2 | 74.13 | the step 1 fill's busy flag into the enable of a scale 0 step 3 table bank, 13.49 ns |
| 3 | 83.24 | |
| 4 | 80.33 | |

Every seed met 67 MHz. Seed 2 is the lowest seen for the block with the four-step engines, and its worst path runs
through the table enable that the change touched. The worst paths of seeds 3 and 4 were not read. The block
packs into 35,896 LUT4 (nextpnr's count, a CCU2C as two), 32,757 FF, 135 EBR and 59 multipliers, against 35,949,
32,757, 135 and 59 in run B.
