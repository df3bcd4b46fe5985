# Held-frame units out of context

Every unit that the held frames changed was placed and routed alone to check that it stays about a third faster than its clock. The tools and scripts are those of the read-back units (Yosys 0.69 `synth_ecp5 -nowidelut` through `read_slang`, nextpnr-ecp5 0.11 with `--out-of-context --placer static`). The slot manager ran `make slot-ooc` on seeds 1 to 4 at 190 MHz, the speed bridge `make sdram-ooc`, and the other units `make ooc-UNIT` on seed 1. "Before" is the same command on the tree of commit d5a4aa6.

| Unit | Clock target | Before | After | LUT4 before, after |
|---|---|---|---|---|
| `bvm_slot_manager`, seeds 1 to 4 | 178 | 241.84, 244.14, 243.72, 249.38 | 242.66, 234.96, 240.56, 242.84 | 269, 331 |
| `bvm_speed_bridge` | 178 | 189.29 | 194.86 | 2,471, 2,530 (`TRELLIS_COMB`) |
| `bvm_fpga_regs` | 67 | 609 | 595 | |
| `bvm_unpacker` | 67 | 159.4 | 144.1 | 313, 313 |
| `bvm_hold_monitor` (new) | 67 | | 422 | 14 LUT4, 70 FF |

All figures are post-route fmax in MHz, with hold clean. The slot manager grew from 215 to 252 flip-flops for the hold state, the number served and its step flop. The unpacker's worst path is still its CRC-32 step. The block RTL did not change: `git diff 0a60ad9 -- rtl/block/` is empty.

The USB bridge, whose read-back entries and popped result words are now staged in registers, gave 164 to 186 MHz on four seeds against 133 MHz, down from 192 to 205 MHz. Its new worst path is the record-length select into the record-fit compare (Clock margins for release 2.2).

The "after" runs used the working tree of the held frames before the read-back FIFO's write level was taken from its registered read pointer. That change lies in `bvm_async_fifo`, which no unit above contains, and it shortens a `clk_sdram` path of the whole design. The slot manager's figures after the last rule change (a marked end with another level serves in its own cycle) are the four "after" seeds above. The speed bridge and the FPGA registers ran once each, and the unpacker and the hold monitor on seed 1 only.
