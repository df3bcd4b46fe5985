# Top-level testbench

The testbench drives `bvm_fpga` in Verilator with the five clocks, the PLL lock inputs and the board reset, and connects the three bus-functional models in `tb/bfm/`: the BT.1120 receiver on the video pins, the SDR SDRAM on the memory pins and the FT600 chip with its host on the USB pins. The host does everything through the FT600. It programs the FPGA and block registers, turns on continuous mode and keeps issuing RESULT_READ while frames run, under random TXE# and RXF# back-pressure.

The fixed-point model in `model/` is linked in and runs beside the design. Every transfer on the block's pixel port, and every block reset, is taken from the `mon_` outputs and fed to the model, so the model sees exactly what the block saw. Each record the host receives must equal the model's next record word for word.

## Scheduler

Each clock has its own period in picoseconds, and the scheduler always takes the earliest edge. At a rising edge the models on that clock first sample the design's outputs, then the clock rises and the design is evaluated, then the models drive their new inputs and the design is evaluated again. The video clock takes its period from the receiver model at every edge, so it can drift, change frequency and stop.

| Clock | Period | Model on it |
|---|---|---|
| `clk_ref` | 40 ns | none |
| `clk_video` | 6.734 ns, from the receiver | BT.1120 receiver |
| `clk_sdram` | 7.5 ns | SDRAM, with its timing checks |
| `clk_core` | 20 ns | pixel port monitor and model |
| `clk_usb` | 10 ns | FT600 chip and host |

The CI frames are 240 x 240 in 276 x 252 clocks (468 us a frame), so the block processes one frame every 1.4 ms. The design keeps its board figures for the SDRAM power-up wait, the video hold and the reset hold. Every flop and memory starts at zero, as after FPGA configuration, and Verilator's two-state simulation cannot show unknown values, so the four-state Icarus run is the place for those.

## Checks

| Check | Rule |
|---|---|
| Records | Every record the host receives equals the model's next record. A record is missing only where a core reset cut it or stopped it before it started. A frame record must also match a fresh model run with the parameters of the generation it names. |
| Data path | Every frame that reaches the block whole equals a frame that the receiver sent, in capture order. Two frames with no fault, reset or mode change between them are a multiple of three source frames apart. No pixel may arrive outside a frame, and a frame is cut only by an abort or a core reset. A frame reaches the block only after the receiver has sent all of it. Continuous-mode frames carry attempt 0 and a slot from 20 to 22, and clip frames an attempt from 1 and a slot below 20, where slots of one attempt hold consecutive source frames. |
| Host view | The FT600 model checks the bus protocol, tags and framing. Sequence numbers start at 0 and run on, except for one gap for each record that a core reset cut while the block was writing it, and one for the record that a USB link loss cut. |
| SDRAM | The model reports every timing, initialization and bus violation, and any one fails the case. A drop of CKE restarts the model's initialization check. |
| Frame store | The slot manager's writer and reader must never hold the same slot, sampled at every `clk_sdram` edge. When STORE_STATUS first shows a complete clip, slots 0 to 19 in the SDRAM model must hold 20 consecutive whole source frames, all captured after the last fault. Clip frames reach the block in slot order, every attempt starting at slot 0, and slot 0 again after a MODE write. An attempt never reaches the block after a newer one. The first frame of a new attempt must begin at the receiver no earlier than 4,500 core cycles before the last pixel of the old slot that was under read, which allows for the pixel FIFO (3,072 pixels) and a backlog in the capture FIFO. |
| Registers | Block registers are compared with the model. A counter must lie between the model's values at the start and at the end of the access. STATUS bit 10 must be set in the first 10,000 cycles after a block reset, while the block fills its contrast tables. FPGA registers must read back what was written, DOMAIN_STATUS must read 0x8 and SOFT_RESET 0 when idle, and VIDEO_STATUS and VIDEO_ABORTS must show the faults of the case. Unmapped addresses and read-only registers must answer with status 1, and an unknown op with status 3. |

The testbench also watches the block's own reset, APB and result ports and the slot manager's held slots through public signals (`tb/top/probe.vlt`). It uses them to count whole records written before a core reset, to find a record cut by the reset, to check that no APB access reaches the block in reset, and to aim accesses and resets in time.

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
| `sdram_reset_keeps_mode` | change to 288 x 240, then an SDRAM reset and a video reset alone |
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
| `usb_clock_loss` | with four clip slots recorded and the replay running, `clk_usb` stops and the USB PLL lock drops for 1 ms while the block is in row 90 and the host is 1 to 27 words into a record, chosen by the seed (6 with seed 1) |
| `usb_clock_loss_record_tail` | the same four times in one run, with the host 1, 21 and 41 words into a 42-word record and 2 words (the frame word) into the record after a whole one |
| `trace_capture` | three trace captures read through the FT600, each compared word for word with the block's debug port as the testbench recorded it: a level match at a known pixel that wraps the memory, a software trigger before the pre-trigger count fills, and an edge match armed twice (see Trace buffer in the documents) |
| `full_hd` | 1920 x 1080 in 2200 x 1125, two processed frames, outside CI |
| `clip_attempt_survives_resets` | clip record, an SDRAM reset in mid-recording, a core reset with the block in row 120, and an SDRAM reset of the complete clip. The records after each SDRAM reset must name attempts above every one before it, and the core reset must leave the attempt as it was (about 21 s of wall time) |
| `clip_full_hd` | 1920 x 1080 at 60 Hz, a clip recorded with a replay count of 2, so that one pass overlaps the recording and one replays the stored clip, with SDRAM occupancy and replay rate, outside CI (`make top-test-clip`) |

