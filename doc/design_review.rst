Design review
=============

The architecture was reviewed before any design work by reviewers who had no part in
it, and a second set of cases was later worked through the plan. Each row gives the
failing case, its severity, the fix and the test or run that covers it. The Status
column says whether that test has run on the design as it stands and what it gave.
Every test named here is part of the CI suite unless the row says otherwise.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - Modulo-32 bins alias codes 32 apart. A flat sky at code 400 beside a flat roof at 433 reads a neighbour count of 75 where the true count is 0.
     - critical
     - The scale pipeline tracks each window's smallest and largest code and masks a window spanning 32 codes or more. The model counts exact codes and asserts that they equal the folded counts in every unmasked window.
     - block testbench case range_guard (case files review_400_433, span31 and span32, both wrapper views); the model's exact-count check in every unmasked window
     - passes
   * - 2
     - A gated scale clock on a DCCA is mistimed by nextpnr, which models the DCCA arc as zero delay and leaves its CE untimed.
     - major
     - The FPGA view of the clock gate and divider passes clk_core through, and every register in a scale takes the scale phase as its enable, so the gate never decides function. The silicon view gates for real.
     - block testbench, every case in both wrapper views, transcripts compared line by line
     - passes, views identical
   * - 3
     - Too few global networks for the clocks that reach block RAM, so a ninth clock is left unrouted without an error.
     - critical
     - With the FPGA view of finding 2 the design has five global clocks, and clk_ref stays off the global network.
     - whole-design place and route read by tools/pnr_report.py, which fails unless every clock net is on a global network (outside CI)
     - six clocks on globals 0 to 5 in the recorded runs
   * - 4
     - A constraints fault (clk_core at 40 MHz, a video input at LVCMOS33) passes every CI step, because pack-only reads no timing and no bank voltage.
     - major
     - A CI check compares the LPF with the pin, bank and clock tables and the Trellis package database.
     - constraints check with 14 planted faults (clk_core at 40 MHz, a video pin at LVCMOS33 among them); row 4 of the planted-bug table
     - passes, every fault caught
   * - 5
     - A lost video clock is judged from the PLL output, which keeps running when its input stops.
     - major
     - Clock health is PLL lock, the receiver's lock pin and a clk_video edge count in clk_ref within 1% over each 10 us. The video domain stays in reset until all three have held for longer than the PLL lock time.
     - capture testbench monitor cases; top-level cases clock_stop, clock_wrong_rate and receiver_lock_drop
     - passes
   * - 6
     - A core reset cuts a result record in mid-stream and the host loses record framing.
     - major
     - The result FIFO publishes its write pointer only at record ends and rewinds its write side on a core reset. Its read side is not reset by the core.
     - record FIFO unit test; top-level case core_reset_mid_record
     - passes
   * - 7
     - A reset on one side of the pixel FIFO leaves the other side mid-frame, and the block scores parts of two frames as one.
     - major
     - A reset of either side makes the frame reader drop its slot and restart at the next frame start, and the unpacker sends an abort. The block drops pixels before the first start of frame and discards a frame cut by an abort or an early start of frame.
     - top-level cases core_reset_mid_frame and sdram_reset_mid_frame
     - passes
   * - 8
     - An abort during clip recording leaves a gap in the clip, or stalls an overlapping replay.
     - major
     - Any abort during recording restarts the clip at slot 0 with a new attempt, and replay restarts with it. The clip is complete only after 20 consecutive good frames, and every record names the attempt and the slot.
     - frame-store protocol model (make model, outside CI); slot manager cases review_abort_at_clip_frame_7 and review_video_loss_with_replay; top-level cases finding8_abort_at_clip_frame_7 and finding8_video_loss_with_replay
     - passes
   * - 9
     - A parameter load that spans a frame start splits one frame's parameters.
     - major
     - Writes go to shadow copies, a commit swaps them at the frame barrier, and every record names its parameter generation. The contrast table is double-buffered.
     - block testbench case table_commit; top-level case table_load_spans_frame
     - passes

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - A window of 100 pixels at code 100 and 125 at code 131 spans 31 codes and is not masked. For a centre at 131 the count of 132 reads bin 4, which holds code 100.
     - critical
     - The engine forces the count of v + 1 to zero when v is the window's largest code and the count of v - 1 to zero when v is its smallest. The model counts full 10-bit codes and asserts that every count it uses is exact.
     - block testbench case range_guard (case file end_of_range); model unit test folded_count_check_catches_missing_rule
     - fixed, passes
   * - R2
     - The result FIFO's published Gray pointer jumps by a whole record, so the USB side can sample a false value.
     - major
     - The published pointer steps one count per clk_core cycle up to the record end and keeps stepping through a core reset.
     - record FIFO proof (one bit per cycle, unbounded on a four-slot copy), its simulation assertion and unit test
     - fixed, passes
   * - R3
     - A parameter swap at frame start changes the scoring of the previous frame's last pixels when frames follow without a gap.
     - major
     - The swap happens at the frame barrier, after every scale has finished the previous frame and emitted its records. The next frame's first pixel waits for it.
     - block testbench case commit_back_to_back
     - fixed, passes
   * - R4
     - The sliding window histogram never recovers from a mismatch with its delay line, for example after a core reset in a flat frame.
     - major
     - The window vector is loaded at column 0 of every row, adds without subtracting for columns 1 to 14, and subtracts from column 15 on.
     - block testbench case reset_after_flat; model unit test window_recovers_after_flat_frame
     - fixed, passes
   * - R5
     - A domain reset loses the mode or format that reached it through a toggle handshake, depending on how many updates were sent.
     - major
     - After a reset of either side the bundle reinitializes both ends and resends its current value. A status read of a domain in reset returns the last snapshot.
     - toggle bundle cases with two updates then a reset of either side; top-level case sdram_reset_keeps_mode; slot manager case sdram_reset_resumes_mode
     - fixed, passes
   * - R6
     - A single-domain reset asserts asynchronously into logic that keeps running, corrupting a surviving FIFO pointer.
     - major
     - The reset request is synchronized into the domains that stay running, which block transfers and clear their FIFO sides synchronously before the target domain's reset is asserted.
     - async FIFO cases with a reset of each side in mid-traffic; reset sequencer cases
     - fixed, passes

