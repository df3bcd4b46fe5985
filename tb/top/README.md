# Top-level testbench

The testbench drives `bvm_fpga` in Verilator with the five clocks, the PLL lock inputs and the board reset, and connects the three bus-functional models in `tb/bfm/`: the BT.1120 receiver on the video pins, the SDR SDRAM on the memory pins and the FT600 chip with its host on the USB pins. The host does everything through the FT600. It programs the FPGA and block registers, turns on continuous mode and keeps issuing RESULT_READ while frames run, under random TXE# and RXF# back-pressure.

The fixed-point model in `model/` is linked in and runs beside the design. Every transfer on the block's pixel port, and every block reset, is taken from the `mon_` outputs and fed to the model, so the model sees exactly what the block saw. The one exception is the chain restart bit (`pix_restart`), which the testbench never reads from the design. It derives the bit of every frame start from the frames it sent and the frame-store rules, and gives the model that (see Chain restart). Each record the host receives must equal the model's next record word for word.

## Scheduler

Each clock has its own period in picoseconds, and the scheduler always takes the earliest edge. At a rising edge the models on that clock first sample the design's outputs, then the clock rises and the design is evaluated, then the models drive their new inputs and the design is evaluated again. The video clock takes its period from the receiver model at every edge, so it can drift, change frequency and stop.

| Clock | Period | Model on it |
|---|---|---|
| `clk_ref` | 40 ns | none |
| `clk_video` | 6.734 ns, from the receiver | BT.1120 receiver |
| `clk_sdram` | 7.5 ns | SDRAM, with its timing checks |
| `clk_core` | 20 ns | pixel port monitor and model |
| `clk_usb` | 10 ns | FT600 chip and host |
| `usb_clk` | the edges of `clk_usb` | none (the FT600 clock pin, into the USB clock monitor) |

`usb_clk` stands for the FT600's own clock, which feeds the USB PLL that makes `clk_usb`. It normally has exactly the edges of `clk_usb`. When the testbench stops the FT600 clock, `usb_clk` holds its level and the FT600 model is neither sampled nor driven, so TXE#, RXF# and the data pins keep the levels of the last edge. `clk_usb` then runs on until the case stops it with the PLL lock, as the PLL does after its input stops.

The CI frames are 240 x 240 in 276 x 252 clocks (468 us a frame), so the block processes one frame every 1.4 ms. The design keeps its board figures for the SDRAM power-up wait, the video hold and the reset hold. Every flop and memory starts at zero, as after FPGA configuration, and Verilator's two-state simulation cannot show unknown values, so the four-state Icarus run is the place for those.

## Checks

| Check | Rule |
|---|---|
| Records | Every record the host receives equals the model's next record. A record is missing only where a core reset cut it or stopped it before it started. A frame record must also match a fresh model run with the parameters of the generation it names. |
| Data path | Every frame that reaches the block whole equals a frame that the receiver sent, in capture order. Two frames with no fault, reset or mode change between them are a multiple of three source frames apart. No pixel may arrive outside a frame, and a frame is cut only by an abort or a core reset. Each frame is taken at the size of the source frame that its first pixel names, so that the feed can change size between frames. A frame reaches the block only after the receiver has sent all of it. Continuous-mode frames carry attempt 0 and a slot from 20 to 23, and clip frames an attempt from 1, hold number 0 and a slot below 20, where slots of one attempt hold consecutive source frames. |
| Host view | The FT600 model speaks host protocol version 2: a check word on every command, the response check words, the e word and the acknowledgement of the last record received whole, with copies dropped by their sequence numbers. Sequence numbers start at 0 under every board epoch and run on, except for one gap for each record that a core reset cut while the block was writing it. A record that a USB link loss cut is sent again whole as the first record after the link returns and kept once (see Link loss). |
| SDRAM | The model reports every timing, initialization and bus violation, and any one fails the case. Every SDRAM-domain reset (`rst_sdram` of `bvm_fpga`, made public by `tb/top/probe.vlt`) restarts the model's initialization check, and a falling edge of `pll_sys_phase_step` steps the model's pin clock, which the part must be in self-refresh for. The model's power-up wait before the first PRE all runs from the rise of CKE and starts again after a stopped clock. CKE must be low at the pins from the second `clk_sdram` edge of every SDRAM-domain reset, because the pin register clears synchronously at the first edge that sees the reset, and must stay low for at least 2 us after the end of it and after the end of the board reset (Clock plan, SDRAM pin clock steps). A rise that comes sooner fails the case with the time measured from the end of the reset. |
| Frame store | The slot manager's writer and reader must never hold the same slot, sampled at every `clk_sdram` edge. When STORE_STATUS first shows a complete clip, slots 0 to 19 in the SDRAM model must hold 20 consecutive whole source frames, all captured after the last fault. Clip frames reach the block in slot order, every attempt starting at slot 0, and slot 0 again after a MODE write. An attempt never reaches the block after a newer one. The first frame of a new attempt must begin at the receiver no earlier than 4,500 core cycles before the last pixel of the old slot that was under read, which allows for the pixel FIFO (3,072 pixels) and a backlog in the capture FIFO. |
| Chain restart | The restart flag (w2 bit 5) of every record equals the one derived at its frame start, and no frame start may be undecidable (see Chain restart). |
| Persistence | Every count of every map record follows the rule of the Persistence chain section of the specification: 0 where max_vis is below PERSIST_THRESHOLD, otherwise 1 on a restarted frame and the previous frame's count plus one (held at 255) when the host has that frame's map record. No count exceeds the chain length that the testbench counts, and with a threshold of 0 every count equals it. |
| Held frames | See Held frames below. |
| Surviving registers | A core reset that the reset sequencer asserts must find the write enable of every register that outlives it already low, both in the `clk_core` cycle in which `rst_core` asserts and in the cycle before it, so that no edge next to the assertion can take a torn value. The enables are sampled after every `clk_core` edge and compared at the `clk_ref` edge that asserts `rst_core`. They are `start` and `write_data` of the result FIFO, which write `wr_ptr`, `pub_end`, `sequence_count` and the bank RAMs, and the `crc_write` and `hold_scored` inputs of the FPGA registers, which write the input CRC table, HOLD_CRC, HOLD_INFO and their valid bits. A core reset that comes with the board reset is not checked, because the board reset clears these registers too. A core reset that asserts at any other edge fails the case, because the enables cannot then be judged. |
| Registers | Block registers are compared with the model. A counter must lie between the model's values at the start and at the end of the access. STATUS bit 10 must be set in the first 10,000 cycles after a block reset, while the block fills its contrast tables. FPGA registers must read back what was written, DOMAIN_STATUS must read 0x8 and SOFT_RESET 0 when idle, and VIDEO_STATUS and VIDEO_ABORTS must show the faults of the case. PROTOCOL_VERSION must read 2. Unmapped addresses and read-only registers must answer with status 1, and an unknown op, sent alone, with status 3 and a good check word, after which the next command is served once RXF# has been high. |

The testbench also watches the block's own reset, APB and result ports, the slot manager's held slots and its out slot, the USB bridge's resets, register requests and first-word confirmation, the FT600 clock monitor's verdict and the write enables of the registers that survive a core reset through public signals (`tb/top/probe.vlt`). It uses them to count whole records written before a core reset, to find a record cut by the reset, to check that no APB access reaches the block in reset, to aim accesses and resets in time, and to judge the link-loss cases.

## Chain restart

Every source frame carries its number, modulo 1,000 and plus 8, in its first pixel, so the testbench names the source frame of every frame start at the block as it arrives, and checks the name against the whole frame at its end. At each frame start it derives two things.

