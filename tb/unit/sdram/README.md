# SDRAM unit testbench

The testbench drives `bvm_speed_bridge` with the slot manager in Verilator, one `clk_sdram` cycle of 7.5 ns a step, and connects the SDRAM model in `tb/bfm/sdram.h`. `make sdram-test` builds it under `build/sdram/` and runs it ten times: 288 x 241 frames in continuous mode, then 240 x 240 frames with the clip, mid-traffic reset, clip read-back and 1080p bandwidth cases, then 240 x 240 frames with the clip and read-back cases once more with every flop and input starting at a random value, then continuous mode at the 1080p line rate with a read-back beside it, then the held-frame cases at 240 x 240, twice, the second time with random initial values, then continuous mode at the 1080p line rate with the held frame read back beside it, then the memory test against planted faults, and last the memory test mode entries and the pin clock steps, twice, the second time with random initial values (Memory test and pin clock steps below).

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


## Memory test and pin clock steps

The bench drives the memory test inputs as the register bundle does, holding `mt_tests`, `mt_base`, `mt_count` and `mt_seed` from the start pulse to the end of the run, and stands in for the SDRAM phase stepper on `pin_step_req` and `pin_step_ack`. A step is one `clock_step()` of the model while `pin_step_ack` is high. A memory test word address {bank, row, column} is turned into the model's {row, bank, column} order before a fault is planted or an address compared.

`--memtest` runs the engine from idle. A clean run of every test over 16,384 words across the boundary of banks 0 and 1 must pass with no lane set and load the mode register. A run whose range ends past 2**24 must end at once with a range error, and one that ends at the last word must pass. Each fault of the model is then planted alone and every test run over 4,096 words, and the run must fail with the fault named:

| Fault | Named by |
|---|---|
| each DQ line stuck at 0 and at 1, DQ 0-1, 7-8, 15-16 and 30-31 shorted | `mt_dq_lanes` equal to the lines, first error in the DQ walks, no address line named |
| each of A0 to A12, BA0 and BA1 stuck at 0 and at 1, A0-A1, A8-A9, A11-A12, A12-BA0 and BA0-BA1 shorted | `mt_address_lanes` equal to the bits the lines carry, at least those bits for a bank line |
| each DQM line stuck at 0 and at 1 | `mt_dqm_lanes` equal to the lane, `mt_dq_lanes` within its byte, no address line named, and for a line that masks nothing the DQ walks passing |
| one flipped cell inside the range | `mt_first_address`, the one bit in expected XOR read and in `mt_dq_lanes`, 2 errors, first error in the random fill |

A3 to A8 carry a column and a row bit, and A0 to A2 only a row bit, because every column command starts a BL=8 burst on a multiple of eight columns and a fault on A0 to A2 only turns the order of the burst, which the read turns back. A run with a DQ or DQM fault must cause no SDRAM timing violation. An address fault can, because the part then sees another bank or row than the controller. A line that masks always must leave the DQ walks passing on its byte as well, as the fault table of SDRAM controller and speed bridge, Memory test gives it. That check fails, because a DQM line held high also masks the read data of its byte. The case also gives a second start during a run, which must be ignored, runs with seed 0, leaves the mode in mid-run, which must show aborted and neither done nor pass, resets the SDRAM domain in a run, which must clear MEMTEST_STATUS and the report, and requires the refresh interval to hold through every run.

`--memtest-entry` enters the memory test mode from continuous mode during a read-back of the held frame, in mid-write, in mid-read and with a marked grant in flight, and from clip replay with a clip read-back running. The bench pulses `mt_start` in the cycle after the mode arrives and again 20 cycles later, and keeps every command at the pins. Until the last of the writer, the reader and the read-back has ended at the slot manager, every WRITE must land in the writer's slot and every READ in the reader's or the read-back's, no mode register set may come, and `mt_status` must show waiting and not ready. Ready must follow one cycle after STORE_STATUS shows the last end, two cycles after its end pulse, a start given during the wait must be kept, and the run must then pass. The frame under read and the read-back must end whole, HOLD_STATUS must show the hold lost, and the clip must be invalid. Leaving for continuous mode must load the mode register before the first transfer taken after the change (commands within 96 cycles of it may belong to a transfer taken before), and deliver the next frame whole with the restart bit. Leaving for clip replay must replay nothing, and a CLIP_READ of the lost clip must be refused 6. A last entry is left again while a started run still waits for the reader, which must end the run with aborted and move nothing on the bus.

`--pin-steps` records a clip, steps the pin clock five times in idle, once with the part 20 us in self-refresh, and then replays the clip whole. Each step must find the part in self-refresh at `pin_step_ack`, and `pin_step_ack` must fall only after the part has left it and taken a mode register set with CL 3. The handshake must take at most 99 cycles to enter and 42 to leave, counted from the first edge after the synchronizer, as SDRAM controller and speed bridge, Pin clock steps gives them. Entry takes 22 cycles when no transfer runs, and more when a refresh is running as the request comes. A step given with no handshake must be seen to fail. An SDRAM-domain reset in self-refresh must initialize the part again legally, and a request held high across such a reset must be answered in self-refresh once the initialization has ended. Two sweeps of 12 steps follow in the memory test mode, with the read capture failing outside steps 3 to 8. The second takes a stray CL 2 mode register set in self-refresh and again after the exit at failing step 1, and after the exit at passing step 6. Both sweeps must pass exactly steps 3 to 8 and choose step 5, the centre of the widest run.

`make sdram-test-full-array` runs every test over all 16,777,216 words, outside CI, and prints the cycles, the simulated time and the wall time.

`make sdram-negative-memtest` builds nine copies with one rule broken, and requires each run to fail with a named check: no mode register reload at the start of a run, `pin_step_ack` before the part is in self-refresh, a short tXSR, the engine ready without its wait, the wait blind to a read-back of the held frame, a marked read held after the entry, the clip kept at the entry, `mt_dq_lanes` taken from the last error alone, and the engine ranked above refresh.

## SDRAM model: self-refresh, steps and faults

The model enters self-refresh on a REF with CKE taken low, and checks every bank idle after tRP, tRFC since the last REF and no burst in progress. CKE must stay low for tRAS, and only NOP or DESELECT may follow CKE high for tXSR (75 ns, assumed). Self-refresh counts as refreshing, so the refresh interval runs from the exit. CKE low outside self-refresh after the initialization is a violation. `clock_step()` is a violation outside self-refresh, and so is CKE high on the first edge after a step. A controller reset in self-refresh leaves the part there until CKE rises, so that the initialization from self-refresh is checked too. The power-up wait before the first PRE all of an initialization runs from the later of that rise, the controller reset and the last stop of the clock, where a gap of more than two clock periods between edges counts as a stop. `sdram_model_test` requires a PRE all to be reported after 50 us of CKE high that followed 100 us of CKE low, 20 us after a clock stop of 100 us, and 97.5 us after CKE rose from self-refresh, and to be accepted after 100 us.

`plant()` sets one fault, `clear_fault()` removes it, and `SdramFault::name()` prints it. Address faults reach the row of an ACT, the column of a READ or WRITE and the bank of every bank command. The mode register set and the precharge-all bit are taken as driven, so that the part stays in its BL=8 CL=3 mode. On a board a stuck A0 to A9 would also change the mode register. `take_stray_mode_register()` loads the CAS latency of a value as a mode register set that no command asked for, and `capture_fails` returns noise on every read.

Note that the top-level bench must not take a CKE fall inside `self_refresh_command()` as a controller reset.
