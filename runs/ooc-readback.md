# Clip read-back units out of context

Every unit that the clip read-back changed was placed and routed alone to check that it stays about a third faster than its clock. Synthesis was Yosys 0.69 `synth_ecp5 -nowidelut` through `read_slang`, and place and route nextpnr-ecp5 0.11 with `--out-of-context --placer static`, through `make ooc-UNIT` (`flow/ooc.sh`, seed 1). Seeds 2 to 4 ran nextpnr again on the same netlist with `--seed N`, which on the release 2.0 netlist of the USB bridge gives exactly the seed figures of the earlier USB run record.

```
make ooc-bvm_speed_bridge     # 178 MHz
make ooc-bvm_sdram_ctrl       # 178 MHz
make ooc-bvm_usb_bridge       # 133 MHz
make ooc-bvm_fpga_regs        # 67 MHz
make ooc-bvm_unpacker OOC_MHZ=67
```

## Figures

Post-route fmax in MHz. Hold was clean on every run.

| Unit | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF | Before the read-back (seed 1) |
|---|---|---|---|---|---|---|---|---|
| `bvm_speed_bridge` | 178 | 188.15 | 196.46 | 194.70 | 195.85 | 2,411 | 1,429 | 196.97 |
| `bvm_speed_bridge`, with the kept request of the reader | 178 | 194.44 | | | | 2,465 | 1,485 | |
| `bvm_sdram_ctrl` | 178 | 242.90 | 236.07 | 241.25 | 238.61 | 552 | 463 | 229.94 |
| `bvm_slot_manager` | 178 | 241.84 | 244.14 | 243.72 | 249.38 | 303 | 215 | 248 to 254 |
| `bvm_usb_bridge` | 133 | 204.50 | 191.94 | 204.00 | 195.89 | 1,205 | 693 | 200.28 |
| `bvm_fpga_regs` | 67 | 609 | | | | 642 | 122 | |
| `bvm_unpacker` | 67 | 153 | | | | 309 | 135 | |

LUT4 and FF are nextpnr's counts. The speed bridge grew from 1,936 LUT4 and 1,175 flip-flops, and still uses 2 EBR. The USB bridge grew from 831 LUT4 and 550 flip-flops. The FPGA registers grew from 314 LUT4 and 102 flip-flops, because the input CRC table is 20 entries of 56 bits in LUT RAM with 20 valid flops (flops alone gave 1,923 LUT4 and 1,902 FF in synthesis). The unpacker grew from 74 LUT4 and 50 flip-flops for the CRC-32 step.

The second row of the speed bridge is the version of commit c4e89fc, in which the read-back reader keeps one request that arrives while a cut read-back drains. Only seed 1 was run on it. The first row and the other units ran on the working tree before that commit. The unpacker was timed before its `word_ready` was gated with its reset, which adds one input to that output.

## Paths

The speed bridge's worst path is a block RAM output register of the frame reader or writer, as before the read-back. The USB bridge first reached 171.38 MHz on seed 1, with the CLIP_READ state loads behind a priority chain. Loading `out_word` and `out_mask` as a one-hot AND-OR, and taking the CRC input from only the three registers that carry frame words, brought it to 204.50 MHz. Its worst path on seed 1 is 4.89 ns from `count_zero` to `out_word[0]`, 5 LUT levels. The unpacker's worst path is the CRC-32 step, 6.54 ns over 7 LUT levels. The out-of-context run of the FPGA registers does not time the path from `paddr` through the LUT RAM to `prdata`, which ends at the APB master. A registered wrapper around it met 192 MHz.

The read-back FIFO and the request crossing were placed and routed out of context under the instance names of `bvm_fpga`, and `tools/crossing_delays.py` found all six of their new rows within their bounds. Their routed delays in the whole design are in the release record.

## Not run

Seeds 2 to 4 of the final speed bridge, and seeds 2 to 4 of the FPGA registers and the unpacker, were not run.