The speed bridge's restart bit follows the restart rule of the slot manager in the Frame store protocol document. A clip frame restarts at slot 0, and a later slot continues only after the slot before it of the same attempt. A continuous frame continues only after the frame three source frames before it, with no capture cut planned in the frames between, no SDRAM-domain or board reset since that frame's start at the block, and no MODE write that left continuous mode between the two stores. The testbench records the core cycles between which it issued each MODE and SOFT_RESET write and had its answer, plus 200, and takes the slot manager's decision on a frame as falling within 1,000 core cycles of the frame's first active line at the receiver. An event whose window overlaps the decision on either frame, where the frame-store rules cannot settle the order, leaves the bit undecided.

The block's own causes come from the port and from the host's CONTROL, COMMIT and FORMAT writes: a block reset, a frame discarded by an abort, a broken line or CONTROL.enable cleared inside it, a start dropped while CONTROL.enable is 0, and an armed commit, which the next frame taken applies. A CONTROL write that changes enable or a COMMIT write with a frame start between its issue and its answer is undecidable, because neither the testbench nor the model then knows which side of the write the start fell on.

The expected flag is set where either side gives 1 and clear where both give 0. Any other frame start that the block takes fails the case with `undecidable restart`, and the cases are built so that none arises. The model gets the derived restart bit with each frame start, or 0 where it is undecided and the block restarts anyway, so that the model's own block-side rule is still compared.

## Cases

| Case | What happens |
|---|---|
| `smoke` | three processed frames |
| `stalls` | heavy TXE# and RXF# back-pressure, short RESULT_READs, host stops reading for 3 ms |
| `drift` | video clock drifting within 0.4% |
| `sync_error`, `line_length` | an uncorrectable SAV or a line 3 samples short in the middle of a stored frame |
| `clock_stop`, `clock_wrong_rate`, `receiver_lock_drop` | the receiver clock stops for 60 us (with PLL lock lost), runs 5% fast for 60 us, or the lock pin drops for 30 us, in the middle of a stored frame |
| `core_reset_mid_frame` | SOFT_RESET of the core domain while the block is in row 120 |
| `sdram_reset_mid_frame` | SOFT_RESET of the SDRAM domain while the block reads a frame and capture writes one, both between rows 60 and 180 |
| `core_reset_mid_record` | a core reset aimed at the middle of a record, with a RESULT_READ right behind it |
| `core_reset_at_record_start`, `core_reset_at_record_end` | core resets aimed at the cycle in which the block offers the first or the last word of a frame record, asserted one cycle before that cycle, in it, and one and two cycles after it (see Aimed core resets) |
| `sdram_reset_keeps_mode` | change to 288 x 240, then an SDRAM reset and a video reset alone |
| `video_format_mid_read` | 240 x 240 in 260 x 250 clocks. VIDEO_FORMAT is written to 288 x 256 with the block in row 30 and the feed kept at 240 x 240, written back 1 ms later, and followed by MODE 0 and, 300 us later, MODE 1. The frame under read must end at its own size or be cut by an abort. At least three frames must be scored in the next 6 ms, with FRAMES_READ advancing and STORE_STATUS showing the reader idle between frames |
| `format_change_mid_frame` | 240 x 240 in 260 x 250 clocks. VIDEO_FORMAT, VIDEO_TIMING, FORMAT and COMMIT for 288 x 256 in 310 x 262 are written with capture in row 60 or later of a stored frame and the reader still in the frame before it, and the feed changes at the next frame boundary. The stored frame must reach the block whole at 240 x 240 and be discarded there (FORMAT_ERRORS + 1). The first frame record at 288 x 256 must arrive within 3.87 ms of the writes, and the next one three frames later |
| `table_load_spans_frame` | a contrast table load of 1,024 single writes across a frame start, then COMMIT and a refused write while it is pending |
| `first_cycle_access` | a read during a core reset (status 2), and held reads released so that they reach the block as soon as possible after the reset |
| `clip_record_replay` | clip record with a replay count of 1, until all 20 slots have reached the block |
| `cex_new_attempt_overruns_reader` | MODE written to idle and back to clip record while the block reads slot 0 |
| `cex_lost_frame_restarts_recording` | the receiver clock stops for 60 us in the blanking after a recorded frame, once three slots are recorded |
| `cex_ring_writer_avoids_reader` | continuous mode with `clk_core` at 16.7 MHz, so that the reader holds a ring slot while two frames are stored |
| `cex_new_attempt_ignores_request` | clip record entered while the reader is idle with its request raised |
| `cex_stale_read_keeps_replay` | MODE written to clip replay while the block reads a slot past 0 of a complete clip |
| `model_grant_crosses_abort` | the reader takes slot 0 about 13 lines before a sync error cuts the frame going to slot 1 |
| `model_attempt_wrap_stale_done` | 255 changes between clip replay and clip record while the writer holds slot 0, so that the attempt number wraps back to the held frame's |
| `finding8_abort_at_clip_frame_7` | a sync error in frame 7 of a clip recording |
| `finding8_video_loss_with_replay` | with the replay running, the receiver clock stops for 3 ms between recorded frames, and later for 60 us inside a recorded frame |
| `usb_clock_loss` | with four clip slots recorded and the replay running, the FT600 clock and `clk_usb` stop together and the USB PLL lock drops for 1 ms while the block is in row 90 and the host is 1 to 27 words into a record, chosen by the seed (6 with seed 1) |
| `usb_clock_loss_record_tail` | the same four times in one run, with the host 1, 21 and 41 words into a 42-word record and 2 words (the frame word) into the record after a whole one |
| `usb_clock_runout` | in continuous mode, the FT600 clock stops while `clk_usb` runs on for 20 us, then the lock drops and `clk_usb` stops for 60 us. Eight cuts: the host 1, 21 and 41 words into a record, right after a record's last word with TXE# low, 2 words into the record after a whole one, RXF# low with a register write's command word on the data pins, on the edge that took a register write's last word, and once more after a record's last word with the lock kept high for the whole outage |
| `usb_glitch_commands` | the FT600 clock stops for 3, 5 and 20 cycles while `clk_usb` runs on and the USB PLL keeps its lock, each time with RD# low while the bridge reads six queued REG_WRITEs to PROBE_SELECT (after 6, 9 and 14 of the 24 words) |
| `usb_glitch_records_short`, `usb_glitch_records_long` | the same stops, of 3 and 5 cycles or of 20 cycles, while the bridge sends a RESULT_READ: right after a record's last word with TXE# low, after a record's first word, 21 words into a record and 38 words into a 42-word record |
| `usb_lock_loss_mid_command` | the USB PLL lock drops for 2 us, with the FT600 clock and `clk_usb` running, after the bridge has read two words of a REG_WRITE. The first write is 0x00102001 to 0x0020, followed by a REG_READ of 0x0010 (design review L6), and the second is 0x00342001 to PROBE_SELECT |
| `usb_board_reset_mid_command` | the board reset button is held for 10 us after the bridge has read two words of a REG_WRITE of 0x00342001 to PROBE_SELECT, and the host then programs the design again |
| `trace_capture` | three trace captures read through the FT600, each compared word for word with the block's debug port as the testbench recorded it: a level match at a known pixel that wraps the memory, a software trigger before the pre-trigger count fills, and an edge match armed twice (see Trace buffer in the documents) |
| `full_hd` | 1920 x 1080 in 2200 x 1125, two processed frames, outside CI |
| `clip_attempt_survives_resets` | clip record, an SDRAM reset in mid-recording, a core reset with the block in row 120, and an SDRAM reset of the complete clip. The records after each SDRAM reset must name attempts above every one before it, and the core reset must leave the attempt as it was (about 21 s of wall time) |
| `clip_full_hd` | 1920 x 1080 at 60 Hz, a clip recorded with a replay count of 2, so that one pass overlaps the recording and one replays the stored clip, with SDRAM occupancy and replay rate, outside CI (`make top-test-clip`). The second pass must send the records of the first again, word for word but for the frame number |
| `restart_continuous_skip` | continuous mode with a threshold of 0, `clk_core` at 16.7 MHz until the reader takes a frame six source frames after the last, then at 50 MHz again. The frame after the skip restarts from the speed bridge alone, and the next two count 2 and 3 |
| `restart_continuous_abort` | a sync error in a stored frame. The next frame start is stored and restarts, and the one three frames later continues the chain |
| `restart_clip_two_passes` | clip record with a replay count of 2 and a threshold of 0. Slot k counts k + 1 in both passes, and the second pass repeats the records of the first |
| `restart_new_attempt_after_abort` | a sync error in frame 3 of a recording with the replay running. Slot 0 of the new attempt restarts and slots 1 and 2 continue |
| `restart_resets_mid_frame` | a core reset and then an SDRAM-domain reset, each with the block in mid-frame. The first frame scored after each restarts, and the next two continue |
| `finding11_disabled_continuous_frame` | CONTROL.enable cleared between two continuous frames and set again after the next one has passed whole. The speed bridge sends the frame after it as the next stored frame, and the block must restart the chain |
| `finding11_disabled_pass_boundary` | clip record with a replay count of 1. After the pass, CONTROL.enable is cleared and MODE raises the count to 2, so that slot 0 of the second pass is dropped, and enable is set again in its row 60. Slot 1 comes as the next slot and must restart |

