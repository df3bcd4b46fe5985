// FPGA core level

`default_nettype none

module bvm_fpga #(
    parameter int SDRAM_INIT_CYCLES = 26667,
    parameter int VIDEO_HOLD_CYCLES = 2500,
    parameter int USB_HOLD_CYCLES   = 2500,
    parameter int RESET_HOLD_CYCLES = 16
) (
    input  wire logic        clk_ref,
    input  wire logic        clk_video,
    input  wire logic        clk_sdram,
    input  wire logic        clk_core,
    input  wire logic        clk_usb,
    input  wire logic        usb_clk,
    input  wire logic        pll_video_lock,
    input  wire logic        pll_sys_lock,
    input  wire logic        pll_usb_lock,
    input  wire logic        btn_rst_n,

    output logic      [1:0]  pll_video_phase_sel,
    output logic             pll_video_phase_dir,
    output logic             pll_video_phase_step,
    output logic      [1:0]  pll_sys_phase_sel,
    output logic             pll_sys_phase_dir,
    output logic             pll_sys_phase_step,

    input  wire logic [9:0]  vid_y,
    input  wire logic [9:0]  vid_c,
    input  wire logic        vid_lock,
    output logic             vid_rst_n,

    output logic             sdr_cke,
    output logic             sdr_cs_n,
    output logic             sdr_ras_n,
    output logic             sdr_cas_n,
    output logic             sdr_we_n,
    output logic [1:0]       sdr_ba,
    output logic [12:0]      sdr_a,
    output logic [3:0]       sdr_dqm,
    output logic [31:0]      sdr_dq_o,
    output logic [31:0]      sdr_dq_oe,
    input  wire logic [31:0] sdr_dq_i,

    input  wire logic [15:0] usb_data_i,
    output logic [15:0]      usb_data_o,
    output logic [15:0]      usb_data_oe,
    input  wire logic [1:0]  usb_be_i,
    output logic [1:0]       usb_be_o,
    output logic [1:0]       usb_be_oe,
    input  wire logic        usb_txe_n,
    input  wire logic        usb_rxf_n,
    output logic             usb_wr_n,
    output logic             usb_rd_n,
    output logic             usb_oe_n,
    output logic             usb_reset_n,
    input  wire logic        usb_wakeup_n,
    input  wire logic [1:0]  usb_gpio,

    output logic [3:0]       led,

    output logic             mon_pix_valid,
    output logic             mon_pix_ready,
    output logic [9:0]       mon_pix_code,
    output logic             mon_pix_sof,
    output logic             mon_pix_eol,
    output logic             mon_pix_abort,
    output logic [15:0]      mon_pix_tag,
    output logic             mon_block_rst
);

    // Resets
    logic rst_ref;
    logic rst_video;
    logic rst_sdram;
    logic rst_core;
    logic rst_core_board;
    logic rst_usb;
    logic rst_usb_link;
    logic video_healthy;
    logic usb_clock_running;
    logic usb_clock_beat;
    logic usb_clock_late;
    logic [2:0] soft_reset_req_core;
    logic [2:0] soft_reset_done_core;
    logic [2:0] domain_status_core;
    logic       sdram_init_done_core;
    logic       warn_video_sdram;
    logic       warn_sdram_video;
    logic       warn_sdram_core;
    logic       warn_core_sdram;
    logic       warn_core_core;
    logic       core_warned;
    logic       flush_video;
    logic       flush_capture_read;
    logic       flush_pixel_write;
    logic       flush_pixel_read;
    logic [15:0] video_rate_core;
    logic [15:0] video_rate_ref;

    bvm_reset_ctrl #(
        .RESET_HOLD_CYCLES (RESET_HOLD_CYCLES),
        .VIDEO_HOLD_CYCLES (VIDEO_HOLD_CYCLES)
    ) u_reset_ctrl (
        .clk_ref         (clk_ref),
        .btn_rst_n       (btn_rst_n),
        .pll_sys_lock    (pll_sys_lock),
        .pll_usb_lock    (pll_usb_lock),
        .usb_clock_running (usb_clock_running),
        .usb_clock_late  (usb_clock_late),
        .video_healthy   (video_healthy),
        .clk_video       (clk_video),
        .clk_sdram       (clk_sdram),
        .clk_core        (clk_core),
        .clk_usb         (clk_usb),
        .soft_reset_req  (soft_reset_req_core),
        .soft_reset_done (soft_reset_done_core),
        .domain_status   (domain_status_core),
        .rst_ref         (rst_ref),
        .rst_video       (rst_video),
        .rst_sdram       (rst_sdram),
        .rst_core        (rst_core),
        .rst_core_board  (rst_core_board),
        .rst_usb         (rst_usb),
        .rst_usb_link    (rst_usb_link),
        .warn_video_sdram (warn_video_sdram),
        .warn_sdram_video (warn_sdram_video),
        .warn_sdram_core  (warn_sdram_core),
        .warn_core_sdram  (warn_core_sdram),
        .warn_core_usb    (),
        .warn_core_core   (warn_core_core)
    );

    assign vid_rst_n = !rst_ref;

    // Retime the reset warnings next to the FIFO sides that they block. The
    // reset control waits for their echo over two clk_ref cycles, far longer
    // than the extra cycle.
    always_ff @(posedge clk_video or posedge rst_video)
        if (rst_video) flush_video <= 1'b1;
        else           flush_video <= warn_sdram_video;

    always_ff @(posedge clk_sdram or posedge rst_sdram)
        if (rst_sdram) begin
            flush_capture_read <= 1'b1;
            flush_pixel_write  <= 1'b1;
        end else begin
            flush_capture_read <= warn_video_sdram;
            flush_pixel_write  <= warn_core_sdram;
        end

    always_ff @(posedge clk_core or posedge rst_core)
        if (rst_core) flush_pixel_read <= 1'b1;
        else          flush_pixel_read <= warn_sdram_core;

    // Close the core registers that survive a core reset while it is announced.
    // The result FIFO's write side, the input CRC table, the hold registers and
    // the APB master take enables and data from logic that rst_core clears
    // asynchronously, so they stop taking them before it asserts. Once rst_core
    // has come through a synchronizer the logic behind them is settled in
    // reset, so they open again and the block answers its first access after
    // the release.
    logic core_reset_seen;
    logic core_reset_taken;

    bvm_sync u_core_reset_sync (.clk(clk_core), .rst(rst_core_board), .d(rst_core), .q(core_reset_seen));

    always_ff @(posedge clk_core or posedge rst_core_board)
        if (rst_core_board) begin
            core_reset_taken <= 1'b0;
            core_warned      <= 1'b1;
        end else begin
            core_reset_taken <= warn_core_core && (core_reset_taken || core_reset_seen);
            core_warned      <= warn_core_core && !core_reset_taken && !core_reset_seen;
        end

    // FT600 clock health
    bvm_usb_clock_monitor #(.HOLD_CYCLES(USB_HOLD_CYCLES)) u_usb_monitor (
        .usb_clk           (usb_clk),
        .clk_ref           (clk_ref),
        .rst_ref           (rst_ref),
        .usb_clock_running (usb_clock_running),
        .clk_usb           (clk_usb),
        .rst_usb           (rst_usb),
        .usb_clock_beat    (usb_clock_beat),
        .usb_clock_late    (usb_clock_late)
    );

    // Video clock health
    bvm_toggle_bundle #(.WIDTH(16)) u_rate_bundle (
        .src_clk   (clk_core),
        .src_rst   (rst_core_board),
        .src_data  (video_rate_core),
        .dst_clk   (clk_ref),
        .dst_rst   (rst_ref),
        .dst_data  (video_rate_ref),
        .dst_valid ()
    );

    bvm_video_monitor u_video_monitor (
        .clk_ref        (clk_ref),
        .rst_ref        (rst_ref),
        .clk_video      (clk_video),
        .video_rate     (video_rate_ref),
        .pll_video_lock (pll_video_lock),
        .vid_lock       (vid_lock),
        .video_healthy  (video_healthy),
        .window_count   ()
    );

    // Controls from the FPGA registers
    logic [2:0]  mode_core;
    logic [7:0]  replay_count_core;
    logic [1:0]  hold_request_core;
    logic [15:0] video_width_core;
    logic [15:0] video_height_core;
    logic [15:0] line_clocks_core;
    logic [15:0] frame_lines_core;
    logic         memtest_start_sdram;
    logic [84:0]  memtest_fields_sdram;
    logic [211:0] memtest_report_sdram;
    logic         pin_step_req;
    logic         pin_step_ack;
    logic         phase_video_write_core;
    logic         phase_sdram_write_core;
    logic [5:0]   phase_target_core;
    logic [25:0]  phase_state_core;
    logic         code_window_core;
    logic [1:0]   code_window_count_core;
    logic [1:0]   code_window_seen_core;
    logic [191:0] code_counts_core;
    logic         memtest_start_core;
    logic [3:0]   memtest_tests_core;
    logic [23:0]  memtest_base_core;
    logic [24:0]  memtest_count_core;
    logic [31:0]  memtest_seed_core;
    logic [255:0] memtest_report_core;

    logic [15:0] video_width;
    logic [15:0] video_height;
    logic [15:0] line_clocks;
    logic        capture_enable;
    logic        video_cfg_valid;

    logic        code_window_video;
    logic [1:0]  code_window_count_video;

    bvm_toggle_bundle #(.WIDTH(52)) u_video_bundle (
        .src_clk   (clk_core),
        .src_rst   (rst_core_board),
        .src_data  ({code_window_core, code_window_count_core, mode_core[1:0] != 2'd0,
                     line_clocks_core, video_height_core, video_width_core}),
        .dst_clk   (clk_video),
        .dst_rst   (rst_video),
        .dst_data  ({code_window_video, code_window_count_video, capture_enable,
                     line_clocks, video_height, video_width}),
        .dst_valid (video_cfg_valid)
    );

    // Echo the window count two cycles after capture has the window, so
    // that a snapshot showing it was taken after the counters cleared
    logic [1:0] code_window_echo [2];

    always_ff @(posedge clk_video or posedge rst_video)
        if (rst_video) begin
            code_window_echo[0] <= 2'd0;
            code_window_echo[1] <= 2'd0;
        end else begin
            code_window_echo[0] <= code_window_count_video;
            code_window_echo[1] <= code_window_echo[0];
        end

    logic [1:0]  hold_level_sdram;
    logic        hold_valid_sdram;
    logic [2:0]  mode_sdram;
    logic [7:0]  replay_count_sdram;
    logic [15:0] width_sdram;
    logic [15:0] height_sdram;

    // The manager ignores the hold level until the bundle has delivered it.
    // Serving the reset value 0 would let the level sent again after an
    // SDRAM-domain reset hold a new frame under the old number.
    bvm_toggle_bundle #(.WIDTH(45)) u_sdram_bundle (
        .src_clk   (clk_core),
        .src_rst   (rst_core_board),
        .src_data  ({hold_request_core, mode_core, replay_count_core, video_height_core, video_width_core}),
        .dst_clk   (clk_sdram),
        .dst_rst   (rst_sdram),
        .dst_data  ({hold_level_sdram, mode_sdram, replay_count_sdram, height_sdram, width_sdram}),
        .dst_valid (hold_valid_sdram)
    );

    // Video capture
    logic        cap_wr_valid;
    logic        cap_wr_ready;
    logic [35:0] cap_wr_data;
    logic        cap_wr_other_in_reset;
    logic        capture_valid;
    logic        capture_ready;
    logic [35:0] capture_data;
    logic        capture_flush;
    logic        stage_valid;
    logic        stage_ready;
    logic [35:0] stage_data;
    logic        frame_captured;
    logic        capture_in_frame;
    logic        frame_aborted;
    logic [6:0]  video_event;
    logic        video_step_notice;
    logic [191:0] code_counts_video;

    bvm_capture u_capture (
        .clk_video         (clk_video),
        .rst_video         (rst_video),
        .vid_y             (vid_y),
        .vid_c             (vid_c),
        .width             (video_width),
        .height            (video_height),
        .line_total        (line_clocks),
        .cfg_valid         (video_cfg_valid),
        .capture_enable    (capture_enable),
        .wr_valid          (capture_valid),
        .wr_ready          (capture_ready),
        .wr_data           (capture_data),
        .wr_other_in_reset (capture_flush),
        .in_frame          (capture_in_frame),
        .frame_captured    (frame_captured),
        .frame_aborted     (frame_aborted),
        .err_line_length   (video_event[1]),
        .err_line_count    (video_event[2]),
        .err_sync          (video_event[3]),
        .err_timeout       (video_event[4]),
        .err_overflow      (video_event[5]),
        .err_phase_step    (video_event[6]),
        .phase_step_notice (video_step_notice),
        .count_window      (code_window_video),
        .luma_code_errors  (code_counts_video[31:0]),
        .chroma_code_errors (code_counts_video[63:32]),
        .luma_codes        (code_counts_video[95:64]),
        .chroma_codes      (code_counts_video[127:96]),
        .line_length_errors (code_counts_video[159:128]),
        .frames_discarded  (code_counts_video[191:160])
    );

    assign video_event[0] = 1'b0;

    // Three stages from the capture unit at the video pins to the capture FIFO
    // beside the SDRAM, the middle one halfway across the die
    always_ff @(posedge clk_video or posedge rst_video)
        if (rst_video) capture_flush <= 1'b1;
        else           capture_flush <= cap_wr_other_in_reset || flush_video;

    bvm_pipe_stage #(.WIDTH(36)) u_capture_stage_near (
        .clk       (clk_video),
        .rst       (rst_video),
        .flush     (capture_flush),
        .in_valid  (capture_valid),
        .in_ready  (capture_ready),
        .in_data   (capture_data),
        .out_valid (stage_valid),
        .out_ready (stage_ready),
        .out_data  (stage_data)
    );

    logic        stage_mid_valid;
    logic        stage_mid_ready;
    logic [35:0] stage_mid_data;

    bvm_pipe_stage #(.WIDTH(36)) u_capture_stage_mid (
        .clk       (clk_video),
        .rst       (rst_video),
        .flush     (capture_flush),
        .in_valid  (stage_valid),
        .in_ready  (stage_ready),
        .in_data   (stage_data),
        .out_valid (stage_mid_valid),
        .out_ready (stage_mid_ready),
        .out_data  (stage_mid_data)
    );

    bvm_pipe_stage #(.WIDTH(36)) u_capture_stage_far (
        .clk       (clk_video),
        .rst       (rst_video),
        .flush     (capture_flush),
        .in_valid  (stage_mid_valid),
        .in_ready  (stage_mid_ready),
        .in_data   (stage_mid_data),
        .out_valid (cap_wr_valid),
        .out_ready (cap_wr_ready),
        .out_data  (cap_wr_data)
    );

    // Count video events across video-domain resets
    logic        rst_video_board;
    logic        video_in_reset;
    logic        frame_open;
    logic [1:0]  idle_cycles;
    logic        abort_seen;
    logic [31:0] video_aborts;
    logic [31:0] frames_captured;
    logic [6:0]  video_event_toggle;

    bvm_reset_sync u_video_board_reset (
        .clk     (clk_video),
        .arst_in (rst_core_board),
        .rst_out (rst_video_board)
    );

    bvm_sync u_video_reset_sync (
        .clk (clk_video),
        .rst (rst_video_board),
        .d   (rst_video),
        .q   (video_in_reset)
    );

    // Take the capture unit's flags into one flop each before any count or
    // state uses them. A video-domain reset clears them between two edges,
    // and a single flop then takes the old or the new value whole, where a
    // counter could take some of its bits from each.
    logic       in_frame_taken;
    logic       aborted_taken;
    logic       captured_taken;
    logic [6:0] event_taken;

    always_ff @(posedge clk_video or posedge rst_video_board) begin
        if (rst_video_board) begin
            in_frame_taken <= 1'b0;
            aborted_taken  <= 1'b0;
            captured_taken <= 1'b0;
            event_taken    <= '0;
        end else begin
            in_frame_taken <= capture_in_frame;
            aborted_taken  <= frame_aborted;
            captured_taken <= frame_captured;
            event_taken    <= video_event;
        end
    end

    // Count a frame cut by a video-domain reset once. The capture unit clears
    // in_frame at once, so a frame is held open for three idle cycles, which
    // covers the two-cycle delay of the reset synchronizer.
    always_ff @(posedge clk_video or posedge rst_video_board) begin
        if (rst_video_board) begin
            frame_open         <= 1'b0;
            idle_cycles        <= '0;
            abort_seen         <= 1'b0;
            video_aborts       <= '0;
            frames_captured    <= '0;
            video_event_toggle <= '0;
        end else begin
            idle_cycles <= in_frame_taken ? 2'd0 : (idle_cycles == 2'd3 ? idle_cycles : idle_cycles + 2'd1);

            if (video_in_reset && frame_open)
                frame_open <= 1'b0;
            else if (in_frame_taken)
                frame_open <= 1'b1;
            else if (idle_cycles == 2'd3)
                frame_open <= 1'b0;

            // Register the abort before the counter, so the reset synchronizer
            // drives one flop and not the carry chain
            abort_seen         <= aborted_taken || (video_in_reset && frame_open);
            video_aborts       <= video_aborts + {31'd0, abort_seen};
            frames_captured    <= frames_captured + {31'd0, captured_taken};
            video_event_toggle <= video_event_toggle ^ event_taken;
        end
    end

    // Capture FIFO
    logic        cap_rd_valid;
    logic        cap_rd_ready;
    logic [35:0] cap_rd_data;
    logic        cap_rd_other_in_reset;

    bvm_async_fifo #(.WIDTH(36), .DEPTH_LOG2(10)) u_capture_fifo (
        .wr_clk            (clk_video),
        .wr_rst            (rst_video),
        .wr_flush_req      (flush_video),
        .wr_valid          (cap_wr_valid),
        .wr_ready          (cap_wr_ready),
        .wr_data           (cap_wr_data),
        .wr_level          (),
        .wr_other_in_reset (cap_wr_other_in_reset),
        .wr_open           (),
        .rd_clk            (clk_sdram),
        .rd_rst            (rst_sdram),
        .rd_flush_req      (flush_capture_read),
        .rd_valid          (cap_rd_valid),
        .rd_ready          (cap_rd_ready),
        .rd_data           (cap_rd_data),
        .rd_level          (),
        .rd_other_in_reset (cap_rd_other_in_reset),
        .rd_open           ()
    );

    // SDRAM speed bridge
    logic        pix_wr_valid;
    logic        pix_wr_ready;
    logic [35:0] pix_wr_data;
    logic        pix_wr_other_in_reset;
    logic [31:0] frames_stored;
    logic [31:0] frames_read;
    logic [31:0] store_status;
    logic [31:0] hold_status;
    logic        sdram_init_done;
    logic        rst_sdram_board;

    logic        readback_request_valid;
    logic [54:0] readback_request_data;
    logic        readback_wr_open;
    logic        readback_wr_valid;
    logic        readback_wr_ready;
    logic [35:0] readback_wr_data;
    logic [10:0] readback_wr_level;

    bvm_reset_sync u_sdram_board_reset (
        .clk     (clk_sdram),
        .arst_in (rst_core_board),
        .rst_out (rst_sdram_board)
    );

    bvm_speed_bridge #(
        .INIT_CYCLES (SDRAM_INIT_CYCLES)
    ) u_speed_bridge (
        .clk                (clk_sdram),
        .rst                (rst_sdram),
        .rst_board          (rst_sdram_board),
        .mode               (mode_sdram),
        .replay_count       (replay_count_sdram),
        .width              (width_sdram),
        .height             (height_sdram),
        .hold_level         (hold_level_sdram),
        .hold_valid         (hold_valid_sdram),
        .cap_valid          (cap_rd_valid),
        .cap_ready          (cap_rd_ready),
        .cap_data           (cap_rd_data),
        .cap_fifo_reset_req (cap_rd_other_in_reset || flush_capture_read),
        .pix_valid          (pix_wr_valid),
        .pix_ready          (pix_wr_ready),
        .pix_data           (pix_wr_data),
        .pix_fifo_reset_req (pix_wr_other_in_reset || flush_pixel_write),
        .rb_request_valid   (readback_request_valid),
        .rb_request_data    (readback_request_data),
        .rb_fifo_open       (readback_wr_open),
        .rb_fifo_valid      (readback_wr_valid),
        .rb_fifo_ready      (readback_wr_ready),
        .rb_fifo_data       (readback_wr_data),
        .rb_fifo_level      (readback_wr_level),
        .frames_stored      (frames_stored),
        .frames_read        (frames_read),
        .store_status       (store_status),
        .hold_status        (hold_status),
        .init_done          (sdram_init_done),
        .mt_start           (memtest_start_sdram),
        .mt_tests           (memtest_fields_sdram[84:81]),
        .mt_base            (memtest_fields_sdram[80:57]),
        .mt_count           (memtest_fields_sdram[56:32]),
        .mt_seed            (memtest_fields_sdram[31:0]),
        .mt_status          (memtest_report_sdram[31:0]),
        .mt_errors          (memtest_report_sdram[63:32]),
        .mt_first_address   (memtest_report_sdram[87:64]),
        .mt_first_expected  (memtest_report_sdram[119:88]),
        .mt_first_read      (memtest_report_sdram[151:120]),
        .mt_dq_lanes        (memtest_report_sdram[183:152]),
        .mt_address_lanes   (memtest_report_sdram[207:184]),
        .mt_dqm_lanes       (memtest_report_sdram[211:208]),
        .pin_step_req       (pin_step_req),
        .pin_step_ack       (pin_step_ack),
        .sdr_cke            (sdr_cke),
        .sdr_cs_n           (sdr_cs_n),
        .sdr_ras_n          (sdr_ras_n),
        .sdr_cas_n          (sdr_cas_n),
        .sdr_we_n           (sdr_we_n),
        .sdr_ba             (sdr_ba),
        .sdr_a              (sdr_a),
        .sdr_dqm            (sdr_dqm),
        .sdr_dq_o           (sdr_dq_o),
        .sdr_dq_oe          (sdr_dq_oe),
        .sdr_dq_i           (sdr_dq_i)
    );

    // Pixel FIFO
    logic        pix_rd_valid;
    logic        pix_rd_ready;
    logic [35:0] pix_rd_data;
    logic        pix_rd_other_in_reset;

    bvm_async_fifo #(.WIDTH(36), .DEPTH_LOG2(10)) u_pixel_fifo (
        .wr_clk            (clk_sdram),
        .wr_rst            (rst_sdram),
        .wr_flush_req      (flush_pixel_write),
        .wr_valid          (pix_wr_valid),
        .wr_ready          (pix_wr_ready),
        .wr_data           (pix_wr_data),
        .wr_level          (),
        .wr_other_in_reset (pix_wr_other_in_reset),
        .wr_open           (),
        .rd_clk            (clk_core),
        .rd_rst            (rst_core),
        .rd_flush_req      (flush_pixel_read),
        .rd_valid          (pix_rd_valid),
        .rd_ready          (pix_rd_ready),
        .rd_data           (pix_rd_data),
        .rd_level          (),
        .rd_other_in_reset (pix_rd_other_in_reset),
        .rd_open           ()
    );

    // Unpacker
    logic        pix_valid;
    logic        pix_ready;
    logic [9:0]  pix_code;
    logic        pix_sof;
    logic        pix_eol;
    logic        pix_abort;
    logic [15:0] pix_tag;
    logic        pix_restart;
    logic        input_crc_write;
    logic [31:0] input_crc_value;
    logic [31:0] input_crc_info;
    logic        hold_crc_write;
    logic [31:0] hold_crc_value;
    logic [31:0] hold_crc_info;
    logic        hold_scored;
    logic [31:0] scored_crc;
    logic [31:0] scored_info;

    bvm_unpacker u_unpacker (
        .clk          (clk_core),
        .rst          (rst_core),
        .word_valid   (pix_rd_valid),
        .word_ready   (pix_rd_ready),
        .word_data    (pix_rd_data),
        .fifo_flushed (pix_rd_other_in_reset || flush_pixel_read),
        .pix_valid    (pix_valid),
        .pix_ready    (pix_ready),
        .pix_code     (pix_code),
        .pix_sof      (pix_sof),
        .pix_eol      (pix_eol),
        .pix_abort    (pix_abort),
        .pix_tag      (pix_tag),
        .pix_restart  (pix_restart),
        .crc_write    (input_crc_write),
        .crc_value    (input_crc_value),
        .crc_info     (input_crc_info),
        .hold_write   (hold_crc_write),
        .hold_crc     (hold_crc_value),
        .hold_info    (hold_crc_info)
    );

    // Register bus
    logic        reg_req;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_write;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        reg_err;

    logic        psel;
    logic        penable;
    logic        pwrite;
    logic [15:0] paddr;
    logic [31:0] pwdata;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    bvm_apb_master u_apb_master (
        .clk_core  (clk_core),
        .rst_core  (rst_core_board),
        .reg_req   (reg_req),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_write (reg_write),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .reg_err   (reg_err),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .paddr     (paddr),
        .pwdata    (pwdata),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr)
    );

    logic        block_select;
    logic        block_psel;
    logic [31:0] block_prdata;
    logic        block_pready;
    logic        block_pslverr;
    logic        fpga_psel;
    logic [31:0] fpga_prdata;
    logic        fpga_pready;
    logic        fpga_pslverr;
    logic        trace_psel;
    logic [31:0] trace_prdata;
    logic        trace_pready;
    logic        trace_pslverr;

    // Keep accesses off the block while a core reset is announced, and answer
    // them as the block does in reset, from a flop rather than from rst_core
    assign block_psel = block_select && !core_warned;

    bvm_apb_decoder u_apb_decoder (
        .psel          (psel),
        .penable       (penable),
        .paddr         (paddr),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .block_psel    (block_select),
        .block_prdata  (core_warned ? 32'd0 : block_prdata),
        .block_pready  (core_warned || block_pready),
        .block_pslverr (core_warned || block_pslverr),
        .fpga_psel     (fpga_psel),
        .fpga_prdata   (fpga_prdata),
        .fpga_pready   (fpga_pready),
        .fpga_pslverr  (fpga_pslverr),
        .trace_psel    (trace_psel),
        .trace_prdata  (trace_prdata),
        .trace_pready  (trace_pready),
        .trace_pslverr (trace_pslverr)
    );

    // Status into clk_core
    logic [63:0] video_counts_core;
    logic [127:0] sdram_status_core;
    logic [6:0]  video_event_sync;
    logic [6:0]  video_event_seen;
    logic [6:0]  video_event_core;
    logic        video_healthy_core;
    logic        video_healthy_seen;
    logic        video_unhealthy_core_pulse;

    bvm_snapshot #(.WIDTH(64)) u_video_snapshot (
        .src_clk  (clk_video),
        .src_rst  (rst_video_board),
        .src_data ({frames_captured, video_aborts}),
        .dst_clk  (clk_core),
        .dst_rst  (rst_core_board),
        .dst_data (video_counts_core)
    );

    bvm_snapshot #(.WIDTH(128)) u_sdram_snapshot (
        .src_clk  (clk_sdram),
        .src_rst  (rst_sdram),
        .src_data ({hold_status, store_status, frames_read, frames_stored}),
        .dst_clk  (clk_core),
        .dst_rst  (rst_core_board),
        .dst_data (sdram_status_core)
    );

    bvm_sync #(.WIDTH(7)) u_video_event_sync (
        .clk (clk_core),
        .rst (rst_core_board),
        .d   (video_event_toggle),
        .q   (video_event_sync)
    );

    // Turn event toggles into pulses
    always_ff @(posedge clk_core or posedge rst_core_board) begin
        if (rst_core_board)
            video_event_seen <= '0;
        else
            video_event_seen <= video_event_sync;
    end

    assign video_event_core = (video_event_sync ^ video_event_seen) | {6'd0, video_unhealthy_core_pulse};

    bvm_sync u_healthy_sync (
        .clk (clk_core),
        .rst (rst_core_board),
        .d   (video_healthy),
        .q   (video_healthy_core)
    );

    always_ff @(posedge clk_core or posedge rst_core_board) begin
        if (rst_core_board)
            video_healthy_seen <= 1'b0;
        else
            video_healthy_seen <= video_healthy_core;
    end

    assign video_unhealthy_core_pulse = video_healthy_seen && !video_healthy_core;

    bvm_sync u_init_done_sync (
        .clk (clk_core),
        .rst (rst_core_board),
        .d   (sdram_init_done),
        .q   (sdram_init_done_core)
    );

    // Bring-up crossings

    // Phase targets, clk_core to clk_ref. A request that a reset replays
    // carries the last target again, so it never moves a phase.
    logic        phase_video_write_ref;
    logic        phase_sdram_write_ref;
    logic [5:0]  phase_video_target_ref;
    logic [5:0]  phase_sdram_target_ref;
    logic [25:0] phase_state_ref;

    bvm_request_crossing #(.WIDTH(6)) u_phase_video_request (
        .src_clk   (clk_core),
        .src_rst   (rst_core_board),
        .src_open  (1'b1),
        .src_send  (phase_video_write_core),
        .src_data  (phase_target_core),
        .dst_clk   (clk_ref),
        .dst_rst   (rst_ref),
        .dst_open  (1'b1),
        .dst_valid (phase_video_write_ref),
        .dst_data  (phase_video_target_ref)
    );

    bvm_request_crossing #(.WIDTH(6)) u_phase_sdram_request (
        .src_clk   (clk_core),
        .src_rst   (rst_core_board),
        .src_open  (1'b1),
        .src_send  (phase_sdram_write_core),
        .src_data  (phase_target_core),
        .dst_clk   (clk_ref),
        .dst_rst   (rst_ref),
        .dst_open  (1'b1),
        .dst_valid (phase_sdram_write_ref),
        .dst_data  (phase_sdram_target_ref)
    );

    bvm_snapshot #(.WIDTH(26)) u_phase_snapshot (
        .src_clk  (clk_ref),
        .src_rst  (rst_ref),
        .src_data (phase_state_ref),
        .dst_clk  (clk_core),
        .dst_rst  (rst_core_board),
        .dst_data (phase_state_core)
    );

    // Code counts, clk_video to clk_core, with the window count that capture has taken
    logic [193:0] code_report_video;

    bvm_snapshot #(.WIDTH(194)) u_code_snapshot (
        .src_clk  (clk_video),
        .src_rst  (rst_video_board),
        .src_data (code_report_video),
        .dst_clk  (clk_core),
        .dst_rst  (rst_core_board),
        .dst_data ({code_window_seen_core, code_counts_core})
    );

    // Memory test start, clk_core to clk_sdram, and its report back
    logic [211:0] memtest_report_seen;

    bvm_request_crossing #(.WIDTH(85)) u_memtest_request (
        .src_clk   (clk_core),
        .src_rst   (rst_core_board),
        .src_open  (1'b1),
        .src_send  (memtest_start_core),
        .src_data  ({memtest_tests_core, memtest_base_core, memtest_count_core, memtest_seed_core}),
        .dst_clk   (clk_sdram),
        .dst_rst   (rst_sdram),
        .dst_open  (!rst_sdram),
        .dst_valid (memtest_start_sdram),
        .dst_data  (memtest_fields_sdram)
    );

    bvm_snapshot #(.WIDTH(212)) u_memtest_snapshot (
        .src_clk  (clk_sdram),
        .src_rst  (rst_sdram),
        .src_data (memtest_report_sdram),
        .dst_clk  (clk_core),
        .dst_rst  (rst_core_board),
        .dst_data (memtest_report_seen)
    );

    assign code_report_video = {code_window_echo[1], code_counts_video};

    // Phase steppers in clk_ref. They have no reset, so a board reset never
    // cuts a step and the applied offsets stay equal to the PLLs' phases.
    bvm_phase_stepper #(.PERIOD_STEPS(32)) u_video_stepper (
        .clk          (clk_ref),
        .write_valid  (phase_video_write_ref),
        .write_target (phase_video_target_ref),
        .target       (phase_state_ref[5:0]),
        .applied      (phase_state_ref[11:6]),
        .busy         (phase_state_ref[12]),
        .phase_sel    (pll_video_phase_sel),
        .phase_dir    (pll_video_phase_dir),
        .phase_step   (pll_video_phase_step),
        .step_notice  (video_step_notice),
        .pin_step_req (),
        .pin_step_ack (1'b0)
    );

    bvm_phase_stepper #(.PERIOD_STEPS(48), .SELF_REFRESH(1)) u_sdram_stepper (
        .clk          (clk_ref),
        .write_valid  (phase_sdram_write_ref),
        .write_target (phase_sdram_target_ref),
        .target       (phase_state_ref[18:13]),
        .applied      (phase_state_ref[24:19]),
        .busy         (phase_state_ref[25]),
        .phase_sel    (pll_sys_phase_sel),
        .phase_dir    (pll_sys_phase_dir),
        .phase_step   (pll_sys_phase_step),
        .step_notice  (),
        .pin_step_req (pin_step_req),
        .pin_step_ack (pin_step_ack)
    );

    // status, errors, first address, expected, read, DQ lanes, address lanes, DQM lanes
    assign memtest_report_core = {28'h0, memtest_report_seen[211:208],
                                  8'h0, memtest_report_seen[207:184],
                                  memtest_report_seen[183:88],
                                  8'h0, memtest_report_seen[87:64],
                                  memtest_report_seen[63:0]};

    bvm_fpga_regs u_fpga_regs (
        .clk_core        (clk_core),
        .rst_board       (rst_core_board),
        .psel            (fpga_psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr[11:0]),
        .pwdata          (pwdata),
        .prdata          (fpga_prdata),
        .pready          (fpga_pready),
        .pslverr         (fpga_pslverr),
        .mode            (mode_core),
        .replay_count    (replay_count_core),
        .video_width     (video_width_core),
        .video_height    (video_height_core),
        .line_clocks     (line_clocks_core),
        .frame_lines     (frame_lines_core),
        .video_rate      (video_rate_core),
        .soft_reset_req  (soft_reset_req_core),
        .soft_reset_done (soft_reset_done_core),
        .hold_request    (hold_request_core),
        .video_events    (video_event_core),
        .video_healthy   (video_healthy_core),
        .video_aborts    (video_counts_core[31:0]),
        .frames_captured (video_counts_core[63:32]),
        .frames_stored   (sdram_status_core[31:0]),
        .frames_read     (sdram_status_core[63:32]),
        .store_status    (sdram_status_core[95:64]),
        .hold_status     (sdram_status_core[127:96]),
        .domain_status   ({sdram_init_done_core, domain_status_core}),
        .crc_write       (input_crc_write && !core_warned),
        .crc_value       (input_crc_value),
        .crc_info        (input_crc_info),
        .hold_scored     (hold_scored && !core_warned),
        .scored_crc      (scored_crc),
        .scored_info     (scored_info),
        .rst_core        (rst_core),
        .phase_video_write (phase_video_write_core),
        .phase_sdram_write (phase_sdram_write_core),
        .phase_target    (phase_target_core),
        .phase_video_state (phase_state_core[12:0]),
        .phase_sdram_state (phase_state_core[25:13]),
        .code_window     (code_window_core),
        .code_window_count (code_window_count_core),
        .code_window_seen (code_window_seen_core),
        .code_counts     (code_counts_core),
        .memtest_start   (memtest_start_core),
        .memtest_tests   (memtest_tests_core),
        .memtest_base    (memtest_base_core),
        .memtest_count   (memtest_count_core),
        .memtest_seed    (memtest_seed_core),
        .memtest_report  (memtest_report_core)
    );

    // Banding-visibility block
    logic        res_valid;
    logic        res_ready;
    logic [31:0] res_data;
    logic        res_sor;
    logic        res_eor;
    logic [12:0] res_space;
    logic [63:0] dbg_probe;
    logic [4:0]  dbg_phase;
    logic [2:0]  dbg_mark;

    bvm_block #(.SCALES_BUILT(5)) u_block (
        .clk         (clk_core),
        .rst         (rst_core),
        .pix_valid   (pix_valid),
        .pix_ready   (pix_ready),
        .pix_code    (pix_code),
        .pix_sof     (pix_sof),
        .pix_eol     (pix_eol),
        .pix_abort   (pix_abort),
        .pix_tag     (pix_tag),
        .pix_restart (pix_restart),
        .psel        (block_psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .paddr       (paddr),
        .pwdata      (pwdata),
        .prdata      (block_prdata),
        .pready      (block_pready),
        .pslverr     (block_pslverr),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_data    (res_data),
        .res_sor     (res_sor),
        .res_eor     (res_eor),
        .res_space   (res_space),
        .dbg_probe   (dbg_probe),
        .dbg_phase   (dbg_phase),
        .dbg_mark    (dbg_mark)
    );

    // Hold scoring on the result port
    bvm_hold_monitor u_hold_monitor (
        .clk         (clk_core),
        .rst         (rst_core),
        .hold_write  (hold_crc_write),
        .hold_crc    (hold_crc_value),
        .hold_info   (hold_crc_info),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_data    (res_data),
        .res_sor     (res_sor),
        .res_eor     (res_eor),
        .hold_scored (hold_scored),
        .scored_crc  (scored_crc),
        .scored_info (scored_info)
    );

    // Trace buffer
    bvm_trace u_trace (
        .clk_core       (clk_core),
        .rst_core_board (rst_core_board),
        .dbg_probe      (dbg_probe),
        .dbg_phase      (dbg_phase),
        .dbg_mark       (dbg_mark),
        .psel           (trace_psel),
        .penable        (penable),
        .pwrite         (pwrite),
        .paddr          (paddr[7:0]),
        .pwdata         (pwdata),
        .prdata         (trace_prdata),
        .pready         (trace_pready),
        .pslverr        (trace_pslverr)
    );

    assign mon_pix_valid = pix_valid;
    assign mon_pix_ready = pix_ready;
    assign mon_pix_code  = pix_code;
    assign mon_pix_sof   = pix_sof;
    assign mon_pix_eol   = pix_eol;
    assign mon_pix_abort = pix_abort;
    assign mon_pix_tag   = pix_tag;
    assign mon_block_rst = rst_core;

    // Result FIFO
    logic        fifo_valid;
    logic        fifo_ready;
    logic [31:0] fifo_data;
    logic        fifo_sor;
    logic        fifo_eor;
    logic        fifo_rewind;
    logic        fifo_free;

    bvm_record_fifo u_result_fifo (
        .wr_clk   (clk_core),
        .wr_rst   (rst_core),
        .wr_valid (res_valid),
        .wr_ready (res_ready),
        .wr_data  (res_data),
        .wr_sor   (res_sor),
        .wr_eor   (res_eor),
        .wr_block (core_warned),
        .wr_space (res_space),
        .rd_clk   (clk_usb),
        .rd_rst   (rst_usb),
        .rd_valid (fifo_valid),
        .rd_ready (fifo_ready),
        .rd_data  (fifo_data),
        .rd_sor   (fifo_sor),
        .rd_eor   (fifo_eor),
        .rd_rewind (fifo_rewind),
        .rd_free  (fifo_free)
    );

    // Reset of the read-back FIFO's read side and the request source. A
    // bridge wait that expires in a CLIP_READ resets them as the link reset
    // does, through one flop so that the reset net cannot glitch.
    logic readback_cut;
    logic rst_readback_usb;

    always_ff @(posedge clk_usb or posedge rst_usb_link)
        if (rst_usb_link) rst_readback_usb <= 1'b1;
        else              rst_readback_usb <= readback_cut;

    // Clip read-back words, clk_sdram to clk_usb
    logic        readback_rd_valid;
    logic        readback_rd_ready;
    logic [35:0] readback_rd_data;
    logic        readback_rd_open;
    logic        readback_rd_other_in_reset;
    logic        readback_send;
    logic [54:0] readback_send_data;

    bvm_async_fifo #(.WIDTH(36), .DEPTH_LOG2(10)) u_readback_fifo (
        .wr_clk            (clk_sdram),
        .wr_rst            (rst_sdram),
        .wr_flush_req      (1'b0),
        .wr_valid          (readback_wr_valid),
        .wr_ready          (readback_wr_ready),
        .wr_data           (readback_wr_data),
        .wr_level          (readback_wr_level),
        .wr_other_in_reset (),
        .wr_open           (readback_wr_open),
        .rd_clk            (clk_usb),
        .rd_rst            (rst_readback_usb),
        .rd_flush_req      (1'b0),
        .rd_valid          (readback_rd_valid),
        .rd_ready          (readback_rd_ready),
        .rd_data           (readback_rd_data),
        .rd_level          (),
        .rd_other_in_reset (readback_rd_other_in_reset),
        .rd_open           (readback_rd_open)
    );

    // Clip read-back request, clk_usb to clk_sdram
    bvm_request_crossing #(.WIDTH(55)) u_readback_request (
        .src_clk   (clk_usb),
        .src_rst   (rst_readback_usb),
        .src_open  (readback_rd_open),
        .src_send  (readback_send),
        .src_data  (readback_send_data),
        .dst_clk   (clk_sdram),
        .dst_rst   (rst_sdram),
        .dst_open  (readback_wr_open),
        .dst_valid (readback_request_valid),
        .dst_data  (readback_request_data)
    );

    // Assert the link reset of the bridge's logic at clk_usb edges. The link
    // reset comes from the FT600 clock monitor or the USB PLL lock between two
    // edges, and the bridge drives the result FIFO's read side, the command
    // copy and the register handshake, which survive it. Only the pin
    // registers take it at once, so that the pins are safe while clk_usb is
    // stopped.
    logic [1:0] link_reset_stages;
    logic       rst_usb_bridge;

    always_ff @(posedge clk_usb or posedge rst_usb)
        if (rst_usb) link_reset_stages <= 2'b11;
        else         link_reset_stages <= {link_reset_stages[0], rst_usb_link};

    assign rst_usb_bridge = link_reset_stages[1];

    // USB host bridge
    bvm_usb_bridge u_usb_bridge (
        .clk_usb           (clk_usb),
        .rst_usb           (rst_usb_bridge),
        .rst_pins          (rst_usb_link),
        .rst_board         (rst_usb),
        .clock_beat        (usb_clock_beat),
        .usb_data_i        (usb_data_i),
        .usb_data_o        (usb_data_o),
        .usb_data_oe       (usb_data_oe),
        .usb_be_i          (usb_be_i),
        .usb_be_o          (usb_be_o),
        .usb_be_oe         (usb_be_oe),
        .usb_txe_n         (usb_txe_n),
        .usb_rxf_n         (usb_rxf_n),
        .usb_wr_n          (usb_wr_n),
        .usb_rd_n          (usb_rd_n),
        .usb_oe_n          (usb_oe_n),
        .usb_reset_n       (usb_reset_n),
        .usb_wakeup_n      (usb_wakeup_n),
        .usb_gpio          (usb_gpio),
        .core_bus_in_reset (rst_core),
        .reg_req           (reg_req),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_write         (reg_write),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .reg_err           (reg_err),
        .fifo_valid        (fifo_valid),
        .fifo_ready        (fifo_ready),
        .fifo_data         (fifo_data),
        .fifo_sor          (fifo_sor),
        .fifo_eor          (fifo_eor),
        .fifo_rewind       (fifo_rewind),
        .fifo_free         (fifo_free),
        .rb_fifo_valid     (readback_rd_valid),
        .rb_fifo_ready     (readback_rd_ready),
        .rb_fifo_data      (readback_rd_data),
        .rb_fifo_open      (readback_rd_open),
        .rb_fifo_other_in_reset (readback_rd_other_in_reset),
        .rb_send           (readback_send),
        .rb_send_data      (readback_send_data),
        .rb_cut            (readback_cut)
    );

    // Status lights
    logic [25:0] core_heartbeat;

    always_ff @(posedge clk_core or posedge rst_core_board) begin
        if (rst_core_board)
            core_heartbeat <= '0;
        else
            core_heartbeat <= core_heartbeat + 26'd1;
    end

    assign led = {video_counts_core[32], sdram_status_core[64], video_healthy_core, core_heartbeat[25]};

endmodule

`default_nettype wire
