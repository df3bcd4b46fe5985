# SDRAM unit testbench

The testbench drives `bvm_speed_bridge` with the slot manager in Verilator, one `clk_sdram` cycle of 7.5 ns a step, and connects the SDRAM model in `tb/bfm/sdram.h`. `make sdram-test` builds it under `build/sdram/` and runs it three times: 288 x 241 frames in continuous mode, then 240 x 240 frames with the clip, mid-traffic reset and 1080p bandwidth cases, and then 240 x 240 frames and the clip cases once more with every flop and input starting at a random value.

## Resets

The testbench drives the two resets of the bridge as `bvm_fpga` does. Every case starts in board reset, and the SDRAM-domain reset of the host asserts `rst` alone.

| Reset | Asserted | Released |
|---|---|---|
| `rst` (`rst_sdram`) | with `rst_board` at power-up and in a board reset, alone for an SDRAM-domain reset | between two clock edges |
| `rst_board` (`rst_sdram_board`) | with `rst` | 5 cycles after `rst` |

`rst_board` is released later because it comes from `rst_core_board` through its own synchronizer. Both resets are raised from low at the start, because Verilator applies an asynchronous reset at once only on its edge.

The mode and the replay count reach the bridge through the SDRAM bundle in `bvm_fpga`, which reads zero from `rst` until it has sent them again. The testbench delivers them 14 cycles after the release of `rst` in a board reset, and 3 cycles after it in an SDRAM-domain reset. Note that the slot manager does not count a new recording attempt that it starts while `rst_board` is still asserted, so a mode that arrived before the release would start the clip with attempt 0.

## Board reset in mid-traffic

The case `board_reset_test` runs with `--clip`. It records with the replay running and a slow pixel side, so that the writer and the reader are both in a frame, and then:

| Step | Check |
|---|---|
| SDRAM-domain reset | the next recording is the attempt after the last one |
| board reset | the next recording is attempt 1, and only its frames are delivered |
| board reset with record mode one cycle before `rst_board` ends | the attempt steps in the first cycle after the release and reads 1 |

## Initial values

The testbench passes its command line to the Verilator context of each case and prints which initial values are in force. To run it with random initial values, you add the Verilator options, for example:

```
build/sdram/obj/Vbvm_speed_bridge --clip --bandwidth --frames=4 +verilator+rand+reset+2 +verilator+seed+7
```

Without driving `rst_board` the testbench fails with random initial values, because the attempt counter then starts at its initial value or is held at zero.
