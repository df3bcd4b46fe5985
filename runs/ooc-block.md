# Block out-of-context timing and size

The block (`bvm_block`, FPGA wrapper view, scale 0 alone in runs 1 to 6 and five scales in runs 7 to 10) was
synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --out-of-context --85k
--package CABGA756 --speed 8 --freq 67 --placer static`, which is a third above the 50 MHz `clk_core`. The
commands are in `mk/block.mk` (`make -f mk/block.mk block-ooc`, about 2.5 minutes with scale 0 and about 20
minutes with five scales). The per-unit figures come from `make -f mk/block.mk block-area`, which synthesizes
each unit alone.

## Runs

The first run met 67 MHz with 75.7 MHz. Its worst path was not in the histogram loops but in the record
writer, where the map size went from the pool's combinational block count (width plus block size, shifted)
through the shift-and-add multiply into the record length register:

```
Info: Max frequency for clock 'clk': 75.69 MHz (PASS at 67.00 MHz)
Source u_writer.map_rows_CCU2C_S1_CIN_CCU2C_COUT_CIN_CCU2C_COUT_B0_TRELLIS_FF.Q
Sink   u_writer.length_TRELLIS_FF_Q_9   (13.21 ns)
```

The pool now registers its block counts, and the writer spends one extra cycle per map record to add the
header length, so the barrier grew by one cycle. The next two runs moved the worst path into the frame
control, from the state register through `pix_ready`, the start decision and the end-of-line compare to the
enables of the position registers (10.65 ns, then 12.94 ns after an equivalent rewrite of two state
assignments for Icarus). The frame control now compares the position one pixel ahead and keeps
`last_column` and `last_row` in registers, so the end-of-line check starts from registers.

The last run followed two register-file changes (`PROBE_SELECT` kept at 32 bits, table reads above scale 4
routed to scale 0) and a rewrite of the column store ports as named wires.

```
Info: Max frequency for clock 'clk': 102.69 MHz (PASS at 67.00 MHz)
Source u_scale0.u_pool.map_rows_TRELLIS_FF_Q
Sink   u_writer.entries_TRELLIS_FF_Q_5   (9.74 ns: 3.60 logic, 5.72 routing, 0.40 clock to output)
```

The worst path is now the map size multiply, which is used only at the barrier. nextpnr reports only the
worst path of a clock, so the histogram read-modify-write loops of the scale pipeline and the pooling are
known only to be shorter than 9.74 ns.

Run 6 followed three changes: `CONTROL` resets to 1 and a cleared enable drops pixels and discards the
frame, the register file fills both contrast table banks with the default table after reset (an
incremental quotient with a 15-bit remainder, no divider), and every register in an asynchronously reset
process of the pool and the record writer got a reset value. Before the last change the `read_slang`
front end warned "asynchronous load value missing" for 19 such registers, and after it the front end
reports 0 warnings for the block. The only warning left in the log is ABC's "The network
is combinational" from its `&scorr` step. The worst path still starts at the pool's block count and runs
through the carry chains of the map size multiply. It grew by 0.28 ns with the new placement.

```
Info: Max frequency for clock 'clk': 99.79 MHz (PASS at 67.00 MHz)
Source u_scale0.u_pool.map_rows_TRELLIS_FF_Q
Sink   res_ready_LUT4_D_Z_LUT4_Z_B_TRELLIS_FF_Q   (10.02 ns: 4.07 logic, 5.95 routing, sink name as Yosys left it)
```

| Run | Change | Fmax (MHz) | Worst path |
|---|---|---|---|
| 1 | first build | 75.69 | map size into record length, 13.21 ns |
| 2 | block counts registered, length one cycle later | 93.93 | frame control start and end-of-line check, 10.65 ns |
| 3 | equivalent state assignments for Icarus | 77.25 | same path, other placement, 12.94 ns |
| 4 | end of line and last row compared one pixel ahead | 99.93 | map size multiply at the barrier, 10.01 ns |
| 5 | register file changes, column store port wires | 102.69 | map size multiply at the barrier, 9.74 ns |
| 6 | enable rules, table fill after reset, reset values for 19 registers | 99.79 | map size multiply at the barrier, 10.02 ns |

## Five scales

Runs 7 to 10 built the block with all five scales (`SCALES_BUILT = 5`), four decimator stages and the contrast
tables moved to `clk_core`, from the same command. Run 7 met 67 MHz by 0.99 MHz. Its worst path started at the
active `SCALE_ENABLE` register and ran through the five-way sum of the weighted percentiles into the result word:

```
Info: Max frequency for clock 'clk': 67.99 MHz (PASS at 67.00 MHz)
Source u_regs.sh_scale_enable_TRELLIS_FF_DI.Q
Sink   res_data_TRELLIS_FF_Q_18.DI   (14.71 ns: 4.96 logic, 9.75 routing)
```

The record writer now registers the frame score one cycle after the weighted percentiles, which are ready long
before the frame record. Run 8 met 67 MHz by 0.76 MHz, and its worst path stayed in the record writer, in carry
chains whose nets Yosys named after `res_eor`:

```
Info: Max frequency for clock 'clk': 67.76 MHz (PASS at 67.00 MHz)
Source res_eor_TRELLIS_FF_Q_DI_..._TRELLIS_FF_CE_Q_TRELLIS_FF_Q.Q
Info: 5.36 ns logic, 9.40 ns routing
```

The sink is again a flip-flop that Yosys named after `res_ready`, as in run 6, and the path runs through six
carry chains in a row, which matches the shift-and-add map size multiply at the barrier. Run 8 placed and routed again with
`--seed 2` met 67 MHz by 0.07 MHz on the same path (5.07 ns logic, 9.84 ns routing).

Run 9 took the scale multiplexer out of the multiply: the writer registered the block counts of the selected
scale first and formed the map size and the record length from those registers one cycle later. The multiply
and the length add then sat in one cycle, and the run failed:

```
ERROR: Max frequency for clock 'clk': 66.24 MHz (FAIL at 67.00 MHz)
Info: 5.77 ns logic, 9.32 ns routing
```

The worst path was the six carry chains of the multiply followed by the length add, 15.10 ns. Run 10 kept the
registered block counts and replaced the shift-and-add by a plain `*`, which Yosys maps to `MULT18X18D`. The
map size path left the top of the report, and the worst path is now the frame score sum into its register:

```
Info: Max frequency for clock 'clk': 78.31 MHz (PASS at 67.00 MHz)
Source u_regs.sh_scale_enable_TRELLIS_FF_DI_3.Q
Sink   u_writer.frame_score_TRELLIS_FF_Q_17.DI   (12.77 ns: 4.27 logic, 8.50 routing)
```

Yosys did not share the two equal products of the map size and the record length, so the writer uses two
multipliers for them.

| Run | Change | Fmax (MHz) | Worst path |
|---|---|---|---|
| 7 | scales 1 to 4 with their decimators | 67.99 | `SCALE_ENABLE` through the frame score sum to the result word, 14.71 ns |
| 8 | frame score registered | 67.76 | map size multiply at the barrier, 14.76 ns |
| 8, seed 2 | same netlist | 67.07 | map size multiply at the barrier, 14.91 ns |
| 9 | map size from registered block counts, length in the same cycle | 66.24 (fail) | map size multiply and length add, 15.10 ns |
| 10 | map size as a plain multiply | 78.31 | `SCALE_ENABLE` through the frame score sum into its register, 12.77 ns |

Routing is about two thirds of every path. The block now fills 37% of the LUTs and half of the EBR of the device,
and the record writer reaches the map RAMs of five scales spread over the die. Runs 7 and 8 met 67 MHz by less
than 1 MHz, and run 10 meets it by 11 MHz on the default seed. Run 10 was not repeated on other seeds.

| Resource, whole block | Run 6 (scale 0) | Run 10 (five scales) | Device |
|---|---|---|---|
| LUT4 | 7,265 | 31,702 | 83,640 |
| DFF | 6,573 | 30,500 | 83,640 |
| DP16KD (EBR) | 36 | 105 | 208 |
| MULT18X18D | 2 | 44 | 156 |

Each unit synthesized alone at every scale index (Yosys `read_slang -G SCALE=s` or `-G STAGE=k`, then
`synth_ecp5 -nowidelut`), summed over the five scales or the four stages, against the customer's estimates:

| Unit | Estimate | Measured, all scales | Notes |
|---|---|---|---|
| Pyramid decimator stages (4) | 4,400 LUT, 12 EBR, 32 multipliers | 2,775 LUT, 1,722 FF, 9 EBR, 32 multipliers | 3, 2, 2, 2 EBR, eight multipliers per stage, plus 12 LUT RAMs for the output queues |
| Scale pipelines (5) | 16,000 LUT, 84 EBR | 16,391 LUT, 22,095 FF, 76 EBR | 32, 17, 9, 9, 9 EBR |
| Score engines (5) | 16,500 LUT, 5 EBR, 60 multipliers | 2,180 LUT, 1,245 FF, 10 EBR, 5 multipliers | engine and double-buffered contrast table |
| Pooling (5) | 3,500 LUT, 10 EBR | 8,172 LUT, 4,378 FF, 10 EBR | |
| Record writer | | 926 LUT, 249 FF, 7 multipliers | one 8 x 8 product per scale for the frame score, two for the map size |
| Register file | | 1,010 LUT, 1,006 FF | |
| Frame control | | 282 LUT, 216 FF | |

The units add up to 31,736 LUT4 against 31,702 in the whole-block run, where Yosys shares some logic across unit
boundaries. The decimators keep the estimate's 32 multipliers with nine EBR, because their line buffers hold the
truncated horizontal sums (Block micro-architecture, Decimator). The scale pipelines are within 3% of the estimate
in LUTs and need 8 EBR fewer. The score engines need one multiplier each and far fewer LUTs than estimated, and
their double-buffered tables take twice the estimate's EBR. Pooling is more than twice its estimate, because each
scale keeps 30 block accumulators with their own comparators and a 30-entry drain register. Nothing was added or
removed to approach the estimates.

## Resources, scale 0

Whole block (nextpnr counts a CCU2C as two LUT4):

| Resource | Run 5 | Run 6 | Device |
|---|---|---|---|
| LUT4 | 7,143 | 7,265 | 83,640 |
| DFF | 6,875 | 6,573 | 83,640 |
| DP16KD (EBR) | 36 | 36 | 208 |
| MULT18X18D | 2 | 2 | 156 |

Each unit synthesized alone (`block-area`), run 6:

| Unit | LUT4 | FF | EBR | MULT18X18D |
|---|---|---|---|---|
| `bvm_scale_pipe` | 3,283 | 4,421 | 32 | 0 |
| `bvm_minmax15` (two in each scale pipeline) | 560 | 100 | 0 | 0 |
| `bvm_score_engine` | 334 | 249 | 0 | 1 |
| `bvm_contrast_table` | 102 | 0 | 2 | 0 |
| `bvm_pool` | 1,635 | 874 | 2 | 0 |
| `bvm_frame_ctrl` | 282 | 216 | 0 | 0 |
| `bvm_block_regs` | 954 | 642 | 0 | 0 |
| `bvm_record_writer` | 499 | 164 | 0 | 1 |

Against run 5 the table fill added 134 LUT4 and 40 FF to the register file, and the reset values added
85 LUT4 to the pool and 35 to the record writer while leaving their flip-flop counts unchanged. The
whole-block flip-flop count of run 5 is older than its last changes. Synthesis of the RTL just before
run 6 gave 6,533 TRELLIS_FF, and run 6 adds the 40 of the fill.

Against the customer's estimates, divided evenly over five scales:

| Unit | Estimate, five scales | Estimate per scale | Scale 0 here |
|---|---|---|---|
| Scale pipeline | 16,000 LUT, 84 EBR | 3,200 LUT | 3,283 LUT, 32 EBR |
| Score engine | 16,500 LUT, 5 EBR, 60 multipliers | 3,300 LUT, 1 EBR, 12 multipliers | 436 LUT (engine and table), 2 EBR, 1 multiplier |
| Pooling | 3,500 LUT, 10 EBR | 700 LUT, 2 EBR | 1,635 LUT, 2 EBR |

The two 1920-column stores take 17 EBR (column words, 150 bits) and 15 EBR (column histograms, 128 bits),
the architecture's figures. Yosys maps both in the 2048 x 9 mode. The contrast table takes two EBR per scale
because it is double-buffered, which is the architecture's figure and twice the customer's one EBR per
engine. The pooling unit is above its share because of the 30 block accumulators, each with its own
comparator, and the 30-entry drain register. The score engine is far below its share because it needs one
multiplier and the window range, which the architecture counts separately, sits in the scale pipeline
(two 15-input minimum and maximum units of 560 LUT each).

## Not checked

The ASIC wrapper view was not placed and routed. `synth_ecp5` stops on its latch-based clock gate ("is a latch
of type $_DLATCH_N_" in `check -assert`), which is expected for that view. Every run used nextpnr's default
seed, except the repeat of run 8 with `--seed 2`. The per-unit figures of the five-scale build come from
single-unit synthesis without place and route.
