# Top level at 1920 x 1080

`make top-test-full` runs the `full_hd` case of the top-level testbench: the receiver model sends 1920 x 1080 frames in 2200 x 1125 clocks at 148.5 MHz, `bvm_fpga` captures them, stores every third frame in the SDRAM model in continuous mode and feeds it to the block at 50 MHz, and the host reads the records over the FT600 model. The case stops after two processed frames. The design was built with its board parameters (SDRAM wait 26,667 cycles, video hold 2,500 cycles, reset hold 16 cycles), and the block has scale 0 only (`SCALES_BUILT` 1).

## Result

The block is too slow. Each 1080p frame takes 2,764,798 core cycles from its first to its last pixel, where the 2,073,600 pixels need 2,073,600 at one pixel per cycle.

```
    source frame 0: 2764798 core cycles from first to last pixel
    source frame 3: 2764798 core cycles from first to last pixel
    core cycles per processed frame, first pixel to first record: 2765129 (last pixel to first record 331)
    implied processed rate at 50 MHz: 18.08 frames/s, target 20
    frame start to frame start at the block: 2765668 core cycles
    SDRAM data cycles 1382400 of 7375188 clk_sdram cycles between the two frame records, occupancy 18.7%
    simulated 127.354 ms, wall time 65 s
FAIL full_hd: 1 failure(s), 127.35 ms simulated, 65 s
```

| Figure | Measured | Target or expectation |
|---|---|---|
| Core cycles, first pixel to last pixel | 2,764,798 | 2,073,600 at one pixel per cycle |
| Core cycles, first pixel to first record | 2,765,129 | at most 2,500,000 (20 frames/s) |
| Processed frame rate at 50 MHz | 18.08 frames/s | 20 frames/s |
| Frame start to frame start at the block | 2,765,668 cycles (55.3 ms) | 2,500,000 cycles, every third frame at 60 Hz |
| SDRAM data cycles over one processed frame | 18.7% | 20.8% for continuous writes and reads at 41.5 Mpixel/s (SDRAM controller and speed bridge, Bandwidth) |
| SDRAM timing violations | 0 | 0 |
| Wall time of the case | 65 s, and 57 s to 76 s in other runs on a loaded machine | |

The ratio 2,764,798 / 2,073,600 is exactly 4/3. `bvm_unpacker` raises `word_ready` only when `remaining` is 0, so it takes the next word one cycle after the third pixel of the current one has gone, and the block gets three pixels in every four cycles. The unpacker needs to take the next word in the cycle that its last pixel is accepted. By arithmetic, not by a run, the frame would then take about 2,073,600 + 331 cycles, 24.1 frames/s.

## Bit-exactness

Both frames matched the model word for word (two 514-word map records and two frame records, score 138), and the SDRAM model reported no violation in 18,836 refreshes. Earlier runs, before the block filled its contrast tables after reset, did not match (frame 0: P_0 0x00 against 0x8a, score 0 against 138), and matched only when the host wrote the default table itself (`--load-tables`).

## Not checked

The rate figure covers scale 0 only, because the block is built without scales 1 to 4. Only two processed frames were run, so the case does not show how the reader skips stored frames when the block is slower than every third frame. The SDRAM occupancy counts data cycles on the bus and leaves out command-only cycles.

## After the unpacker fix

`bvm_unpacker` now takes the next word in the cycle that the last pixel of the current word is accepted. The same case was run again from the same command.

```
    source frame 0: 2073599 core cycles from first to last pixel
    core cycles per processed frame, first pixel to first record: 2073930 (last pixel to first record 331)
    implied processed rate at 50 MHz: 24.11 frames/s, target 20
    frame start to frame start at the block: 2500000 core cycles
    SDRAM data cycles 1382400 of 6666673 clk_sdram cycles between the two frame records, occupancy 20.7%
PASS full_hd: 0 failure(s), 108.22 ms simulated, 49 s
```

| Figure | Before | After |
|---|---|---|
| Core cycles, first to last pixel | 2,764,798 | 2,073,599 |
| Core cycles, first pixel to first record | 2,765,129 | 2,073,930 |
| Processed frame rate the block can take at 50 MHz | 18.08 frames/s | 24.11 frames/s |
| Frame start to frame start at the block | 2,765,668 | 2,500,000 (every third frame at 60 Hz, 20 frames/s) |
| SDRAM data-bus occupancy | 18.7% | 20.7% |
| Result | FAIL | PASS, both frames bit-exact |

The block now scores every third 1080p60 frame, 20 frames per second, with 17% of the core cycles between frames to spare. The block has scale 0 only in this build, so the figure does not yet include scales 1 to 4.