In the fault cases the fault is placed in a frame that continuous mode will store, and that frame must never reach the block. During a clock fault VIDEO_STATUS must show bit 0 with bit 8 clear, and DOMAIN_STATUS must show the video domain in reset. After a core reset the host writes CONTROL and FORMAT again and commits, because the reset returns the block's FORMAT to 1920 x 1080.

### Aimed core resets

Zero-delay simulation never shows a torn register, so the Surviving registers check judges the enables instead, and the `core_reset_at_record_` cases place the reset where those enables are busy. The records of a frame start once every scale has ended its pooling, on a phase of the scale clocks, so the first record does not keep a fixed distance from the frame's last pixel. The frame record does follow the frame's first record at a fixed distance, 527 core cycles to its first word and 543 to its last at 240 x 240. Each case measures that distance on two frames, and the time from a released SOFT_RESET write to the block reset on a calibration reset.

At the testbench's clock ratio, with `clk_ref` at exactly two `clk_core` periods, a SOFT_RESET write asserts `rst_core` only in every fourth core cycle, so a reset cannot meet every cycle of a record unaided. Before each aimed reset the case therefore slows `clk_core` by up to three whole cycles against the other clocks, spread over at most 400 cycles, so that one of those cycles falls on the target. It learns from every reset which cycles the reset can assert in and the bounds of the latency. Each offset must be met within eight attempts, and with seeds 1, 2 and 3 every one is met at the first try. Note that an offset is counted from the cycle in which the block offers the word, whether or not the design then takes it.

## Clip read-back

The read-back cases record a clip of self-addressed frames, in which every 32-bit word carries {frame id, word address} as three luma codes (Clip read-back, Word encoding of test frames). The frame id is the source frame number modulo 128, so in these cases the testbench keeps only the last 120 source frames, and it names a frame start by the id in word 0 of the slot under read, because the first pixel of every self-addressed frame is 64. When the clip is complete, the testbench takes the source frame of every slot from the SDRAM model and requires 20 consecutive frames. Every word that a CLIP_READ answer brings is then checked against the word that its source frame and address give, and words beyond the frame against the SDRAM model. The FT600 model checks the framing, the chunk fields and every check word, and the host keeps chunks as the Host protocol document describes (`ClipTransfer` in `tb/bfm/ft600_host.h`).

| Case | What happens |
|---|---|
| `readback_whole_and_partial` | the whole frames of slots 0 and 19, 700 words of slot 7 across a chunk end, 2 words across a chunk end, and all 691,200 words of slot 3 |
| `readback_limits` | counts of 0 and 1, the last word, a range that ends at the slot end, count 0 at offset 691,200, count 513, then status 8 for one word beyond the end, a count of 691,201, an offset at the end, offset and count of 0xFFFFF, and a reserved bit in a2 and in a4. A read of one word and FPGA_ID must follow correctly |
| `readback_refusals` | status 6 with no clip (also with the slot and range beyond), status 5 during the recording (also with the slot or range beyond), status 7 for slots 24, 0x20, 0x100 and 0xFFFF and for a slot and range beyond, status 8 for a range beyond slot 19, status 9 for ring slots 20, 22 and 23 with nothing held (before the clip, during the recording and after it, also with the range beyond), then grants in idle and continuous mode |
| `readback_during_replay` | a whole frame of slot 4 read back while the replay sends slot 4 to the block |
| `cex_readback_granted_while_recording` | during a second recording, slots 0, 1 and 19 are refused with 5 once the new attempt has written slots 0 and 1 |
| `cex_readback_request_delays_recording` | the host sends CLIP_READ without a pause during clip record. Every request is refused with 5 until the clip is complete, which must happen within 40 frames |
| `cex_readback_record_entry_waits` | in continuous mode, a whole-frame CLIP_READ, a MODE write to clip record and another CLIP_READ in one packet. The second read-back must be refused with 5, and the new attempt must complete |
| `finding13_sdram_reset_after_one`, `finding13_sdram_reset_after_two` | one or two read-backs in continuous mode, an SDRAM-domain reset, two requests that must each get status 6 with their own tag, then a new clip read back slot by slot |
| `finding13_link_reset_phases` | a USB PLL lock loss of 2 us with the CLIP_READ half read, with the request toggle in flight, with the request taken but no header at the host, and with the answer streaming. After each, the same and a different read-back, and at the end clip record must complete a new attempt |
| `finding12_usb_clock_loss_mid_answer` | the FT600 clock and `clk_usb` stop for 100 us inside a chunk and again right after a chunk's check word. The host keeps the good chunks, asks again from the first missing offset and must get every word of the frame |
| `finding12_board_reset_mid_answer` | the board reset button is pressed 7,000 words into an answer. The chunks kept must be correct, and the request from the first missing offset must be refused with 6, because the reset drops the clip |

The bridge serves one command at a time, so the host cannot write MODE, or read STORE_STATUS, while a read-back holds the clip. Every command queued behind a CLIP_READ is read only after the end word, by which time the reader has put its last word in the read-back FIFO and let go. An entry into clip record that waits for a read-back, the state that `readback_record_entry_status` of the Frame store protocol document describes, therefore cannot be reached at top level, and the same holds for `cex_readback_hold_across_mode_change`, `readback_grant_beside_record_entry` and `readback_end_beside_record_entry`. These are covered in the slot manager's unit testbench. `cex_readback_sdram_reset_drops_hold` is the pair of `finding13_sdram_reset_` cases at top level, where the reset also comes after the answer has ended.

### Pipe transport and sign-off

In the pipe cases the FT600 model serves another host through two named pipes, with 16-bit words in little-endian order as the host tool's `FileTransport` expects. The testbench reads the host's pipe every 32 `clk_usb` cycles, passes every whole command to the FT600 model with its own tag, and writes every word that the bridge sends into the other pipe. The model parses and checks the answers as for its own commands, so register accesses are compared with the model, records with the model's records and read-back words with the SDRAM model. A COMMIT or CONTROL write, and every command behind it, is held until the block is inside a frame, so that the frame it applies to is known. The case ends when the host closes its pipe or after `--usb-cycle-limit` cycles. It then prints a `figure clip_read` line for every CLIP_READ answer with its `clk_usb` cycles, and `figure readback_rate`, because the host tool cannot count cycles through a pipe. Afterwards the testbench itself reads slot 5 back beside an endless replay and prints `figure readback_beside_replay` with the SDRAM occupancy.