In the fault cases the fault is placed in a frame that continuous mode will store, and that frame must never reach the block. During a clock fault VIDEO_STATUS must show bit 0 with bit 8 clear, and DOMAIN_STATUS must show the video domain in reset. After a core reset the host writes CONTROL and FORMAT again and commits, because the reset returns the block's FORMAT to 1920 x 1080.

In `usb_clock_loss` the host gives up the RESULT_READ in flight when the clock stops. Its whole records are checked against the model as usual. The record that the host had only partly received, counting a lone frame mark, must match the model's next record as far as it came and is then written off. That is the only loss allowed. The next record must carry a sequence number exactly one higher than it would otherwise, and any further missing or extra record fails the record or sequence check. The host waits until 1 us after the lock has returned before it issues a new command. The case then checks that a register read works, that DOMAIN_STATUS reads 0x8, that VIDEO_STATUS, VIDEO_ABORTS and the recording attempt are unchanged, that the frame in the block finished during the outage, and that the clip completes in the same attempt. Because the host cannot read DOMAIN_STATUS while the link is down, the testbench watches the resets themselves for the whole outage: the block reset (`mon_block_rst`), a CKE drop of the SDRAM controller and `vid_rst_n`, which follows the board reset. FT600 RESET# must stay high while the link is down.

`usb_clock_loss_record_tail` cuts the link four times in one run and requires one written-off record and a sequence gap of one at each cut. With the bridge as it was before the link-loss rules of the Host protocol document, it fails at the cut after 41 words: by then the bridge had taken the next record (frame word, header and four body words) into its transmit buffer, and the link reset lost it as well.

The `cex_` and `model_` cases repeat, through the whole design, the counterexamples that the Murphi model of the frame store found and the cases named after them in the slot manager's unit testbench. The two `finding8_` cases are the tests of finding 8 of the design review. The clip cases record with a replay count of 0, so the replay keeps running. Each case takes 3 to 16 s of wall time, so all of them run in CI. Note that MODE 0 stops capture and aborts the frame in progress (cause 10), so the wrap case steps the attempt by changes between clip replay and clip record instead. The top level cannot aim a grant at the cycle of an abort, so `model_grant_crosses_abort` places the abort as close to the grant as the writer allows, in the second row of the next frame.

## Running

| Target | Result |
|---|---|
| `make top-test` | every CI case in its own process, ends with `N passed, N failed` |
| `make top-selftest` | six runs of `smoke`, one of `cex_new_attempt_overruns_reader` and one of `usb_clock_loss` with a planted fault each, which must all be caught by their own check |
| `make top-test-full` | the `full_hd` case, with its figures |
| `make top-coverage` | the CI cases with line coverage, merged into `build/top/coverage.dat`, with a table of the points hit in each file under `rtl/`. It fails below 90% or when a case fails. |
| `make top-test-mutants` | builds nine design copies, each with one frame-store rule broken, and runs the cases below on them. Every run must fail. Outside CI. |
| `make top-lint` | Verilator `-Wall` lint of `bvm_fpga` |

You can run one case with `build/top/sim/top_tb CASE`, and list them with `--list`. The options are `--seed N` (source content, the first edge of each clock and the host's back-pressure), `--quiet`, `--load-tables` (load the default contrast table through the host at bring-up) and `--plant NAME`, which plants one fault for the self-test.

| Plant | Fault | Caught by |
|---|---|---|
| `record` | the last word of each expected frame record flipped | record comparison |
| `source` | one pixel of every source frame from frame 2 on changed on the video pins only | data path |
| `sdram` | the SDRAM model checks tRCD against 30 ns | SDRAM timing |
| `sequence` | the third record received is thrown away | sequence gap |
| `status` | VIDEO_STATUS expected with bit 3 set | register check |
| `slot` | every source frame taken as sent whole 2 s late | whole-slot rule |
| `replay` | the first slot of every attempt taken as one higher | replay order |
| `link` | the first whole record after the link loss is thrown away, so two records are lost | sequence gap |

The copies for `make top-test-mutants` are made with `sed` from `bvm_slot_manager.sv`, or from `bvm_frame_writer.sv` for the last one, into `build/top/mutants/`. A first run with `make -j3` takes about three minutes, most of it building.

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
| `attempt-cleared-by-sdram-reset` | an SDRAM-domain reset sets the recording attempt back to 0 | `clip_attempt_survives_resets` |

A copy of `bvm_reset_ctrl.sv` in which the USB PLL lock is part of the board reset again can be built and run the same way, although it is not in the `make top-test-mutants` list:

```
make BUILD=build TOP_MUTANT_SOURCE=rtl/lib/bvm_reset_ctrl.sv \
  'TOP_MUTANT_RULE_usb-lock-global=-e "s/!btn_rst_n \|\| !pll_sys_lock;/!btn_rst_n || !pll_sys_lock || !pll_usb_lock;/"' \
  build/top/mutants/usb-lock-global/top_tb
build/top/mutants/usb-lock-global/top_tb usb_clock_loss
```

`usb_clock_loss` must fail on it. The first failure is DOMAIN_STATUS reading 0x1 after the link loss, followed by the block, SDRAM and board reset checks.
