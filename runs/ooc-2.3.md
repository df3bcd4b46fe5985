# Release 2.3 units out of context

Every unit that the bring-up and link-integrity work changed or added was placed and routed alone to check that it stays about a third faster than its clock. The tools are those of the earlier unit runs (Yosys 0.69 `synth_ecp5 -nowidelut` through `read_slang`, nextpnr-ecp5 0.11 with `--out-of-context --placer static`). The USB bridge ran `make usb-ooc` at 150 MHz, the speed bridge `make sdram-ooc` at 177 MHz, capture `make capture-ooc`, and the other units `make ooc-UNIT`. "Before" is the release 2.2 figure of the same command (Held-frame units out of context, Clock margins for release 2.2).

| Unit | Clock target | Before | After | LUT4 before, after | Tree |
|---|---|---|---|---|---|
| `bvm_usb_bridge`, seeds 1 to 4 | 133 | 164 to 186 | 165.13, 161.08, 166.22, 163.24 | 753, 1,426 | 6cf0127 |
| `bvm_speed_bridge`, seeds 1 to 4 | 178 | 194.86 (seed 1) | 184.71, 183.45, 182.72, 183.22 | 2,530, 3,951 | seed 1 the working tree before 440b880, seeds 2 to 4 440b880 |
| `bvm_slot_manager`, seeds 1 to 4 | 178 | 242.66, 234.96, 240.56, 242.84 | 245.6, 232.5, 227.0, 248.8 | | working tree before 440b880 |
| `bvm_capture`, seeds 1 to 4 | 198 | 242.42 to 255.56 | 227.74, 223.06, 226.30, 235.85 | 310, 862 | working tree before c096b83 |
| `bvm_phase_stepper`, video (new) | 33 | | 243.31 | 77 | working tree before c096b83 |
| `bvm_phase_stepper`, SDRAM (new) | 33 | | 244.86 | 87 | working tree before c096b83 |
| `bvm_fpga_regs` | 67 | 595 | 172.00 | 1,276 | working tree after c096b83 |
| `bvm_record_fifo` | 133 read, 67 write | | 251.70 read, 217.39 write (`make lib-ooc`) | | 6cf0127 |

All figures are post-route fmax in MHz with hold clean. The block RTL did not change.

The USB bridge roughly doubled with the command check, the copy, the acknowledgement state and the wait bounds. Its worst path is the popped result word into the record-length select and the record-fit carry chain (5.86 ns on seed 1). The speed bridge grew by the memory test engine, about 1,000 LUT4, 105 carry cells and 870 flip-flops, and its worst path is a burst-counter carry chain of the engine into its next-block select (5.41 ns on seed 1). Both stay above their targets, the speed bridge by 3% to 4% only, so the engine's paths are being shortened (the record of that work follows). The speed bridge now uses 3,951 LUT4, above the 2,800 that the customer's table estimates for this unit. The estimate is not a target, and the unit was neither padded nor cut.

The FPGA registers fell from 595 to 172 MHz, with the phase and memory test refusals on the write path: MODE into the refusal of a phase write and the enable of the memory test fields (7 LUT levels). A first version decoded the counter and report blocks by range compares, which synthesis built as carry chains on the register bus. They were replaced by decodes of the address bits before the 172 MHz run (174.19 MHz before, 1,327 LUT4), because in the whole design those chains took the name of the video bundle and were placed beside it at the other edge of the die (Whole-design place and route for release 2.3).

Not run: seeds 2 to 4 of the steppers, the registers and the record FIFO, and the record FIFO together with the bridge's read side, whose path from the RAM output into the bridge is the worst `clk_usb` path of the whole design.
