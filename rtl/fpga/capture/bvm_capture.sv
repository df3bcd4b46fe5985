// BT.1120 luma capture

`default_nettype none

module bvm_capture (
    input  logic        clk_video,
    input  logic        rst_video,

    input  logic [9:0]  vid_y,
    input  logic [9:0]  vid_c,

    input  logic [15:0] width,
    input  logic [15:0] height,
    input  logic [15:0] line_total,
    input  logic        cfg_valid,
    input  logic        capture_enable,

    output logic        wr_valid,
    input  logic        wr_ready,
    output logic [35:0] wr_data,
    input  logic        wr_other_in_reset,

    input  logic        phase_step_notice,
    input  logic        count_window,

    output logic        in_frame,
    output logic        frame_captured,
    output logic        frame_aborted,
    output logic        err_line_length,
    output logic        err_line_count,
    output logic        err_sync,
    output logic        err_timeout,
    output logic        err_overflow,
    output logic        err_phase_step,

    output logic [31:0] luma_code_errors,
    output logic [31:0] chroma_code_errors,
    output logic [31:0] luma_codes,
    output logic [31:0] chroma_codes,
    output logic [31:0] line_length_errors,
    output logic [31:0] frames_discarded
);

    localparam logic [3:0] TAG_PIXEL     = 4'h0;
    localparam logic [3:0] TAG_FIRST     = 4'h1;
    localparam logic [3:0] TAG_LINE_END  = 4'h2;
    localparam logic [3:0] TAG_FRAME_END = 4'h3;
    localparam logic [3:0] TAG_ABORT     = 4'h8;

    localparam logic [7:0] CAUSE_LINE_LENGTH = 8'd1;
    localparam logic [7:0] CAUSE_LINE_COUNT  = 8'd2;
    localparam logic [7:0] CAUSE_SYNC        = 8'd3;
    localparam logic [7:0] CAUSE_TIMEOUT     = 8'd4;
    localparam logic [7:0] CAUSE_OVERFLOW    = 8'd7;
    localparam logic [7:0] CAUSE_MODE        = 8'd10;
    localparam logic [7:0] CAUSE_PHASE_STEP  = 8'd11;

    // Register the pins

    logic [19:0] pin_q;

    bvm_io_in_reg #(.WIDTH(20)) u_pins (
        .clk (clk_video),
        .pad ({vid_c, vid_y}),
        .q   (pin_q)
    );

    // Delay luma to the line logic

    logic [9:0] luma, chroma;
    logic [9:0] y_s3, y_s4, y_s5, y_s6, y_s7, y_s8;

    always_ff @(posedge clk_video) begin
        luma   <= pin_q[9:0];
        chroma <= pin_q[19:10];
        y_s3   <= luma;
        y_s4   <= y_s3;
        y_s5   <= y_s4;
        y_s6   <= y_s5;
        y_s7   <= y_s6;
        y_s8   <= y_s7;
    end

    // Find timing references on both channels. Chroma codes are only counted.
    logic       trs_s7, chroma_trs_s7;
    logic [6:0] xyz_s7, chroma_xyz_s7;

    bvm_trs_match u_luma_trs (
        .clk_video (clk_video),
        .rst_video (rst_video),
        .sample    (luma),
        .trs       (trs_s7),
        .xyz       (xyz_s7)
    );

    bvm_trs_match u_chroma_trs (
        .clk_video (clk_video),
        .rst_video (rst_video),
        .sample    (chroma),
        .trs       (chroma_trs_s7),
        .xyz       (chroma_xyz_s7)
    );

    // Check the protection bits

    function automatic logic [3:0] syndrome_of(input logic [6:0] xyz);
        return {xyz[3] ^ xyz[5] ^ xyz[4],
                xyz[2] ^ xyz[6] ^ xyz[4],
                xyz[1] ^ xyz[6] ^ xyz[5],
                xyz[0] ^ xyz[6] ^ xyz[5] ^ xyz[4]};
    endfunction

    logic       xyz_f, xyz_v, xyz_h;
    logic [3:0] syndrome, chroma_syndrome;
    logic       flip_f, flip_v, flip_h, parity_only, xyz_ok;

    assign {xyz_f, xyz_v, xyz_h} = xyz_s7[6:4];
    assign syndrome        = syndrome_of(xyz_s7);
    assign chroma_syndrome = syndrome_of(chroma_xyz_s7);

    assign flip_f = (syndrome == 4'b0111);
    assign flip_v = (syndrome == 4'b1011);
    assign flip_h = (syndrome == 4'b1101);
    assign parity_only = (syndrome == 4'b0000) || (syndrome == 4'b1000) || (syndrome == 4'b0100)
                      || (syndrome == 4'b0010) || (syndrome == 4'b0001);
    assign xyz_ok = parity_only | flip_f | flip_v | flip_h;

    logic eav_s8, sav_s8, bad_s8, trs_s8, field_s8, vblank_s8;

    always_ff @(posedge clk_video or posedge rst_video) begin
        if (rst_video) begin
            {eav_s8, sav_s8, bad_s8, trs_s8} <= '0;
            {field_s8, vblank_s8} <= '0;
        end else begin
            eav_s8    <= trs_s7 & xyz_ok & (xyz_h ^ flip_h);
            sav_s8    <= trs_s7 & xyz_ok & ~(xyz_h ^ flip_h);
            bad_s8    <= trs_s7 & ~xyz_ok;
            trs_s8    <= trs_s7;
            field_s8  <= xyz_f ^ flip_f;
            vblank_s8 <= xyz_v ^ flip_v;
        end
    end

    // Hold the format through a frame

    logic signed [16:0] width_m2, height_m2;
    logic signed [17:0] timeout_load;
    logic               enabled, flush;

    always_ff @(posedge clk_video) begin
        if (!in_frame) begin
            width_m2     <= $signed({1'b0, width}) - 17'sd2;
            height_m2    <= $signed({1'b0, height}) - 17'sd2;
            timeout_load <= $signed({1'b0, line_total, 1'b0}) - 18'sd1;
        end
    end

    always_ff @(posedge clk_video or posedge rst_video) begin
        if (rst_video) begin
            enabled <= 1'b0;
            flush   <= 1'b1;
        end else begin
            enabled <= capture_enable & cfg_valid;
            flush   <= wr_other_in_reset;
        end
    end

    // Take the phase step notice
    logic stepping;

    bvm_sync u_step_sync (
        .clk (clk_video),
        .rst (rst_video),
        .d   (phase_step_notice),
        .q   (stepping)
    );

    // Count down to the sync time-out

    logic signed [17:0] timeout_count;
    logic               timed_out;

    always_ff @(posedge clk_video or posedge rst_video) begin
        if (rst_video)
            timeout_count <= '1;
        else if (eav_s8)
            timeout_count <= timeout_load;
        else if (!timeout_count[17])
            timeout_count <= timeout_count - 18'sd1;
    end

    assign timed_out = timeout_count[17];

    // Track lines and frames

    logic               expect_sav, line_blank, prev_blank;
    logic               active, after_last, first_word, abort_pending;
    logic [2:0]         sav_skip, phase;
    logic signed [16:0] samples_left, lines_left;
    logic [19:0]        pack;
    logic [29:0]        held;
    logic               overflow_q;

    logic               frame_start, line_start, sample, last_sample;
    logic               line_end_ok, frame_end;
    logic               frame_error, error_q;
    logic [7:0]         frame_cause, error_cause_q;
    logic               abort_now;
    logic [7:0]         abort_now_cause, abort_cause;

    assign frame_start = !in_frame && !abort_pending && !overflow_q && !flush && enabled && !stepping
                      && sav_s8 && !vblank_s8 && !field_s8 && expect_sav && !line_blank && prev_blank;
    assign line_start  = in_frame && !active && !after_last && sav_s8 && expect_sav
                      && !vblank_s8 && !field_s8;
    assign sample      = active && !trs_s8;
    assign last_sample = sample && samples_left[16];
    assign line_end_ok = in_frame && after_last && eav_s8 && !field_s8
                      && (vblank_s8 == lines_left[16]);
    assign frame_end   = line_end_ok && vblank_s8;

    // Classify errors inside a frame
    always_comb begin
        frame_error = 1'b1;
        frame_cause = CAUSE_SYNC;
        if (!enabled)
            frame_cause = CAUSE_MODE;
        else if (stepping)
            frame_cause = CAUSE_PHASE_STEP;
        else if (timed_out)
            frame_cause = CAUSE_TIMEOUT;
        else if (active && trs_s8)
            frame_cause = CAUSE_LINE_LENGTH;
        else if (after_last && !trs_s8)
            frame_cause = CAUSE_LINE_LENGTH;
        else if (after_last && eav_s8 && !field_s8 && !line_end_ok)
            frame_cause = CAUSE_LINE_COUNT;
        else if (after_last && trs_s8 && !line_end_ok)
            frame_cause = CAUSE_SYNC;
        else if (!active && !after_last && trs_s8 && sav_skip == 3'b000 && !line_start)
            frame_cause = CAUSE_SYNC;
        else
            frame_error = 1'b0;
    end

    // Act on an error one cycle after it is seen, for timing. A timing reference error
    // pushes no word and starts no line in its own cycle, and a time-out or mode change
    // lets at most one more pixel word out ahead of the marker.
    always_ff @(posedge clk_video or posedge rst_video) begin
        if (rst_video)
            error_q <= 1'b0;
        else
            error_q <= in_frame && frame_error && !abort_pending;
    end

    always_ff @(posedge clk_video)
        error_cause_q <= frame_cause;

    // Drop the frame without a marker when the FIFO read side is reset, because the FIFO
    // is emptied anyway.
    assign abort_now = !abort_pending && !flush && (overflow_q || (in_frame && error_q));
    assign abort_now_cause = overflow_q ? CAUSE_OVERFLOW : error_cause_q;

    always_ff @(posedge clk_video or posedge rst_video) begin
        if (rst_video) begin
            expect_sav <= 1'b0;
            line_blank <= 1'b0;
            prev_blank <= 1'b0;
        end else begin
            if (eav_s8) begin
                expect_sav <= 1'b1;
                line_blank <= vblank_s8;
            end else if (sav_s8) begin
                expect_sav <= 1'b0;
                prev_blank <= vblank_s8 && line_blank && !field_s8;
            end else if (bad_s8) begin
                expect_sav <= 1'b0;
                prev_blank <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_video or posedge rst_video) begin
        if (rst_video) begin
            in_frame   <= 1'b0;
            active     <= 1'b0;
            after_last <= 1'b0;
            sav_skip   <= '0;
            first_word <= 1'b0;
        end else begin
            sav_skip <= {sav_skip[1:0], frame_start || (line_start && !abort_now)};

            if (abort_now || frame_end || flush)
                in_frame <= 1'b0;
            else if (frame_start)
                in_frame <= 1'b1;

            if (abort_now || trs_s8 || last_sample || flush)
                active <= 1'b0;
            else if (sav_skip[2] && in_frame)
                active <= 1'b1;

            after_last <= last_sample && !abort_now && !flush;

            if (frame_start)
                first_word <= 1'b1;
            else if (sample && phase[2])
                first_word <= 1'b0;
        end
    end

    // Count samples and lines
    always_ff @(posedge clk_video) begin
        if (sav_skip[0])
            samples_left <= width_m2;
        else if (sample)
            samples_left <= samples_left - 17'sd1;

        if (frame_start)
            lines_left <= height_m2;
        else if (line_end_ok)
            lines_left <= lines_left - 17'sd1;
    end

    // Pack three samples per word

    logic        push_s9, push_end_s9;
    logic [35:0] push_data_s9;

    always_ff @(posedge clk_video or posedge rst_video) begin
        if (rst_video)
            phase <= 3'b001;
        else if (sav_skip[2])
            phase <= 3'b001;
        else if (sample)
            phase <= {phase[1:0], phase[2]};
    end

    always_ff @(posedge clk_video) begin
        if (sample && phase[0])
            pack[9:0] <= y_s8;
        if (sample && phase[1])
            pack[19:10] <= y_s8;
        if (last_sample)
            held <= {y_s8, pack};

        if (after_last)
            push_data_s9 <= {vblank_s8 ? TAG_FRAME_END : TAG_LINE_END, 2'b00, held};
        else
            push_data_s9 <= {first_word ? TAG_FIRST : TAG_PIXEL, 2'b00, y_s8, pack};
    end

    always_ff @(posedge clk_video or posedge rst_video) begin
        if (rst_video) begin
            push_s9     <= 1'b0;
            push_end_s9 <= 1'b0;
        end else begin
            push_s9     <= !abort_now && !flush
                        && ((in_frame && sample && phase[2] && !last_sample) || line_end_ok);
            push_end_s9 <= !abort_now && !flush && frame_end;
        end
    end

    // Drive the write port

    logic overflow;

    assign overflow = push_s9 && wr_valid && !wr_ready && !flush;

    always_ff @(posedge clk_video or posedge rst_video) begin
        if (rst_video) begin
            wr_valid      <= 1'b0;
            wr_data       <= '0;
            abort_pending <= 1'b0;
            overflow_q    <= 1'b0;
        end else begin
            overflow_q <= overflow && !abort_pending;

            if (flush) begin
                wr_valid <= 1'b0;
            end else if (push_s9 && !overflow) begin
                wr_valid <= 1'b1;
                wr_data  <= push_data_s9;
            end else if (abort_pending && (!wr_valid || wr_ready)) begin
                wr_valid <= 1'b1;
                wr_data  <= {TAG_ABORT, 24'd0, abort_cause};
            end else if (wr_ready) begin
                wr_valid <= 1'b0;
            end

            if (abort_now)
                abort_pending <= 1'b1;
            else if (flush || (!push_s9 && (!wr_valid || wr_ready)))
                abort_pending <= 1'b0;
        end
    end

    // Raise status pulses

    always_ff @(posedge clk_video) begin
        if (abort_now)
            abort_cause <= abort_now_cause;
    end

    always_ff @(posedge clk_video or posedge rst_video) begin
        if (rst_video) begin
            frame_captured  <= 1'b0;
            frame_aborted   <= 1'b0;
            err_line_length <= 1'b0;
            err_line_count  <= 1'b0;
            err_sync        <= 1'b0;
            err_timeout     <= 1'b0;
            err_overflow    <= 1'b0;
            err_phase_step  <= 1'b0;
        end else begin
            frame_captured  <= push_end_s9 && !overflow && !flush;
            frame_aborted   <= abort_now;
            err_line_length <= abort_now && abort_now_cause == CAUSE_LINE_LENGTH;
            err_line_count  <= abort_now && abort_now_cause == CAUSE_LINE_COUNT;
            err_sync        <= abort_now && abort_now_cause == CAUSE_SYNC;
            err_timeout     <= abort_now && abort_now_cause == CAUSE_TIMEOUT;
            err_overflow    <= abort_now && abort_now_cause == CAUSE_OVERFLOW;
            err_phase_step  <= abort_now && abort_now_cause == CAUSE_PHASE_STEP;
        end
    end

    // Measure every line, in a frame or not, from EAV to EAV and from SAV to EAV

    logic [15:0] line_expected, active_expected;
    logic [15:0] since_eav, since_sav;
    logic        have_eav, have_sav, line_wrong;

    always_ff @(posedge clk_video) begin
        line_expected   <= line_total;
        active_expected <= width + 16'd4;
    end

    always_ff @(posedge clk_video or posedge rst_video) begin
        if (rst_video) begin
            since_eav  <= '1;
            since_sav  <= '1;
            have_eav   <= 1'b0;
            have_sav   <= 1'b0;
            line_wrong <= 1'b0;
        end else begin
            line_wrong <= eav_s8 && have_eav && cfg_valid
                       && (since_eav != line_expected || !have_sav || since_sav != active_expected);

            if (eav_s8)
                since_eav <= 16'd1;
            else if (since_eav != '1)
                since_eav <= since_eav + 16'd1;

            if (sav_s8)
                since_sav <= 16'd1;
            else if (since_sav != '1)
                since_sav <= since_sav + 16'd1;

            if (eav_s8)
                have_eav <= 1'b1;

            if (eav_s8)
                have_sav <= 1'b0;
            else if (sav_s8)
                have_sav <= 1'b1;
        end
    end

    // Count codes, lines and discards while the window is open

    logic        chroma_code_s8, chroma_bad_s8, luma_bad_s8;
    logic        window_q, window_start;
    logic [5:0]  count_event;
    logic [31:0] count [6];

    always_ff @(posedge clk_video or posedge rst_video) begin
        if (rst_video) begin
            luma_bad_s8    <= 1'b0;
            chroma_code_s8 <= 1'b0;
            chroma_bad_s8  <= 1'b0;
            window_q       <= 1'b0;
            count_event    <= '0;
        end else begin
            luma_bad_s8    <= trs_s7 && syndrome != 4'b0000;
            chroma_code_s8 <= chroma_trs_s7;
            chroma_bad_s8  <= chroma_trs_s7 && chroma_syndrome != 4'b0000;
            window_q       <= count_window;
            count_event    <= {abort_now || (in_frame && flush), line_wrong,
                               chroma_code_s8, trs_s8, chroma_bad_s8, luma_bad_s8};
        end
    end

    assign window_start = count_window && !window_q;

    for (genvar i = 0; i < 6; i++) begin : g_count
        logic [32:0] incremented;

        assign incremented = {1'b0, count[i]} + 33'd1;

        // Hold at the top instead of wrapping
        always_ff @(posedge clk_video or posedge rst_video) begin
            if (rst_video)
                count[i] <= '0;
            else if (window_start)
                count[i] <= '0;
            else if (window_q && count_event[i] && !incremented[32])
                count[i] <= incremented[31:0];
        end
    end

    assign luma_code_errors   = count[0];
    assign chroma_code_errors = count[1];
    assign luma_codes         = count[2];
    assign chroma_codes       = count[3];
    assign line_length_errors = count[4];
    assign frames_discarded   = count[5];

endmodule

`default_nettype wire