Review of later changes
-----------------------

The changes listed in the Specification under Departures from the architecture,
with the five-scale barrier, the decimator line buffers, the contrast tables on
clk_core, clk_ref from the system PLL and the resource totals, were given to a
reviewer who had no part in them, with the requirements and the original plan only.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L1
     - The FT600 stops its clock in USB suspend or when it fails to enumerate. The USB PLL loses lock, and the reset sequencer reset every domain: the SDRAM reset invalidated a recorded clip, the core reset dropped the frame in the block and its parameters, and the video reset aborted a good frame and counted it as a video fault.
     - major
     - Loss of the USB PLL lock now resets only the USB link (rst_usb_link). The result FIFO's read side, the video, SDRAM and core domains are untouched, the bridge drops result words up to the next record start after its reset, and FT600 RESET# stays high.
     - reset sequencer case for the USB lock; top-level case usb_clock_loss
     - fixed
   * - L2
     - With the host stalled for one frame, three map records of the next frame do not fit in the result FIFO and are dropped, and the sequence numbers of the records kept show no gap.
     - minor
     - None. The sequence numbers show records lost after they entered the FIFO. Records dropped for space are counted in DROPPED_RECORDS and flagged, scale by scale, in the frame record, and a frame whose frame record is dropped shows as a gap in the frame numbers of the records that follow.
     - block testbench case record_drop
     - passes, no change
   * - L3
     - The change was described as reusing input row H_s-1 for rows 2y+1 and 2y+2 of the last output row. At an odd height (scale 3 at 1080p, 135 rows) row 2y+1 = 133 is a real row, and reusing row 134 would move 3/8 of the weight.
     - minor
     - None in the design, which clamps each tap into the image and reuses row H_s-1 only at an even height (Block micro-architecture, Decimator). The description given to the review was wrong.
     - block testbench 1920 x 1080 case (scale 3 has 135 rows), model-exact in both views; smoke test frame with bottom rows that reach the scores
     - passes, no change