`tb/top/run_signoff.sh` starts the testbench case and `python3 -m bvm_host signoff` side by side. A run passes only if the testbench passes and the sign-off reports `verdicts: agree 20`. The run with `--block-read-fault 7` corrupts bit 0 of word 1000 of slot 7 on the block reader's reads only, as the SDRAM model tells from the controller's command and transfer kind (`tb/top/probe.vlt`). The testbench takes that frame at the block as its source with that word changed, and the sign-off must report `agree 19, input mismatch 1` with the mismatch in slot 7.

`tb/top/run_session.sh` runs the `session_pipe` case beside `python3 -m bvm_host session`, which holds frames in continuous mode, reads each held slot back and checks its records with the model. The testbench checks every record that the host receives, as in the other cases, and every CLIP_READ answer against the SDRAM model as the answer ends, while the slot is still held. After the host has closed its pipe, the testbench reads DROPPED_RECORDS and DROPPED_FRAMES, reads the remaining records itself, and prints `figure session` (frames whole at the block, frame and map records compared, frames with no compared frame record), `figure session_holds` (marked grants, holds held, scored and lost) and `figure session_drops`. In the session cases `--block-read-fault N` names the marked frame, counted from 1, rather than a slot. Bit 0 of the word in the middle of that frame is flipped on the block reader's reads only, from the frame's start at the block until it has left the block, because the reader runs ahead of the block by no more than the pixel FIFO. A run passes only if the testbench passes, at least three holds were marked and scored over at least nine frames, no record was lost or dropped, and the session reports every hold in agreement, or exactly one input mismatch on hold N with the fault.

### Link loss

When the FT600 clock stops, the host gives up the RESULT_READ in flight. Its whole records are checked against the model as usual. The record that the host had only partly received, counting a lone frame mark, must match the model's next record as far as it came. The next RESULT_READ starts from the oldest record that no acknowledgement has freed, so the first record that the host keeps after the link returns must be that record, whole and with the same sequence number. The records that the host already had come again too and are dropped as copies by the FT600 model. Any missing, extra or repeated record fails the record or sequence check. A board reset is the only link fault that loses records, and the host then sees a new epoch and sequence numbers from 0.

The host starts again 1 us after the lock has returned, with no command open, and follows the resync of the Host protocol document (`Bench::resync`). The same procedure runs after every board reset. The host forgets its open commands and its response parser (`abandon()` of the FT600 model, which keeps the acknowledgement state) but leaves the words that the FT600 already holds. It then sends the probe again after every 20 us without a whole answer, up to 40 times. The probe is the resend of the REG_READ or REG_WRITE whose response was lost, when the case names one, and otherwise a REG_READ_REPEAT of FPGA_ID with n = 1. At power-up the probe is a REG_READ_REPEAT of PROTOCOL_VERSION, which must read 2, followed by a REG_READ of FPGA_ID. The link reset is released only once the FT600 clock has run for 2,500 `clk_ref` cycles (100 us), and the bridge then drops whatever the FT600 holds, so 5 or 6 probes go unanswered at power-up and after a stopped FT600 clock. The host sends no RESULT_READ from the link loss until the probe is answered, and no word may reach it between the reset that cut its commands and the resync. `usb_clock_loss` then checks that a register read works, that DOMAIN_STATUS reads 0x8, that VIDEO_STATUS, VIDEO_ABORTS and the recording attempt are unchanged, that the frame in the block finished during the outage, and that the clip completes in the same attempt. Because the host cannot read DOMAIN_STATUS while the link is down, the testbench watches the resets themselves for the whole outage: the block reset (`mon_block_rst`), a CKE drop of the SDRAM controller and `vid_rst_n`, which follows the board reset. FT600 RESET# must stay high while the link is down.

`usb_clock_loss_record_tail` cuts the link four times in one run, 1, 21 and 41 words into a 42-word record and 2 words into the record after a whole one. Every cut record must come again.

`usb_clock_runout` stops the FT600 clock while `clk_usb` runs on, so that the bridge sees frozen TXE# and RXF# levels, which look like a bus that takes and gives a word in every cycle. After each cut the bridge's link reset must be seen within the 20 us run-out, and no register request may leave the bridge between the cut and the host's restart. The link must then return with no host action beyond starting again. FPGA_ID and DOMAIN_STATUS (0x8) must read correctly, and the block, the SDRAM controller and the board reset must be untouched. After each of the two register writes, PROBE_SELECT must still hold its old value, and in the cut with the lock kept the FT600 clock monitor must have reported the stopped clock. Two frame records must arrive between cuts, and every record cut must come again whole. The case takes about 27 s of wall time for 25 ms of simulated time.

A beat of the clock monitor reaches `clk_usb` up to 4 cycles after the divider steps, so a beat can still be on its way when the FT600 clock stops. The cuts at a first word, at a record end and on the taken register write are therefore aimed at a divider step, which the testbench reads from the monitor (`divider`). The write is aimed by timing a write of the unchanged value first, with RXF# gaps switched off.

### Short clock stops and resets in a command

The glitch cases stop the FT600 clock for a few cycles (`Bench::pause_ft600_clock`) while `clk_usb` runs on and the lock stays high, as a PLL that rides through a short stop does. The FT600 model is neither sampled nor driven in those cycles, so the bridge sees frozen TXE#, RXF# and data. Neither the host nor the FT600 model is told of the stop. The testbench gives up the open RESULT_READ at the first `clk_usb` edge of the link reset that follows, after the FT600 has taken the word that the bridge drove into that edge, and the host waits 30 us, its time-out, before the resync. Words that the frozen TXE# appeared to take are lost, so the frame that the host was receiving can have a hole and fail its check word. From the stop to the resync the FT600 model accepts a failed check, and the testbench compares the cut record with the model only in the words that came before the stop.

Every stop must be followed by a link reset within the 30 us. In `usb_glitch_commands` the writes that were answered must be the first ones of the batch, and PROBE_SELECT must then read a value of the batch no older than the last write answered, or its old value when none was answered. The testbench reads it past the model and then writes the last value again through the model, as a host that issues its commands again. In the record cases every record cut, after its first word, 21 words in or 38 words in, must come again whole and be kept once, and every record after it must match the model.

In `usb_lock_loss_mid_command` the cut write must get no answer. The resync's probe is the resend of the cut write, so PROBE_SELECT must then hold the value written, the read that follows must match the model, and the FT600 model must see no header that it did not expect. `usb_board_reset_mid_command` resends the cut write after the board reset, which clears the bridge's copy, so PROBE_SELECT must hold the value written once. The records must start again at sequence 0 once the host has programmed the design again. The board reset clears the result FIFO and the FPGA registers, so the testbench drops the records it still expected and starts its register mirror afresh when the button is released.

The FT600 model can raise RXF# between any two words, whereas the chip does so only between USB packets, and the host protocol keeps every command within one packet. The testbench therefore switches the model's RXF# gaps off from a link loss, a clock stop or a board reset until the probe has been answered, so that the bridge's drop after a reset cannot end inside a command. Note also that the host of `usb_glitch_commands` queues six writes and the FT600 model checks every response header against the oldest open command. The Host protocol document allows a response that a stop cut to take its last words from the next one, so a stop in the middle of the responses would fail this case although the design behaves as documented. With seed 1 no write of the batch is answered before the link reset at any of the three stops.

The `restart_` and `finding11_` cases set PERSIST_THRESHOLD to 0 with a commit, so that every count of a frame equals its chain length, and each checks the derived restart, the chain length and the received flag of the frames around its event. Clip frames reach the block about 5,650 core cycles apart, because the next start waits at the block's barrier. Clearing CONTROL.enable there releases the waiting start in the same cycle, since pix_ready is high while the block is disabled, so that start always falls between the write's issue and its answer and cannot be ordered. `finding11_disabled_pass_boundary` therefore ends the first pass with the replay count, clears enable while no start waits, and starts the second pass with a higher count.

