# SDRAM unit testbench

The testbench drives `bvm_speed_bridge` with the slot manager in Verilator, one `clk_sdram` cycle of 7.5 ns a step, and connects the SDRAM model in `tb/bfm/sdram.h`. `make sdram-test` builds it under `build/sdram/` and runs it six times: 288 x 241 frames in continuous mode, then 240 x 240 frames with the clip, mid-traffic reset, clip read-back and 1080p bandwidth cases, then 240 x 240 frames with the clip and read-back cases once more with every flop and input starting at a random value, then continuous mode at the 1080p line rate with a read-back beside it, then the held-frame cases at 240 x 240, and last continuous mode at the 1080p line rate with the held frame read back beside it.

## Resets

The testbench drives the two resets of the bridge as `bvm_fpga` does. Every case starts in board reset, and the SDRAM-domain reset of the host asserts `rst` alone.

| Reset | Asserted | Released |
|---|---|---|
| `rst` (`rst_sdram`) | with `rst_board` at power-up and in a board reset, alone for an SDRAM-domain reset | between two clock edges |
| `rst_board` (`rst_sdram_board`) | with `rst` | 5 cycles after `rst` |

`rst_board` is released later because it comes from `rst_core_board` through its own synchronizer. Both resets are raised from low at the start, because Verilator applies an asynchronous reset at once only on its edge.

The mode, the replay count and the hold level reach the bridge through the SDRAM bundle in `bvm_fpga`, which reads zero from `rst` until it has sent them again. The testbench delivers them 14 cycles after the release of `rst` in a board reset, and 3 cycles after it in an SDRAM-domain reset. Note that the slot manager does not count a new recording attempt that it starts while `rst_board` is still asserted, so a mode that arrived before the release would start the clip with attempt 0.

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

## Clip read-back

The option `--readback` runs `readback_test`, and `--readback-only` runs it alone. The testbench stands in for the request crossing and the read-back FIFO. A request is one cycle of `rb_request_valid`, sent only while `rb_fifo_open` is high. The FIFO holds 1024 entries, registers `rb_fifo_ready` from the level before the cycle's write with one entry in reserve, and reports `rb_fifo_level` with the pops seen four cycles late, as the write side of `bvm_async_fifo` does. The host pops 0.375 entries a cycle, the FT600's rate, unless a case stalls it or drains at one a cycle.

Every clip slot is first filled by backdoor with words that encode {slot, address}, and the source frames of the read-back cases encode {frame id, address} the same way, so every read-back word is checked against its slot and offset. Each answer must start with a header that carries the request's tag, hold exactly `count` data words when granted and none when refused, and end with one `rb_done` (granted) or no end pulse (refused) at the slot manager.

| Case | Check |
|---|---|
| no clip, recording | refused 6 in idle and replay, refused 5 while recording, ahead of slot and range |
| limits | offsets 0, 1, 63, 100, 511 and 691,199, offset + count = 691,200, counts 0 and 1, a whole slot |
| refusals | ring slots 20 to 23 with nothing held (9), slot words 24, 32 and 0xFFFF (7), one word beyond the slot, the largest fields and the upper bits (8), slot and range beyond (7) |
| shared slot | a read-back of the slot that the block reader replays, both checked word by word |
| corrupted block read | one word flipped on block reads only, which the block reader sees and the read-back does not |
| host stalled | the FIFO fills, no word is offered while it is full, none is lost |
| FIFO exchange | `rb_fifo_open` low in mid answer, or before the header, gives `rb_abort` for a granted request, no pulse for a refused one, and no further entry |
| request while busy | dropped, sets `protocol_error`, the first answer completes |
| entry into clip record | no frame taken and no attempt started while the read-back runs, the attempt starts with its end |
| SDRAM-domain resets | after one and after two read-backs, then a new clip read back slot by slot; in mid read-back |

`--readback-bandwidth --frames=4` records a 240 x 240 clip, then switches to continuous mode at the 1080p line rate with the block reader at its rate and whole-slot read-backs at the FT600 rate, and reports bus occupancy, the capture FIFO peak and the longest writer wait.

## SDRAM model additions

`fill_slot` fills a slot by backdoor with `encoded_word(slot, address)`. `corrupt_block_reads(address, flip)` flips bits of one word on the reads that belong to the block reader only. The testbench names the client of each READ with `note_read` as the controller issues it (from `u_ctrl.cmd` and `u_ctrl.cur_kind`), and the model pairs notes with READs in order. A testbench that cannot see the controller sets `block_read_window` instead, and every READ without a note is then taken as the block reader's while the window is open.

## Held frames

The option `--hold` runs `hold_test` and `restart_with_holds_test` after the continuous case, and `--hold-only` runs them alone. The testbench writes HOLD_REQUEST into the bundle as the host does, at a moment when the block reader is well inside a frame or no frame can be granted soon, so that the rules decide every outcome. It keeps its own hold state from the levels it delivers and from the grants, read ends and read-backs at the slot manager's ports, and derives from it the mark of every frame information word, the held slot and frame, the out slot and the whole of HOLD_STATUS. HOLD_STATUS is compared with it in every cycle once eight cycles have passed since the last event. A level written within four cycles of a grant or a read end counts as an error of the testbench, because the rules do not order them.

Every held frame is read back through the read-back reader in requests of at most 65,536 words and compared word for word with the source frame that the marked grant delivered. The writer must never be given the out slot, and the block reader must never be granted it.

| Case | Check |
|---|---|
| three holds in a row | the next ring frame after each level is marked and held, and read back whole, the other ring slots refused 9, the held slot with a range beyond refused 8, a clip slot with no clip refused 6 |
| release during a read-back | a new level waits while the held slot is read back at a slow host rate, nothing is marked meanwhile, the read-back is intact, and the level is served at its end |
| level changed in a marked read | level 0 holds nothing and arms nothing, another number holds the next marked frame, and a pixel FIFO reset re-arms the same number |
| SDRAM-domain reset | while armed, with a marked grant in flight, while held and in mid read-back: HOLD_STATUS shows lost, frames after the reset carry no mark, a reissued read-back is refused 9, and the next number holds a new frame read back whole. A number written during a fifth reset, while a frame is held, is armed after it |
| mode changes | clip record entered beside a read-back of the held slot starts its attempt as fast as a plain entry, the held slot is read back during the recording, with the clip kept and in replay, and after the return to continuous mode, where the clip is read back whole too. A marked grant in flight across a change to idle ends whole and holds its frame |
| armed in idle | a number written in idle releases the held frame, stays armed through clip replay, whose grants carry no mark, and marks the first ring grant in continuous mode |
| restart flags | the same stimulus, with aborted frames, skips and a pixel FIFO reset, run without and with holds gives the same frames with the same restart flags, each as the testbench's own rule expects |

`--hold-bandwidth --frames=7` holds the first 1080p frame, then reads it back at the FT600 rate while continuous mode runs at the 1080p line rate with the block reader at its rate. It reports the longest writer wait while a held read-back runs, the bus occupancy and the read-back rate.

`make sdram-negative-hold` builds the testbench on ten copies with one hold rule broken each, and requires each run to fail with a named check. Nine break the slot manager: the bundle's valid ignored, a held slot granted only with a clip kept, any ring slot granted while one is held, a release that does not wait for the read-back, the out slot given to the writer, no mark in the frame information word, a restart flag set by a mark, the clip attempt in a held read-back and an entry into clip record that waits for it. The tenth lets the read-back keep its place in the arbiter ahead of the writer.