A second round covered the changes made for timing closure and for the later
fixes: the registered flags of the asynchronous and result FIFOs, the held record
across a USB link loss, the recording attempt kept through SDRAM-domain and core
resets, the third capture pipeline stage and the registered abort count, and the
score engine over code steps 1 to 4 with its fill, its copy and the registered
phases of the FPGA clock divider. It was given to a reviewer who had no part in
them, with the requirements, the plan and the changed sources. The reviewer worked
the FIFOs at exactly full and a reset of either side mid-transfer, an attempt step
in the cycle an SDRAM reset asserts and the wrap from 255, an abort followed at once
by a clock stop, the window rotation and the 11-bit limits at codes 0 to 3 and 1020
to 1023, a table access in the cycle the fill ends and a commit during the copy,
and found no fault in them. Two faults were found elsewhere in the changed units.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L4
     - ``clk_usb`` comes from the USB PLL, which keeps running for a while after the FT600 clock stops, and ``rst_usb_link`` asserts only when its lock falls. With a RESULT_READ open and the next record held, the FT600 takes the last word of record R and stops its clock with TXE# still low. In the cycles before the lock falls the pin engine drives WR# for the first word of record R + 1 and reports it taken, the held frame word and header are released and body words leave the result FIFO, and none of them reaches the host. R + 1 is lost although the host received R whole, and the sequence shows a gap.
     - major
     - The FT600 clock monitor divides the FT600 clock pin by 16. In ``clk_ref`` it asserts the link reset when the divided clock stops for 320 ns, and in ``clk_usb`` it gives a beat for each of its edges. The pin engine counts a word only at the second beat after it, so a received word reaches the command sequencer, and a record's first word releases the held words, only once an FT600 edge has followed it (Host protocol, USB link loss).
     - top-level case usb_clock_runout (FT600 clock stopped while ``clk_usb`` runs on, eight cuts including the one above and a frozen command word); usb_clock_loss_record_tail; unit case link_reset_loses_only_cut_record; pin-level link-loss run in make pin-smoke (PLL input stopped with TXE# low after a record's last word); make usb-formal on the pin engine. The three testbench checks fail on a pin engine that counts a first word at once, and the formal check on one that counts a word at the first beat.
     - fixed
   * - L5
     - A CONTRAST_DATA read whose table cycle falls in the cycle of the commit swap returns the port-B register of the bank that was not read, because the read data is selected with the bank select of the next cycle. After the first commit following a reset the read returns an unwritten entry, after a later one the last word that the previous copy read. Scores are not affected, and the read completes without an error.
     - minor
     - The table cycle is held off the swap cycle, and the copy that starts in the next cycle holds the read until it ends. The read then returns the shadow entry (Interface, Where requests meet).
     - block testbench case contrast_read_swap, both views: reads swept from 3 cycles before to 3 after the swap, after the first commit following power-on and each of six resets and after seven later commits. The block mutant read_in_swap, which removes the hold, fails it as the failing case describes.
     - fixed

A third round covered the FT600 clock monitor, its divider on a global network and
the confirmed words of the pin engine. It was given to a reviewer who had no part
in them, with the requirements and the changed sources and documents. The reviewer
worked a stop at every phase of the divider, a stop during the release of a reset,
the board and link resets meeting, the beat synchronizer's reset, a first word
accepted or refused around a stop, the budget of a response that sends a record
again and a lock loss while the FT600 clock runs, with a copy of the unit
testbench that stops the FT600 clock while ``clk_usb`` runs on, and found no fault
in them. Three faults were found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L6
     - The host sends REG_WRITE to 0x0020 with 0x00102001 (c0, 0x0020, 0x2001, 0x0010). The link reset is asserted after the bridge has read c0 and the address, with the FT600 clock still running, as in a USB PLL lock loss. The last two words stay in the FT600, and after the release the bridge reads 0x2001 as a REG_WRITE with tag 01 and 0x0010 as its address. The host's next command, REG_READ 0x0010, becomes its write data, so 0x0010 is written with 0x00101012 and the host sees a header it did not expect. A board reset in mid-command does the same.
     - major
     - After every link or board reset the pin engine reads words and drops them until it has seen RXF# high. The host flushes its own side of the pipe and reads ``FPGA_ID`` until it is answered, after a quiet timeout each time (Host protocol, USB link loss). A command that waited in the FT600 over the reset is dropped with no response.
     - unit cases link_reset_drops_cut_command and board_reset_drops_cut_command (a cut after every word of every command type, the FT600 model keeping its words); top-level cases usb_lock_loss_mid_command (this case, through a USB PLL lock loss) and usb_board_reset_mid_command; host tests of ``Device.resync``. The unit cases, the top-level cases and a formal plant fail with ``BVM_PLANT_NO_DRAIN``.
     - fixed
   * - L7
     - The FT600 clock stops while RD# is low for 1 to 20 cycles, shorter than the monitor's timeout, and the PLL keeps its lock. The frozen word is read again in every stopped cycle, and the beats after the clock returns count the copies. Of six queued REG_WRITEs, register 0x0014 is written with 0x00140014 and the host sees 5 to 13 errors. On the transmit side, words that the frozen TXE# appears to take are dropped without a gap, and a record's first word among them releases the held words.
     - major
     - ``bvm_usb_beat_check`` raises ``usb_clock_late`` in ``clk_usb`` when 9 cycles pass without a beat (normally 8), which asserts the link reset and passes no beat to the pin engine until 16 beats in a row have come in time, so a word moved during the stop is never counted. A stop of three or more FT600 cycles is always caught. One of one cycle, and one of two when the synchronizer resolves unfavourably, is not (Host protocol, USB link loss). The transmit side needed the record check word of L12 as well.
     - unit cases clock_stop_during_receive and clock_stop_during_transmit (stops of 1 to 20 cycles at every divider phase, six queued REG_WRITEs and five records around their first words); top-level cases usb_glitch_commands, usb_glitch_records_short and usb_glitch_records_long; reset control case usb_clock_late; formal tasks of the pause harness (Formal check). The unit transmit case fails when the flag does not reset the bridge, and the top-level cases fail on a reset control without the flag. The unit receive case failed on it too before host protocol version 2; it no longer does, because a command read with a copied word fails its check word and the resend completes it.
     - fixed for stops of three cycles or more; a stop of one or two cycles is a listed limit
   * - L8
     - Host protocol gave 33 ``clk_usb`` cycles for a REG_READ of an FPGA register and 46 cycles for four commands during a core reset, but the confirmation wait makes them 47 and 60. The test checks the second figure against 200 only.
     - minor
     - The document gives the measured figures and the cost of the confirmation.
     - ``make usb-test`` (47.0 and 60 cycles printed; 46.8 and 62 after the fourth round)
     - fixed in the document; the test bound is not tightened

A fourth round covered the fixes of L6 and L7, the late-beat check, the drop after
a reset and the host tool's resync. It was given to a reviewer who had no part in
them, with the requirements and the changed sources and documents. The reviewer ran
a copy of the unit testbench that stops the FT600 clock while ``clk_usb`` runs on
(stops of 2 to 20 cycles at 16 phases of the divider gave no wrong or repeated
access) and a testbench of the beat check alone with chosen gap sequences, and
worked the flag against the board reset, the link reset, the ``clk_ref`` timeout
and the PLL lock without finding a fault there. The unit testbench written for the
fix found L12. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L9
     - Gaps of 8, one of 12, then gaps of 8. The late flag is high for 16 beats with the late one counted among them, so only 15 beats in time pass before it falls, where the documents say 16.
     - minor
     - A beat counts towards the hold only when it came within 9 cycles of the one before.
     - the reviewer's beat-check testbench (23 passed, 1 failed before the fix); the pause harness's ``beat_rules`` proof (Formal check)
     - fixed
   * - L10
     - ``Device.resync`` with a 1 s timeout and a link that answers the first attempt 1.0004 s late and every later one in 0.5 ms. The late answer arrives during the second attempt, which then fails on its tag, and the third attempt flushes before the second answer has come, so all ten attempts fail although the bridge answers every command.
     - minor
     - Before each attempt, resync drops words until one timeout passes without any, then reads ``FPGA_ID``.
     - host test ``test_resync_latency`` (fails on the old resync)
     - fixed
   * - L11
     - The host protocol said that a command waiting in the FT600 at the end of a reset is dropped whole, and also that the drop can end at a packet boundary, where later commands are served. The host procedure discarded every word of an open response, including the whole records of a cut RESULT_READ. The Clock crossings document named only ``clk_ref`` as a source of ``rst_usb_link``, and rows L6 and L7 were still open.
     - minor
     - The documents give both outcomes of the drop and keep the whole records of a cut RESULT_READ, the host tool returns them with the error, and the documents name the ``clk_usb`` source of the link reset.
     - host test ``test_cut_result_read_loses_only_the_cut_record``; ``make docs-check``
     - fixed
   * - L12
     - A stop of 3 to 10 FT600 cycles while the bridge sends records, with TXE# low. The words that the frozen TXE# appeared to take are lost, the clock returns before the late flag, and the FT600 takes the words after them, so the host receives a record with a hole in it. Where the hole is near the record's end, the record is completed with words of the next one and taken as whole with wrong contents. In the unit case 28 of 720 stops of 3 to 20 cycles gave such a stream.
     - major
     - Every result frame ends in a CRC-16 check word of its words (Host protocol, Result frames). The host treats a frame whose check word fails as cut and drops the rest of the response, and the link reset that follows within a few words ends it. A hole in a register response leaves it short, so it ends in a timeout when the host waits for each response, as the host tool does.
     - unit case clock_stop_during_transmit (no wrong outcome for any stop of 2 to 20 cycles, 74 frames failing their check word and taken as cut); top-level case usb_glitch_records_short, which took a record with a hole as whole on the bridge without the check word
     - fixed

A fifth round covered the record check word, the beat check's hold as fixed after
L9 and the host parsers, again with a reviewer who had no part in them. A copy of
the unit testbench with records of 1 to 6 words read at their exact budgets under
long TXE# stalls, and with a link reset after each of the first 40 words of a
response of short records, passed, and failed on a record cost of 2L + 2 and on a
check word that leaves out the low body halves. No fault was found in the CRC paths
of the sequencer, the budget, a record sent again, or the holes that a caught stop
can leave. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L13
     - The command-line tool's ``results`` receives frames 5, 6 and 7, and frame 6 fails its check word. The tool stops with a Python traceback and prints neither frame 5 nor the count line. A cut read that timed out did not print the whole records before the cut either.
     - major
     - ``results`` prints the whole records that came before the cut and the count line, then the error, and the tool exits with status 1 and no traceback.
     - host test ``CheckWordCliTest`` (fails on the tool before the fix)
     - fixed
   * - L14
     - An FT600 clock stop of one cycle, which the beat check does not catch, during a RESULT_READ. The lost word makes a frame fail its check word, no link reset follows, and the host drops the rest of the response, so every later record of it is lost (unit case clock_stop_during_transmit, "got 2 records, expected 4"). The documents said only that the check word shows the lost word.
     - minor
     - Host protocol (USB link loss and its table of meeting requests) and the README's known issues give this outcome and ask for the resync after every failed check word.
     - documents
     - documented limit
   * - L15
     - The user guide said that a cut RESULT_READ ends in a timeout and raises ``TransportError``, and its table of errors had no message for a failed check word.
     - minor
     - The guide names both errors and adds the message.
     - ``make docs-check``
     - fixed

Score engine over code steps 1 to 4
-----------------------------------

Reading the first full build against the requirements gave row 10. The change that
fixes it was then given to one reviewer with the requirements and the changed plan
only, and rows 10a to 10e are that reviewer's cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 10
     - A horizontal ramp of 8-bit content in 10-bit codes has bands 64 pixels wide at codes 400, 404, 408 and so on. Every window across a band edge holds only v and v + 4, and the engine read only the counts of v - 1 and v + 1, so every centre, the percentile, the frame score and the map were 0. Bands of 2 or 3 codes scored 0 the same way.
     - critical
     - For every step k from 1 to 4 the engine reads the counts of v - k and v + k, zeroes a count outside [mn, mx], weights it by C_s[k][v] and takes the largest weighted count.
     - block testbench case step_bands (bands of 1 to 4 codes at codes 64, 488 and 912, each frame with P_0 of at least 1) and case code_ends (windows spanning 28 to 31 codes with centres at the four lowest and four highest codes), model-exact in both views; mutants no_end_rule_step4 and sum_of_steps (make block-test-mutants, outside CI)
     - passes; both mutants caught, and the code_ends expectations alone catch the one for k = 4
   * - 10a
     - After two commits a swap leaves the shadow bank holding the generation before last, so retuning one scale scores the others with stale tables.
     - major
     - After every swap the block copies all four step tables of every scale into the shadow bank, and table writes are refused until the copy has finished.
     - block testbench case shadow_generation: two commits that each change every table, then step 3 of scale 2 alone, model-exact, and a read-back of every shadow table
     - passes; mutant copy_step1_only, which copies step 1 only, is caught by this case (make block-test-mutants, outside CI)
   * - 10b
     - The tables are undefined after power-on and after a core reset (zeros in the FPGA view, unknown in silicon), so the views disagree and a reset does not resume with defined tables.
     - major
     - After every reset the block fills both banks of all four step tables of every scale with the default tables. Table accesses are held with PREADY low until the fill ends.
     - block testbench case reset_tables (the first frame after power-on and after two resets over tables of 65535, a table write and then a table read in the first cycle after reset, a read-back of every table) and case table_after_reset, both views; block smoke test 1920 x 1080 frame on the bank active at reset (make block-smoke, outside CI)
     - passes, and the block smoke test passes in both views; mutant fill_step1_only, which fills step 1 only, is caught by the first frame after power-on (make block-test-mutants, outside CI)
   * - 10c
     - The window vector keeps a permanent offset after a core reset, which the engine now reads at eight bins.
     - major
     - Already fixed by R4. The window vector is loaded at column 0 of every row.
     - block testbench case reset_after_flat, ending with a frame of 4-code bands after the reset and its case expectations
     - passes
   * - 10d
     - The budget was not recomputed. The engines' tables bring the block RAMs to about 160, the eight neighbour reads add about 5,300 LUT4, and the multipliers come to about 52.
     - minor
     - The budget lines of the architecture are restated. Two tables can share a block RAM if their entries fit 9 bits.
     - the block alone out of context and the whole design, each reported against these lines (outside CI)
     - the block alone uses 35,949 LUT4, 135 block RAMs and 59 multipliers, with the eight reads, engines and table ports adding 5,177 LUT4 (Block out-of-context timing and size, score engine over code steps 1 to 4). The whole design of release 1.0 uses 45,713 LUT4 (54.7%), 157 block RAMs (75.5%) and 60 multipliers (38.5%), the multipliers above the restated 52 by the record writer's 7 and one outside the block
   * - 10e
     - v - k and v + k must not wrap at 10 bits. In a window of codes 0, 1, 2 and 30 with centre 2, v - 4 wraps to 1022, which is not below mn = 0, so the count is not zeroed and reads bin 30, which holds code 30.
     - minor
     - v - k and v + k are compared with the window range at 11 bits.
     - block testbench case code_ends, case files code_ends_low and code_ends_high (codes 993 and 1021 to 1023, centre 1021), model-exact in both views. P_0 and the largest scale-0 map entry must be 28 and 6, where an engine that wraps gives 255 and 68.
     - passes; mutant wrap_at_10_bits, which compares at 10 bits, gives 255 and 68 and is caught (make block-test-mutants, outside CI)

Second percentile and persistence
---------------------------------

Row 11 is the case worked through the plan of the second percentile and the
persistence count before that change was built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 11
     - In continuous mode the block scores stored frames F0 and F3, and a block above the threshold in both counts 2. CONTROL is written to 0 in F3's barrier, so the block drops F6 whole with no discard and no frame counted, and CONTROL is set again. F9 comes without the restart bit, because it is the next stored frame after F6, and the block counts 3 with no restart flag although F6 was never scored. In clip replay a pass boundary dropped this way joins slot 19 of one pass to slot 1 of the next. The model and the testbench followed the same rule, so all three agreed.
     - major
     - A start of frame that the block drops restarts the chain of the next frame that it scores, and the restart bit of a dropped start is held until then (Banding-visibility block prototype: specification, Persistence chain). The model applies the same rule, and the testbench derives each frame's restart from its own register writes, never from the design.
     - block testbench cases dropped_restart_bit and restart_causes, model-exact in both views; top-level cases finding11_disabled_continuous_frame and finding11_disabled_pass_boundary; model mutant dropped-start-keeps-chain (make model-test-mutants) and top-level design copy block-dropped-start-kept (make top-test-mutants, outside CI)
     - passes; the model mutant is caught, and the design copy is caught by both finding11 cases

Clip read-back
--------------

Rows 12 to 14 are the cases worked through the plan of the clip read-back before it
was built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 12
     - A CLIP_READ of a whole slot sends 1,382,400 data words. A 3-cycle FT600 clock stop at word 400,000 resets the USB link, and the pins confirm a word only 9 to 20 cycles after it leaves, so the bridge cannot tell where the host's copy ends. Padding from either count misframes the response, a board reset loses the command, and a 16-bit status cannot carry a cut offset, so every real cut loses the whole slot. A refused command answered at full length blocks the sequencer for seconds.
     - major
     - The answer travels in chunks of 512 SDRAM words, each with its attempt, slot and offset and its own CRC-16 check word. A cut ends the answer with no padding, the host keeps the chunks that pass and sends CLIP_READ again from the first missing offset, and a refused command is answered with r0 and a check word (Host protocol, Clip read-back).
     - USB unit cases clip_read_link_reset_at_chunk_ends (a link reset after each of the 40 words around two chunk ends), clip_read_clock_stop (stops of 1 to 20 cycles), clip_read_board_reset_mid_answer and clip_read_refusals; host tests in test_clip_read (a cut at every word of a window around a chunk end, and the reissue); top-level cases finding12_usb_clock_loss_mid_answer and finding12_board_reset_mid_answer
     - passes; plant BVM_PLANT_RB_LINK_KEEPS_FIFO is caught by the link-reset and clock-stop cases (make usb-test-plants). Stops of 1 cycle are never detected (known issue 1), and every one of them was recovered through the chunk checks
   * - 13
     - After one CLIP_READ both ends of the request toggle read 1. An SDRAM-domain reset clears the SDRAM end, which then sees a new request with the old fields. The clip is gone, so a refusal waits at the head of the read-back FIFO with no command open, the next CLIP_READ takes it as its answer, and every later read-back is one request behind under good check words. After a USB link reset the mirror case grants a read with no consumer and makes a later change to clip record wait for ever.
     - major
     - The request carries the command's tag, and the read-back reader writes a header with that tag ahead of its answer. A reset of either side starts the read-back FIFO's reset exchange, which empties it, and the request crossing's destination copies the source's toggle for as long as the exchange runs, so neither end holds a request when it ends. The bridge drops read-back words while no CLIP_READ is open and until its own tag arrives (Clock crossings, Read-back requests).
     - formal proof request_crossing (make lib-formal, free clocks, synchronizers that resolve late) and the crossing unit test; USB unit cases clip_read_sdram_reset, clip_read_link_reset_in_handshake and clip_read_drops_stale_entries; speed bridge read-back cases (make sdram-test); top-level cases finding13_sdram_reset_after_one, finding13_sdram_reset_after_two and finding13_link_reset_phases
     - passes; the three planted crossings (no delay, one register of delay, no copy) fail the proof, and plant BVM_PLANT_RB_ANY_TAG is caught by clip_read_drops_stale_entries. The first crossing also cleared the source toggle while the FIFO was closed, which the free-clock proof showed to give a request without a send when clk_usb runs faster than clk_sdram, so that clear was removed
   * - 14
     - The block's input was one SDRAM read through the frame reader, the pixel FIFO and the unpacker, and the sign-off's frame is a later read through another path. If one word of the block's read of slot 7 is wrong, the sign-off reports an arithmetic mismatch, and a simulation of the kept frame matches the model, so the fault can never be reproduced.
     - major
     - The unpacker computes a CRC-32 over the words that it passes to the block in each clip frame and keeps it with the attempt, slot and frame number in a 20-entry FPGA register table (INPUT_CRC_k, INPUT_INFO_k). The sign-off compares each read-back frame's CRC with that table before it runs the model and reports an input mismatch apart from an arithmetic one.
     - make unpacker-test (the table against the testbench's own CRC-32, cut frames, resets); host test test_signoff; make top-test-signoff, whose second run corrupts word 1000 of slot 7 on the block reader's reads only
     - passes; the sign-off reports agree 19, input mismatch 1, with the mismatch in slot 7. The table keeps the last pass of each slot only, so the sign-off uses a replay count of 1 (known issues)

Held frames
-----------

Rows 15 to 19 are the cases worked through the plan of the held frames of
continuous mode before they were built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 15
     - After a board reset no clip is kept. A frame is held in slot 20 and the host sends CLIP_READ for slot 20. A manager that answers with the first status that applies returns 6 (no valid clip) before it looks at the slot, 7 with a clip kept (every slot above 19 is beyond the clip) and 5 during a recording, so a held frame could only be read while a clip was kept.
     - major
     - A request for slot 20 to 23 is decided ahead of the clip statuses. It is granted with attempt 0 when that slot is held, refused with the new status 9 otherwise, and a slot is beyond range only above 23 (Frame store protocol, Held frames).
     - top-level case finding15_readback_modes (the held slot read back whole with no clip, with a clip kept and during a recording, and 9 for a ring slot not held) and readback_refusals; slot manager case hold_readback_decisions; speed bridge case "mode changes" of the hold run (make sdram-test); hold model planted bug ``cex_hold_readback_of_spare_refused``
     - passes; design copy ring-readback-after-clip fails finding15_readback_modes with status 6 (make top-test-mutants, outside CI), and the speed bridge plant that grants the held slot only with a clip kept is caught (make sdram-test)
   * - 16
     - At 1080p the host writes HOLD_REQUEST = 1 and the next ring grant, slot 21, is read for about 42 ms. At 30 ms the host writes 2. A manager that serves at once holds nothing yet, so it releases nothing and arms 2. At ``rd_done`` slot 21 is held under 1 and the next marked grant under 2, so two slots are held and after a second such race the ring has too few slots. In the mirror case a core reset aborts the read of the frame marked 1, the next grant is marked 1 again and 2 counts as served but is never armed.
     - critical
     - A new level is served only when no marked grant is in flight. At the end of a marked grant its number is compared with the level of that cycle. Equal, ``rd_done`` holds the slot and an abort marks the next grant again. Different, the slot stays in the ring and the level is served in the same cycle. The ring is always three slots with the fourth held or spare. HOLD_STATUS shows a marked grant in flight.
     - slot manager cases hold_level_in_grant_cycle, hold_level_mid_read, hold_level_in_done_cycle, hold_level_in_abort_cycle, hold_level_zero_during_read and hold_ring_of_three, with the random runs (make slot-test); top-level case finding16_level_changed_in_marked_read; hold model (make model), which changes the level between a marked grant and its end
     - passes; the hold model found that a serve one cycle after the end lost a level that returned to the old number in that cycle, so the serve moved into the cycle of the end (``cex_hold_level_back_after_marked_end``). Its planted bug that serves during a marked grant is caught, and so is the slot manager mutant of it (make slot-test-mutants)
   * - 17
     - Hold 1 is scored as frame 812, so HOLD_INFO reads {1, 812}. The host writes 0 and then 1 again. HOLD_INFO already shows 1 before the new frame is granted, and if a core reset cuts the new frame it keeps showing it, so the host compares the new held frame with the CRC of frame 812 and reports an input mismatch instead of not scored. A CRC latched at the last pixel also shows a frame whose records a core reset in the barrier abandoned.
     - major
     - Every HOLD_REQUEST write clears a valid bit in HOLD_INFO. The hold monitor keeps the marked frame's CRC from the last pixel and sets the valid bit only when that frame's frame record has ended on the result port. A core reset drops the pending CRC. A hold counts as scored when HOLD_INFO is valid with the number and frame number of HOLD_STATUS.
     - top-level cases finding17_core_reset_cuts_marked_frame (1, 0, 1 with the second marked frame cut) and finding17_core_reset_in_barrier (the reset 2,543 core cycles after the marked frame's last pixel), both not scored with no record; hold monitor cases request_clears, core_reset_cuts and request_again (make hold-test)
     - passes; design copy monitor-scores-at-last-pixel fails finding17_core_reset_in_barrier (make top-test-mutants, outside CI), and the eight plants of make hold-test are caught
   * - 18
     - Hold 1 is frame 812 in slot 20 and half of it has been read back when the SDRAM domain is reset. A manager that leaves reset with its copy of the bundle at the reset value takes 0 as served, sees the resent level 1 and arms it. Frame numbers restart, so frame 0 is held in slot 20 under 1 and HOLD_STATUS shows held, not lost. The host reissues CLIP_READ from its first missing offset and splices two frames.
     - major
     - The last number served is kept in a register that only the board reset clears, and the manager ignores the bundle until it has delivered the level after the reset. The resent level then arms nothing, HOLD_STATUS shows lost, the reissue is refused with status 9, and a number written during the reset still arms.
     - top-level case finding18_sdram_reset_mid_readback; slot manager cases hold_sdram_reset_while_armed, hold_sdram_reset_in_flight, hold_sdram_reset_while_held, hold_sdram_reset_in_readback, hold_sdram_reset_number_written and hold_sdram_reset_beside_serve; speed bridge case "SDRAM-domain reset" of the hold run (make sdram-test); hold model, whose reset clears the manager's copy of the bundle and delivers the level in a later step
     - passes; design copy attempt-cleared-by-sdram-reset, which now also clears the number served, fails finding18_sdram_reset_mid_readback (make top-test-mutants, outside CI); the hold model's planted bug ``cex_hold_served_survives_sdram_reset`` and the speed bridge plant that ignores the bundle's valid are caught
   * - 19
     - The release 2.1 model has 27,150,264 states in about 200 s, so five minutes allows about 41 to 45 million. A fourth ring slot, held or spare, multiplies the states by at least four, about 108 million and 725 s before the hold numbers and the level are counted.
     - minor
     - The release 2.1 model keeps its ring of three, because the ring rules do not change. The hold is checked in a second model of continuous mode alone, and each model states what it leaves out (Frame store protocol, Hold model).
     - make model, both models, each within five minutes
     - passes in the release 2.2 run (Release 2.2 run record): the frame-store model 27,150,264 states in 198 s and the hold model 2,860,060 states in 16 s, run alone, with every planted bug of both caught (28 verifiers). With the machine shared the frame-store model took 180 s to 290 s, so it has little room left

Board bring-up and link integrity
---------------------------------

Rows 20 to 24 are the cases worked through the plan of release 2.3, which makes
the clock phases adjustable and the SDRAM testable from the host and the host link
lossless.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 20
     - At 1080p a frame's records take 2,592 words of a 4,096-word result FIFO. An acknowledgement travels in the RESULT_READ after the one that carried its record, so with a poll every 40 ms a record that ends just after a poll is freed about 80 ms later, while the next frame's records end 50 ms (continuous) or 41.6 ms (replay) after the first. Three map records of the next frame are dropped in most frames.
     - critical
     - The result FIFO holds 8,192 words, three 1080p frames of records. The Host protocol derives the longest time from a record's end to its acknowledgement (149.5 ms in continuous mode, 124.0 ms in clip replay) and the poll interval that keeps it (20 ms with max_words of at least 4,096), and the host tool polls within it.
     - top-level runs at 1920 x 1080 in continuous mode and in clip replay with the host polling at the documented interval just after each record burst and 65,536-word read-backs between polls (outside CI), and a host that stalls past the bound at 240 x 240; USB unit case acknowledged_stream_cuts
     - passes at full size before the release run (Full-size runs of the release 2.3 work): 0 records dropped in both modes, least FIFO room 5,594 and 5,062 of 8,191 words; the stalled host's 186 drops are all counted and flagged, and the plant that polls every 80 ms drops 526 records (make top-test). Not yet run in a release
   * - 21
     - A link reset cuts the response of a CONTRAST_DATA write, tag 0x41, after the write was made. The resync reads FPGA_ID with tag 0x42, which becomes the last tag, so the resend of 0x41 no longer matches, the write is made again and every later table entry lands one address high. A new host process that starts its tags at 1 meets the previous process's last tag about once in 256 starts.
     - major
     - The bridge keeps a copy of the last REG_READ or REG_WRITE with its words and response and a valid bit that only the board reset clears, and answers only an exact resend from it. The resync probe is the resend of the lost command or a REG_READ_REPEAT, which never touches the copy, and a new process opens the link with a REG_READ_REPEAT of PROTOCOL_VERSION and then reads FPGA_ID. A link reset no longer withdraws a register access that has started (Host protocol, Command copy).
     - USB unit cases cut_write_resent_once (CONTRAST_DATA and SOFT_RESET responses cut after each word, each write counted on the register bus), new_process_after_last_tag and copy_cleared_by_board_reset_only (make usb-test); host tests of the resend and the opening (make host-test)
     - passes (42 of 42 USB unit cases); the plant BVM_PLANT_COPY_IGNORES_ARGS is caught (make usb-test-plants). The test bench first found that a link reset while the bridge waited for the register acknowledge left the copy unset, so the resend wrote twice; the handshake is now reset by the board reset only
   * - 22
     - The host has acknowledged sequence 1,000 when the board is reset. The counter restarts at 0 and the next RESULT_READ still carries 1,000, so records 0 to 1,000 are freed unsent as they end and the host sees 1,001 follow 1,000 with no gap.
     - major
     - An acknowledgement is honoured only when it carries the bridge's board epoch, which steps at every board reset, and names a record sent since the board reset and not yet freed. Otherwise nothing is freed and the response carries status 11.
     - USB unit case board_reset_at_acknowledged_numbers (board resets at acknowledged numbers 1,000, 32,767 and 40,000); host tests of the epoch
     - passes; the plants BVM_PLANT_ACK_NO_EPOCH, BVM_PLANT_ACK_NO_RANGE and BVM_PLANT_EPOCH_FIXED are caught (make usb-test-plants)
   * - 23
     - In continuous mode the frame reader is 10 ms into a frame and the writer is storing the next when the host sets the memory test mode. If the engine starts at once, the block scores test patterns and the writer's last bursts show as failing lanes. If the writer and reader are stopped instead, a marked read that ends after entry is held although the entry loses every held frame.
     - major
     - The engine starts only after the writer, the frame reader, any read-back and any marked read have ended, and MEMTEST_STATUS shows the wait. A marked read that ends after entry releases its slot (Frame store protocol, Memory test mode).
     - speed bridge cases of --memtest-entry (entry in mid-write, in mid-read, with a marked grant in flight and from clip replay with a read-back running) and the plants of sdram-negative-memtest (make sdram-test); slot manager memory test cases (make slot-test); top-level cases memtest_entry_mid_write, memtest_entry_mid_read, memtest_entry_marked_grant and memtest_entry_replay_readback (make top-test); memory test model (make model)
     - passes (78 of 78 entry cases; 9 of 9 memory test plants caught, among them an engine that does not wait and a marked read held after entry; the top-level plants engine_early, memtest_hold_kept and memtest_clip_kept are caught; the model's 11 planted bugs are caught). At top level a read-back cannot still be running at the entry, because the MODE write is served after its answer
   * - 24
     - By the assumed budget about 9 of the 48 steps of ``clk_sdram_pin`` pass. At a step that samples the command pins in mid-transition the SDRAM can take a mode register set with a mixed address. The mode register is loaded only at initialization, so a wrong CAS latency stays, every later step fails and the widest passing run is cut short.
     - major
     - Every run of the memory test engine begins by precharging every bank and loading the mode register again, and leaving the memory test mode does the same before the writer starts (SDRAM, Mode register reload).
     - speed bridge memory test case with a model that takes a CAS-latency-2 mode register set at one failing step (make sdram-test); host test of the calibration with a wrong mode register loaded at one step (make host-test); calibrate through the pipe transport with a stray mode register set at one failing step, at 240 x 240 and at 1920 x 1080 (make top-test-signoff, make top-test-calibrate-full)
     - passes; the plant that removes the reload at run start is caught (sdram-negative-memtest), and the bench plant that keeps the stray mode register after every reload is caught in the calibration runs. At 1920 x 1080 the chosen steps were 15 and 30 at the windows' centres, on a working tree before the engine's run count landed (Full-size runs of the release 2.3 work)