The three counterexamples of the chain restart rule that the Murphi model finds on planted bugs are repeated at top level as far as the top level can aim them. A skipped ring frame is `restart_continuous_skip`, and a write cut while the frame before it is under read (the cut after the grant) is `restart_continuous_abort`. A cut between a frame's store and its grant needs the reader to lag by one stored frame at the moment of the cut, which the top level cannot aim, so that order is tested only in the slot manager's unit testbench (`cex_restart_cut_before_grant`, beside `cex_restart_cut_after_grant`).

The `cex_` and `model_` cases repeat, through the whole design, the counterexamples that the Murphi model of the frame store found and the cases named after them in the slot manager's unit testbench. The two `finding8_` cases are the tests of finding 8 of the design review. The clip cases record with a replay count of 0, so the replay keeps running. Each case takes 3 to 16 s of wall time, so all of them run in CI. Note that MODE 0 stops capture and aborts the frame in progress (cause 10), so the wrap case steps the attempt by changes between clip replay and clip record instead. The top level cannot aim a grant at the cycle of an abort, so `model_grant_crosses_abort` places the abort as close to the grant as the writer allows, in the second row of the next frame.

## Result polls and the room of the result FIFO

`Bench::set_poll_interval` makes the host poll with RESULT_READ at a fixed interval instead of whenever the link is idle. At full size the first poll after each burst of records is issued 1 us after the burst's first record has ended on the block's result port, so that the rest of the burst waits a whole interval to be sent and another to be acknowledged, which is the worst case of Host protocol, Acknowledgement delay. Each poll asks for 4,096 words, the least that the document allows, so a 1080p burst takes two of them. Between polls the host reads slots back in requests of 65,536 words, one at a time, and every word is compared with the SDRAM model. A poll is queued behind the read-back in flight.

| Case | What happens |
|---|---|
| `finding20_continuous_full` | 1920 x 1080 in continuous mode, a held frame read back over and over between polls, for 8 frame records. DROPPED_RECORDS must read 0, and the `figure finding20` line gives the polls, the largest interval, the read-back words and the least room (`res_space`) seen |
| `finding20_replay_full` | the same in clip record and then endless clip replay, with the 20 clip slots read back in turn |
| `finding20_polls_small` | the continuous case at 240 x 240 in CI, 40 frame records with polls every 20 ms and no alignment to the bursts, because the CI frames come every 1.4 ms |
| `finding20_stalled_host` | the host stops polling for 130 ms, past the room of the FIFO, then reads 150 words a millisecond for 25 ms and then as usual. DROPPED_RECORDS must equal the records of the model's stream that the host never saw, with no sequence gap, and at least one frame record must flag dropped map records |

While drops are allowed (`Bench::allow_drops`), a record that the host receives is matched with the model's stream by its type, scale and frame number. The model's records before it, of its own frame or of an earlier one, are taken as dropped by the block, and a frame record is compared with the model's after the map scales dropped from its frame have been set in its flags (w2 bits 4:0). DROPPED_RECORDS is then not compared with the model's counter.

## Unattended session

`session_soak` runs the host tool's `session` through the pipe transport, at 240 x 240, while the testbench draws faults at random, 3 to 9 ms apart, in rounds that hold three FT600 clock stops of 1 to 20 cycles and one each of 50 us of one-cycle TXE# pulses, a USB PLL lock drop of 2 us, a core reset, a board reset of 10 us and a sync error in a stored frame. They begin once the session has sent its first RESULT_READ. The core reset is a SOFT_RESET write of the testbench itself, sent while the host has no command open and the block is inside a frame, and the words of its response are not passed on. None of the faults is told to the host, which must find each one from its check words, time-outs, epochs and RESET_COUNTS.

The FT600 model parses every relayed command and response as for the testbench's own, so records are compared with the model, register reads with the model and the register mirror, and read-back words with the SDRAM model. It takes a failed check word or lost framing as the outcome of a fault. A resync probe or a resend from the host means that every earlier command has ended or was cut, so the testbench then gives up the commands still open, checks the whole records of a cut RESULT_READ and requires the record that it had in part to come again. A relayed REG_READ or REG_WRITE equal to the last one made is answered from the bridge's copy and is not applied to the model again. The resend of a command whose response was lost is checked over the window from its first send, because the bridge may answer it from the copy that the first send made.

`--records-out PATH` writes the records that the host received through the pipe, one JSON object a line, and `compare_session_log.py` requires the session log to hold exactly these records, in order. `run_session.sh` passes a `soak` run only if the testbench passes, the log matches, the session scored the frames asked for and it exited with 0, and a `drop` run (`--plant soak_drop`) only if the session exited with 1 and reported the dropped records. In the `drop` run the testbench draws no fault and, 20 ms into the session, takes the acknowledgement out of every RESULT_READ of the host for 150 ms, so that nothing is freed and the block drops records. A board reset in that time would empty the result FIFO and hide the drop.

## Held frames

The testbench derives the outcome of every hold from its own HOLD_REQUEST writes, the frames it sent and the rules of Held frames in the Frame store protocol document, never from HOLD_STATUS, HOLD_INFO or a probe. It follows the manager's side (level, number served, armed number, marked grant, held frame, read-back of the held slot and out slot) and the core side (HOLD_INFO and the frame behind HOLD_CRC) as two lists of states, each of which begins somewhere between two known core cycles.

| Event | Core cycles in which the testbench places it |
|---|---|
| HOLD_REQUEST write | from its issue to 200 cycles after its answer |
| Ring grant | from the later of the frame's end at the receiver and the point at which the block reached the last 4,096 pixels of the frame before it (or a core reset after that frame's start), to the frame's first pixel at the block |
| End of a marked read (`rd_done`) | from the block's pixel N - 4,096 of the marked frame to its pixel N - 1,024 |
| Marked read cut by a core reset | at the reset, when the block has taken fewer than N - 4,096 pixels of the frame |
| SDRAM-domain reset | from the SOFT_RESET write's issue to 200 cycles after its answer. The level counts as delivered again once DOMAIN_STATUS shows the SDRAM initialized |
| Read-back of the held slot | from the CLIP_READ's issue to its last word, or to the resync after a link loss |
| Frame record of a marked frame | at the cycle in which the block's own result port ends it (`res_valid`, `res_ready` and `res_eor`), named by the frame number in its word 1 |

The bound of 1,024 pixels assumes that the reader, which fills the 3,072-pixel FIFO 2.6 times as fast as the block empties it, has sent the frame's last word by then. A write or a reset that falls where the order of two events is open fails the case with `undecidable hold`, and the cases are built so that none does. Their HOLD_REQUEST writes are made with the block between row 20 and the row 60 before the end of a continuous frame, as COMMIT writes are, and each waits until the number is held or lost before the next.

| Check | Rule |
|---|---|
| Mark | w2 bits 14:13 of every record carry the derived number of its grant, and 0 for every other frame. Bits 12:8 carry the slot and bit 15 is 0. When the block starts a continuous frame, its slot must hold that source frame in the SDRAM model, and it must not be the derived out slot. |
| HOLD_STATUS | Every read equals a derived state that the read may have seen, with the snapshot up to 200 core cycles old. While a number is armed, a marked grant that has not yet reached the block is also accepted with its frame number and slot left open, and within the end of a marked read so is the held state. |
| HOLD_INFO, HOLD_CRC | Valid bit, number, slot and frame number as derived (the fields only when valid), and HOLD_CRC equal to the CRC-32 of the source frame's words. A valid bit seen before the port has ended the marked frame's record fails. A write whose window contains that end leaves both uncompared until a later write, and the log says so. |
| Frame numbers | Frame numbers run on with the source frames within one run, which an SDRAM-domain reset, a board reset or a planned disturbance starts afresh. The first number read in a run sets its base, and after a reset it must not exceed the frames begun since. |
| CLIP_READ of slots 20 to 23 | Status 0 for the derived held slot with its range inside, 8 with the range beyond, and 9 for every other slot of the four. |
| Verdict | The host works out each hold as the Interface document describes it (held or lost, HOLD_INFO valid with the same number and frame number, read-back CRC against HOLD_CRC, a model run on the read-back frame against the frame record and the max_vis of its map records), and its verdict must equal the derived one: agree for a frame held whose frame record reached the host, lost after an SDRAM-domain reset, and not scored otherwise. Every held frame that is read back must equal its source frame word for word. |
| Slot manager | The writer and the block reader never hold the out slot (`out_index`, sampled at every `clk_sdram` edge). |

| Case | What happens |
|---|---|
| `hold_three_in_a_row` | holds 1, 2 and 3 in continuous mode, each read back whole, signed off and released by the next |
| `finding15_readback_modes` | slots 23 and 20 refused with 9 before any hold, then the held slot read back whole with no clip, during a recording (after three slots) and with a clip kept. A ring slot not held is refused with 9 and a range beyond the held slot with 8. Hold 2 is written in clip replay and must stay armed until continuous mode returns |
| `finding16_level_changed_in_marked_read` | 2 written with the frame marked 1 in row 100: HOLD_STATUS must show the marked grant in flight with the level waiting, nothing is held under 1, and 2 marks and holds a later frame. Then 0 written while the frame marked 3 is read: nothing held or armed, and the slot of hold 2 stays spare |
| `finding17_core_reset_cuts_marked_frame` | holds 1, 0 and 1, with a core reset in row 236 of the second marked frame, after the reader has read it whole. It must be held, not scored and read back whole, no record of it may reach the host, and hold 2 must then agree |
| `finding17_core_reset_in_barrier` | a core reset aimed at the middle of the barrier of a marked frame, between its last pixel and its first record (2,543 core cycles after the last pixel with seed 1). Not scored, no record, then hold 2 agrees |
| `finding18_sdram_reset_mid_readback` | an SDRAM-domain reset after half of a held frame has been read back. The rest is refused with 9, HOLD_STATUS shows hold 1 lost with the out slot back at 23, and hold 2 holds a frame stored after the reset, read back whole |
| `hold_link_cut_mid_readback` | the FT600 clock and `clk_usb` stop for 100 us 9,000 words into the read-back of a held frame. The rest is asked for from the first missing offset, and the frame must then be whole and agree |
| `hold_long_continuous` | outside CI (`make top-test-long`). PERSIST_THRESHOLD 33, a clean stretch of 320 frame records with a hold every 25 in which the counts of the ramp blocks reach 255 and stay there, then random holds (plain, with a link cut in the read-back, with a core reset in the marked read, with an SDRAM-domain reset halfway through the read-back), sync errors, core and video resets and link cuts with a record on its way to the host, until 380 frame records and every kind of event. It prints the frames, restarts, holds and verdicts. With seed 1 it ends after 412 frame records with 17 restarts and 22 holds (agree 15, not scored 5, lost 2), in about 9 minutes |

The two `finding17_` cases and `hold_long_continuous` place their core resets by the block's rows, which the testbench watches on the pixel port.

## Memory test mode and clock phases

The testbench follows the dynamic phase ports of both PLLs (`pll_video_phase_*` and `pll_sys_phase_*`) at every `clk_ref` edge, under the assumptions of the Clock and reset plan, Run-time phase steps. A step is taken on the falling edge of PHASESTEP, PHASEDIR 0 moves the output one VCO phase later, and the offset counts modulo 32 for `clk_video` (PHASESEL 00) and modulo 48 for `clk_sdram_pin` (PHASESEL 01). A pulse with any other select, or a PHASESEL or PHASEDIR change while PHASESTEP is high, fails the case, and so does a step of `clk_sdram_pin` that does not find the SDRAM model in self-refresh. The cases compare PHASE_VIDEO and PHASE_SDRAM with this model.

The calibration cases place three windows from the seed, which the testbench prints only at the end. The SDRAM command lines, the bank address and A10 are never changed, because a mis-sampled command would stop the SDRAM model's protocol checks from judging the rest of the run.

| Window | Clock | Width | Outside it |
|---|---|---|---|
| SDRAM read | `clk_sdram_pin` | 7 to 13 steps | the model's read data is noise |
| SDRAM command | `clk_sdram_pin` | the read window and 2 steps on each side | the part takes row address bits 0, 2, 5 and 7 of every ACT and column bits 3 and 5 of every READ and WRITE inverted. At one step that the sweep meets before a passing one, it also takes a mode register set with CAS latency 2 (design review finding 24) |
| capture | `clk_video` | 8 to 16 steps, placed round the end of the period | bit 2 (P0) of the XYZ word of every timing code is inverted on both channels |

The memory test cases watch the controller's command and engine flag and the slot manager's writer, reader and read-back through `tb/top/probe.vlt`.

| Case | What happens |
|---|---|
| `memtest_entry_mid_write`, `memtest_entry_mid_read` | MODE 4 is written in continuous mode with the writer in row 100 or later of a frame, or with the reader in block row 60 to 149 and the writer idle, and a memory test run is started at once. No ACT, READ or WRITE of the engine may reach the controller while the writer, the reader or a read-back holds a slot, MEMTEST_STATUS must show waiting while they do, and the run must pass. The frame under read is scored, and after MODE 1 the first frame restarts its chain and two frames are scored. In `memtest_entry_mid_read` the SDRAM pin clock also moves 3 steps and back in the mode, with a run at step 3, and the model must count 6 steps, all in self-refresh |
| `memtest_entry_marked_grant` | the same with hold 1 marked on the frame under read. That frame is not held, HOLD_STATUS shows number 1 lost, and hold 2 written after the mode holds a frame |
| `memtest_entry_replay_readback` | clip replay with slot 4 under read and MODE 4 queued right behind a CLIP_READ of slot 9. The answer is whole and equals the slot, a CLIP_READ of slot 0 is then refused with status 6, STORE_STATUS shows no clip, and continuous mode scores two frames after the run. The bridge serves one command at a time, so the MODE write is taken only after the answer has ended, and the read-back reader has ended before that (34 us before with seed 1). A read-back that still runs at the entry is therefore left to the speed bridge unit bench |
| `capture_step_mode_entry` | PHASE_VIDEO is refused in continuous mode. In idle mode, from row 100 of a frame, `clk_video` moves 12 steps and MODE 1 is written during the move. The frame under way never reaches the block, FRAMES_DISCARDED reads 0, VIDEO_STATUS bit 6 stays clear, and the next frame restarts its chain. Phase writes are taken only while capture is disabled, so at the top level a step cannot reach a frame in capture, and the discard of such a frame is left to the capture unit bench |
| `sdram_reset_cuts_pin_step` | in idle mode, PHASE_SDRAM is written from 0 to 20, and SOFT_RESET 0x2 follows as soon as the SELF REFRESH command is at the pins. The reset must meet the part in self-refresh before the move has ended. CKE must then stay low for at least 2 us after the release and be high for at least 26,667 cycles before the PRE all of the new initialization. The move must end at step 20, a memory test run at that step must pass, and two frames are then scored in continuous mode, the first with its chain restarted. The `figure sdram_reset_cuts_pin_step` line gives both CKE times |
| `calibrate_pipe`, `calibrate_pipe_narrow` | the host tool's `calibrate` through the pipe transport (`run_calibrate.sh`) against the windows above. Each step chosen must lie within one step of its window's centre, both phase registers must agree with the PLL model, the SDRAM model must end with CAS latency 3, and two frames are then scored at the chosen phases. With a capture window of 3 steps, below the minimum of 4, the calibration must fail, and both phase registers and the PLL model must be back at offset 0 |
| `calibrate_pipe_full` | `calibrate_pipe` at 1920 x 1080 with the test of the whole array at the chosen step, outside CI (`make top-test-calibrate-full`) |

## Running

| Target | Result |
|---|---|
| `make top-test` | every CI case in its own process, ends with `N passed, N failed` |
| `make top-selftest` | ten runs of `smoke`, one of `cex_new_attempt_overruns_reader`, one of `usb_clock_loss`, one of `restart_clip_two_passes`, one of `readback_limits`, six of `hold_three_in_a_row`, one of `finding15_readback_modes`, one of `finding18_sdram_reset_mid_readback` and one of `finding20_polls_small` with a planted fault each, which must all be caught by their own check |
| `make top-test-long` | the `hold_long_continuous` case, outside CI, logged to `build/top/long.log` for the release report |
| `make top-test-signoff` | the clip sign-off at 240 x 240 through the pipe transport, once as it is and once with the block-read fault in slot 7, then two continuous sessions of three holds, once as they are and once with the fault on the second marked frame, in CI |
| `make top-test-session` | the two continuous sessions alone |
| `make top-test-signoff-full` | the sign-off at 1920 x 1080 with the full-size testbench (`signoff_pipe_full`), outside CI, logged to `build/top/signoff-full.log` for the release report |
| `make top-test-session-full` | a continuous session at 1920 x 1080 with three holds, each read back in requests of 65,536 words (`session_pipe_full`), outside CI, logged to `build/top/session-full.log` for the release report |
| `make top-test-finding20-continuous`, `make top-test-finding20-replay` | the `finding20_continuous_full` and `finding20_replay_full` cases with polls every `TOP_POLL_US` (20,000 us, the POLL interval of Host protocol), outside CI, logged to `build/top/finding20-continuous.log` and `build/top/finding20-replay.log` |
| `make top-test-soak` | `session_soak` through the pipe transport for 60 scored frames, once as it is and once with the `soak_drop` plant, in CI |
| `make top-test-soak-release` | `session_soak` for 300 scored frames, outside CI, logged to `build/top/soak-release.log` |
| `make top-test-calibrate` | `calibrate_pipe` through the pipe transport as it is and with the `stray_kept` plant, and `calibrate_pipe_narrow`, with the test at the chosen step over 16,384 words instead of the whole array. `make top-test-signoff` runs it, so it is in CI |
| `make top-test-calibrate-full` | `calibrate_pipe_full` with the whole array, outside CI, logged to `build/top/calibrate-full.log` |
| `make top-selftest-bringup` | the planted runs of the memory test and phase cases, each of which must fail with its own message. `make top-selftest` runs it after its own list |
| `make top-test-full` | the `full_hd` case, with its figures |
| `make top-coverage` | the CI cases with line coverage, merged into `build/top/coverage.dat`, with a table of the points hit in each file under `rtl/`. It fails below 90% or when a case fails. |
| `make top-test-mutants` | builds sixteen design copies, each with one frame-store or hold rule broken, and runs the cases below on them. Every run must fail. Outside CI. |
| `make top-lint` | Verilator `-Wall` lint of `bvm_fpga` |

You can run one case with `build/top/sim/top_tb CASE`, and list them with `--list`. The options are `--seed N` (source content, the first edge of each clock and the host's back-pressure), `--quiet`, `--load-tables` (load the default contrast table through the host at bring-up) and `--plant NAME`, which plants one fault for the self-test. The pipe cases take `--pipe-in PATH`, `--pipe-out PATH`, `--usb-cycle-limit N` and `--block-read-fault SLOT`, and are listed as outside CI because only `run_signoff.sh` can run them.

| Plant | Fault | Caught by |
|---|---|---|
| `record` | the last word of each expected frame record flipped | record comparison |
| `source` | one pixel of every source frame from frame 2 on changed on the video pins only | data path |
| `sdram` | the SDRAM model checks tRCD against 30 ns | SDRAM timing |
| `sequence` | the third record received is thrown away | sequence gap |
| `status` | VIDEO_STATUS expected with bit 3 set | register check |
| `slot` | every source frame taken as sent whole 2 s late | whole-slot rule |
| `replay` | the first slot of every attempt taken as one higher | replay order |
| `link` | the first whole record after the link loss is thrown away, so the cut record never comes again, or a second record is lost | sequence gap |
| `restart` | every derived restart flag inverted | restart flag |
| `count` | one persistence count of the eighth map record raised by one after the model comparison | persistence rule |
| `marker` | every frame start named as the source frame after its own | frame name at the start against the whole frame |
| `undecidable` | every MODE write taken as leaving continuous mode at any time up to 20 s after it | undecidable restart |
| `pass` | one word of slot 5 of the second pass changed after the model comparison | pass comparison |
| `readback` | every read-back word expected from the source frame after the slot's own | read-back word check |
| `hold_mark` | the derived number of every marked grant taken as the next one | hold mark in w2 |
| `hold_status` | bit 30 of every derived HOLD_STATUS inverted | HOLD_STATUS |
| `hold_crc` | bit 0 of the derived HOLD_CRC inverted | HOLD_CRC |
| `hold_refusal` | a CLIP_READ of a ring slot not held expected with status 7, as in release 2.1 | CLIP_READ of slots 20 to 23 |
| `hold_words` | the held frame's words expected from the source frame three after it | held frame word check |
| `hold_verdict` | the derived verdict of every hold turned between agree and not scored | verdict |
| `hold_numbering` | the run of frame numbers after a reset taken to start 8 frames later | frame numbers after a reset |
| `hold_end_late` | the end of every marked frame record taken 10,000 core cycles after the result port shows it | HOLD_INFO valid before the end |
| `poll_slow` | the polls of `finding20_polls_small` four times as far apart, with the drops followed | DROPPED_RECORDS |
| `soak_drop` | the acknowledgement taken out of every RESULT_READ of the host tool for 150 ms of `session_soak`, with no other fault drawn | the session's exit status and its DROPPED_RECORDS line (`run_session.sh`) |
| `engine_early` | every transfer of the frame store taken as lasting 100 us longer | engine command while the frame store holds a slot |
| `memtest_hold_kept` | HOLD_STATUS expected without the lost bit after the entry | hold lost in the memory test mode |
| `memtest_clip_kept` | the CLIP_READ of slot 0 after the entry expected to be granted | clip invalid in the memory test mode |
| `pin_step_awake` | one more pin clock step given to the SDRAM model on its first edge out of self-refresh after a move | step outside self-refresh |
| `step_flag` | VIDEO_STATUS bit 6 expected set after the move | no frame discarded by the move |
| `phase_select` | a second PLL model of `clk_video` that accepts PHASESEL 11 only | step of another output |
| `phase_direction` | the PLL model's offset counted the other way round | phase register against the PLL model |
| `reset_after_move` | SOFT_RESET 0x2 of `sdram_reset_cuts_pin_step` written only once the move has ended | reset in self-refresh in mid-move |
| `stray_kept` | the stray mode register set taken again after every mode register set, as if the controller never loaded it again | step chosen against the window centre (`run_calibrate.sh` requires the testbench to fail) |

The copies for `make top-test-mutants` are made with `sed` into `build/top/mutants/`, from `bvm_frame_writer.sv` for the `writer-` copy, `bvm_frame_ctrl.sv` for the `block-` copies, `bvm_hold_monitor.sv` for the `monitor-` copy and `bvm_slot_manager.sv` for the others. A first run with `make -j3` takes about three minutes, most of it building.

| Copy | Broken rule | Cases that must fail |
|---|---|---|
| `ring-ignores-reader` | the ring writer may take the slot under read | `cex_ring_writer_avoids_reader` |
| `new-attempt-overruns-reader` | a new attempt does not wait for the reader to let go of a clip slot | `cex_new_attempt_overruns_reader`, `model_grant_crosses_abort` |
| `lost-frame-kept` | a frame lost while no slot is held does not restart the recording | `cex_lost_frame_restarts_recording`, `finding8_video_loss_with_replay` |
| `stale-read-advances` | a stale clip read moves the replay on | `cex_stale_read_keeps_replay` |
| `new-attempt-waits-on-request` | a new attempt also waits while the reader only requests | `cex_new_attempt_ignores_request` |
| `stale-frame-counted` | a frame written across a mode change counts in the new attempt | `model_attempt_wrap_stale_done` |
| `held-abort-kept` | an abort of a held clip frame does not restart the recording | `finding8_abort_at_clip_frame_7` |
| `writer-loss-unreported` | the frame writer reports no frame lost while it holds no slot | `cex_lost_frame_restarts_recording`, `finding8_video_loss_with_replay` |
| `attempt-cleared-by-sdram-reset` | an SDRAM-domain reset sets the recording attempt and the number served back to 0, because both are kept in one process | `clip_attempt_survives_resets`, `finding18_sdram_reset_mid_readback` |
| `skip-continues-chain` | a continuous frame after a skipped ring frame continues the chain | `restart_continuous_skip`, `restart_continuous_abort` |
| `slot-zero-continues-chain` | clip slot 0 continues the chain | `restart_clip_two_passes` |
| `block-dropped-start-kept` | a start dropped while CONTROL.enable is 0 does not restart the block's chain | `finding11_disabled_continuous_frame`, `finding11_disabled_pass_boundary` |
| `block-restart-bit-ignored` | the block ignores the restart bit of the pixel port | `restart_continuous_skip`, `restart_new_attempt_after_abort` |
| `ring-takes-out-slot` | the writer may take the out slot, held or spare | `hold_three_in_a_row` |
| `ring-readback-after-clip` | a CLIP_READ of slots 20 to 23 is decided after the clip statuses while no clip is complete | `finding15_readback_modes` |
| `monitor-scores-at-last-pixel` | HOLD_INFO takes a marked frame at its last pixel rather than at the end of its frame record | `finding17_core_reset_in_barrier`, `hold_three_in_a_row` |

The copies of `bvm_usb_pins.sv` and `bvm_reset_ctrl.sv` below, and the bridge's own plants, were run on release 2.2, where a record cut after its first word was lost. Their rules have not been run on the bridge of host protocol version 2, where the outcomes in the tables no longer apply as written.

A copy of `bvm_reset_ctrl.sv` in which the USB PLL lock is part of the board reset again can be built and run the same way, although it is not in the `make top-test-mutants` list:

```
make BUILD=build TOP_MUTANT_SOURCE=rtl/lib/bvm_reset_ctrl.sv \
  'TOP_MUTANT_RULE_usb-lock-global=-e "s/!btn_rst_n \|\| !pll_sys_lock;/!btn_rst_n || !pll_sys_lock || !pll_usb_lock;/"' \
  build/top/mutants/usb-lock-global/top_tb
build/top/mutants/usb-lock-global/top_tb usb_clock_loss
```

`usb_clock_loss` must fail on it. The first failure is DOMAIN_STATUS reading 0x1 after the link loss, followed by the block, SDRAM and board reset checks.

Two copies of `bvm_usb_pins.sv` bring back the behaviour from before the FT600 clock monitor, one for each direction, and `usb_clock_runout` must fail on both:

```
make BUILD=build TOP_MUTANT_SOURCE=rtl/fpga/usb/bvm_usb_pins.sv \
  'TOP_MUTANT_RULE_first-taken-at-once=-e "s/assign tx_first_taken = clock_beat && first_beat;/assign tx_first_taken = tx_accepted \&\& first_last;/"' \
  build/top/mutants/first-taken-at-once/top_tb
make BUILD=build TOP_MUTANT_SOURCE=rtl/fpga/usb/bvm_usb_pins.sv \
  'TOP_MUTANT_RULE_words-count-at-once=-e "s/rx_valid <= rx_pop \? rx_sure_ptr != rx_rd_next : rx_sure_ptr != rx_rd_ptr;/rx_valid <= rx_pop ? rx_wr_ptr != rx_rd_next : rx_wr_ptr != rx_rd_ptr;/"' \
  build/top/mutants/words-count-at-once/top_tb
build/top/mutants/first-taken-at-once/top_tb usb_clock_runout
build/top/mutants/words-count-at-once/top_tb usb_clock_runout
```

| Copy | First failure in `usb_clock_runout` |
|---|---|
| `first-taken-at-once` | the record cut at its first word is lost although the FT600 clock stopped there, and at the next cut the record after the cut one is lost too (sequence gap 24 to 26) |
| `words-count-at-once` | two register requests leave the bridge after the frozen command word |

`usb_clock_loss_record_tail` also fails on `first-taken-at-once`, at the cut after 1 word. The bridge's own plants `BVM_PLANT_TX_ONE_BEAT` and `BVM_PLANT_RX_ONE_BEAT` in `bvm_usb_pins.sv`, which confirm on one beat, fail `usb_clock_runout` too: the first loses the record cut at its first word, and the second lets the register write taken as the clock stops reach the register bus.

The short-stop and drop rules of the bridge each have a plant, and a copy of `bvm_reset_ctrl.sv` takes `usb_clock_late` out of the link reset. You build the benches with the define or the copy in folders of your own:

```
P="-GSDRAM_INIT_CYCLES=26667 -GVIDEO_HOLD_CYCLES=2500 -GRESET_HOLD_CYCLES=16"
make BUILD=build/plant-no-drain TOP_MODEL_LIB=build/model/libbvm_model.a \
  TOP_PARAMS="$P -DBVM_PLANT_NO_DRAIN" build/plant-no-drain/top/sim/top_tb
make BUILD=build/plant-no-late-check TOP_MODEL_LIB=build/model/libbvm_model.a \
  TOP_PARAMS="$P -DBVM_PLANT_NO_LATE_CHECK" build/plant-no-late-check/top/sim/top_tb
make BUILD=build TOP_MUTANT_SOURCE=rtl/lib/bvm_reset_ctrl.sv \
  'TOP_MUTANT_RULE_late-not-reset=-e "s/ \|\| usb_clock_late\)/)/"' \
  build/top/mutants/late-not-reset/top_tb
```

| Bench | Cases that fail | First failure |
|---|---|---|
| `BVM_PLANT_NO_DRAIN` | every case, already at power-up, and in particular `usb_lock_loss_mid_command`, `usb_board_reset_mid_command` and `usb_glitch_commands` | the FPGA_ID reads that waited in the FT600 during the power-up link reset are answered after it. In the lock-loss case the rest of the cut write then answers as REG_WRITE tag 01 (header 0x2101 where the REG_READ of FPGA_ID was expected), and PROBE_SELECT reads 0x8000106c, made of the resync read's words |
| `BVM_PLANT_NO_LATE_CHECK` | none | identical transcripts. The flag asserts the link reset in the cycle in which it rises, before the late beat, so passing that beat on is not seen at the ports |
| `late-not-reset` | `usb_glitch_commands`, `usb_glitch_records_short`, `usb_glitch_records_long` | no link reset after the stop, then response headers out of step (0x0302 where a REG_WRITE header was expected) and framing lost |

A stop can leave a hole right after a whole record, so that the words after it carry no frame mark. The cut check therefore counts the records that passed their check word, and takes the cut record's sequence number from the model when the host never saw its frame mark. An earlier version of the check took the last record that the host parser had opened as the cut one and failed `usb_glitch_records_short` on the design's correct outcome (`runs/usb-link-glitch.md`).
