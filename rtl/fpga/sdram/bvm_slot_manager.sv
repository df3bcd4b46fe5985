// Frame-store slot manager
`default_nettype none

module bvm_slot_manager #(
    parameter int CLIP_SLOTS = 20
) (
    input  wire logic        clk,
    input  wire logic        rst,

    input  wire logic [1:0]  mode,
    input  wire logic [7:0]  replay_count,

    input  wire logic        wr_start,
    output logic             wr_decision,
    output logic             wr_accept,
    output logic [4:0]       wr_slot,
    output logic [7:0]       wr_attempt,
    output logic [15:0]      wr_frame_number,
    input  wire logic        wr_done,
    input  wire logic        wr_abort,

    input  wire logic        rd_req,
    output logic             rd_grant,
    output logic [4:0]       rd_slot,
    output logic [7:0]       rd_attempt,
    output logic [15:0]      rd_frame_number,
    input  wire logic        rd_done,
    input  wire logic        rd_abort,

    output logic [31:0]      status,
    output logic             frames_stored,
    output logic             frames_read
);

    localparam logic [1:0] MODE_IDLE       = 2'd0;
    localparam logic [1:0] MODE_CONTINUOUS = 2'd1;
    localparam logic [1:0] MODE_RECORD     = 2'd2;
    localparam logic [1:0] MODE_REPLAY     = 2'd3;

    localparam logic [4:0] CLIP_FULL = 5'(CLIP_SLOTS);
    localparam logic [4:0] RING_BASE = 5'(CLIP_SLOTS);

    // Manager state
    logic [1:0]  mode_q;
    logic [7:0]  attempt;
    logic [4:0]  recorded;
    logic [15:0] clip_first;
    logic [4:0]  replay_slot;
    logic [7:0]  passes;
    logic        replay_done;
    logic [1:0]  phase;
    logic [1:0]  newest;
    logic        newest_valid;
    logic        newest_fresh;
    logic [15:0] newest_frame;
    logic [15:0] frame_count;
    logic        writer_busy;
    logic [4:0]  writer_slot;
    logic        writer_stale;
    logic        reader_busy;
    logic [4:0]  reader_slot;
    logic        reader_stale;
    logic        protocol_error;

    // Next state
    logic [1:0]  mode_n;
    logic [7:0]  attempt_n;
    logic [4:0]  recorded_n;
    logic [15:0] clip_first_n;
    logic [4:0]  replay_slot_n;
    logic [7:0]  passes_n;
    logic [1:0]  phase_n;
    logic [1:0]  newest_n;
    logic        newest_valid_n;
    logic        newest_fresh_n;
    logic [15:0] newest_frame_n;
    logic        writer_busy_n;
    logic [4:0]  writer_slot_n;
    logic        writer_stale_n;
    logic        reader_busy_n;
    logic [4:0]  reader_slot_n;
    logic        reader_stale_n;
    logic        error_n;
    logic        restart;
    logic        ring_found;
    logic [1:0]  ring_pick;
    logic        accept;
    logic [4:0]  accept_slot;
    logic [7:0]  accept_attempt;
    logic        reader_on_clip;
    logic        passes_cleared;
    logic        recorded_cleared;
    logic        recorded_stepped;
    logic        clip_empty;
    logic        clip_full;
    logic        pass_ended;

    // Attempt numbers wrap from 255 to 1, and 0 marks a continuous frame.
    wire [7:0] attempt_next = (attempt == 8'hFF) ? 8'd1 : attempt + 8'd1;

    // Decide grants from registers only
    wire reader_free = rd_req && !reader_busy;
    wire ring_grant  = reader_free && mode_q == MODE_CONTINUOUS && newest_valid && newest_fresh;
    // In record mode the replay never passes the recording, so an inequality
    // stands in for the slower replay_slot < recorded.
    wire clip_grant  = reader_free && !replay_done
                       && ((mode_q == MODE_RECORD && replay_slot != recorded)
                           || (mode_q == MODE_REPLAY && recorded == CLIP_FULL));
    wire grant       = ring_grant || clip_grant;
    wire reader_kept = reader_busy && !rd_done && !rd_abort;
    wire [4:0] grant_slot = ring_grant ? RING_BASE + {3'd0, newest} : replay_slot;

    // Compare the replay count on registers
    wire [7:0] passes_next  = (passes == 8'hFF) ? passes : passes + 8'd1;
    wire       done_now     = (replay_count != 8'd0) && (passes >= replay_count);
    wire       done_at_next = (replay_count != 8'd0) && (passes_next >= replay_count);

    // The protocol step runs in one cycle, in the order grant, mode change,
    // writer end, reader end, writer start. Each step sees the result of the
    // ones before it, which is one interleaving of the checked model. The
    // grant goes first so that it depends on registers alone.
    always_comb begin
        mode_n         = mode_q;
        attempt_n      = attempt;
        recorded_n     = recorded;
        clip_first_n   = clip_first;
        replay_slot_n  = replay_slot;
        passes_n       = passes;
        phase_n        = phase;
        newest_n       = newest;
        newest_valid_n = newest_valid;
        newest_fresh_n = newest_fresh && !ring_grant;
        newest_frame_n = newest_frame;
        writer_busy_n  = writer_busy;
        writer_slot_n  = writer_slot;
        writer_stale_n = writer_stale;
        reader_busy_n  = reader_busy || grant;
        reader_slot_n  = grant ? grant_slot : reader_slot;
        reader_stale_n = reader_stale && !grant;
        error_n        = protocol_error;
        restart        = 1'b0;
        ring_found     = 1'b0;
        ring_pick      = 2'd0;
        accept         = 1'b0;
        accept_slot    = '0;
        accept_attempt = '0;

        passes_cleared   = 1'b0;
        pass_ended       = 1'b0;
        recorded_cleared = 1'b0;
        recorded_stepped = 1'b0;

        // Apply a new mode
        if (mode != mode_q) begin
            if (writer_busy_n)
                writer_stale_n = 1'b1;
            if (reader_busy_n)
                reader_stale_n = 1'b1;
            if (mode_q == MODE_RECORD && recorded != CLIP_FULL) begin
                recorded_n       = '0;
                recorded_cleared = 1'b1;
            end
            mode_n         = mode;
            replay_slot_n  = '0;
            passes_n       = '0;
            passes_cleared = 1'b1;
            phase_n        = '0;
            newest_valid_n = 1'b0;
            newest_fresh_n = 1'b0;
            if (mode == MODE_RECORD) begin
                attempt_n        = attempt_next;
                recorded_n       = '0;
                recorded_cleared = 1'b1;
            end
        end

        // Flag writer protocol errors
        if ((wr_start && writer_busy && !wr_done && !wr_abort) || (wr_done && !writer_busy)
            || (wr_done && wr_abort))
            error_n = 1'b1;

        // Close the writer's frame
        // A start while a slot is held closes that frame as aborted. At a
        // frame end wr_frame_number still holds that frame's number, because
        // no decision is made while a slot is held.
        if (wr_abort || (wr_start && writer_busy && !wr_done)) begin
            if (mode_n == MODE_CONTINUOUS)
                phase_n = '0;
            if (writer_busy) begin
                if (writer_slot < CLIP_FULL && !writer_stale_n)
                    restart = 1'b1;
            end else if (mode == mode_q && mode_q == MODE_RECORD && recorded != '0
                         && recorded != CLIP_FULL) begin
                restart = 1'b1;
            end
            writer_busy_n = 1'b0;
        end else if (wr_done && writer_busy) begin
            if (!writer_stale_n) begin
                if (writer_slot < CLIP_FULL) begin
                    recorded_n       = recorded + 5'd1;
                    recorded_stepped = 1'b1;
                    if (writer_slot == '0)
                        clip_first_n = wr_frame_number;
                end else begin
                    newest_n       = 2'(writer_slot - RING_BASE);
                    newest_valid_n = 1'b1;
                    newest_fresh_n = 1'b1;
                    newest_frame_n = wr_frame_number;
                end
            end
            writer_busy_n = 1'b0;
        end

        // Restart the recording after an abort
        // A mode change in the same cycle leaves the writer stale and the
        // idle abort ignored, so the attempt steps at most once per cycle.
        if (restart) begin
            attempt_n        = attempt_next;
            recorded_n       = '0;
            recorded_cleared = 1'b1;
            replay_slot_n    = '0;
            passes_n         = '0;
            passes_cleared   = 1'b1;
            if (reader_busy_n)
                reader_stale_n = 1'b1;
        end

        // Flag reader protocol errors
        if (((rd_done || rd_abort) && !reader_busy) || (rd_done && rd_abort))
            error_n = 1'b1;

        // Close the reader's frame
        if (rd_abort && reader_busy) begin
            reader_busy_n = 1'b0;
        end else if (rd_done && reader_busy) begin
            // A read that is not stale saw no mode change or restart in
            // this cycle, so the registered position is still current.
            if (reader_slot < CLIP_FULL && !reader_stale_n) begin
                if (replay_slot == CLIP_FULL - 5'd1) begin
                    replay_slot_n = '0;
                    passes_n      = passes_next;
                    pass_ended    = 1'b1;
                end else begin
                    replay_slot_n = replay_slot + 5'd1;
                end
            end
            reader_busy_n = 1'b0;
        end

        // Decide on a frame start
        // The slot under read is either the one the reader keeps or the one
        // granted in this cycle, which in continuous mode is the newest.
        reader_on_clip = (reader_kept && reader_slot < CLIP_FULL) || clip_grant;
        clip_empty     = recorded_cleared || (!recorded_stepped && recorded == '0);
        clip_full      = !recorded_cleared && (recorded_stepped ? recorded == CLIP_FULL - 5'd1
                                                                : recorded == CLIP_FULL);
        if (wr_start) begin
            if (mode_n == MODE_CONTINUOUS) begin
                for (int r = 2; r >= 0; r--) begin
                    if (!(reader_kept && reader_slot == RING_BASE + 5'(r))
                        && !(ring_grant && newest == 2'(r))
                        && !(newest_valid_n && newest_n == 2'(r))) begin
                        ring_found = 1'b1;
                        ring_pick  = 2'(r);
                    end
                end
                if (phase_n == 2'd0) begin
                    accept         = ring_found;
                    accept_slot    = RING_BASE + {3'd0, ring_pick};
                    accept_attempt = 8'd0;
                    phase_n        = 2'd1;
                end else begin
                    phase_n = (phase_n == 2'd2) ? 2'd0 : phase_n + 2'd1;
                end
            end else if (mode_n == MODE_RECORD && !clip_full) begin
                // A new attempt waits until the reader lets go of every clip
                // slot, because the writer then overtakes the reader.
                if (!(clip_empty && reader_on_clip)) begin
                    accept         = 1'b1;
                    accept_slot    = recorded_n;
                    accept_attempt = attempt_n;
                end
            end
            if (accept) begin
                writer_busy_n  = 1'b1;
                writer_slot_n  = accept_slot;
                writer_stale_n = 1'b0;
            end
        end
    end

    // Register state and outputs
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            mode_q          <= MODE_IDLE;
            attempt         <= '0;
            recorded        <= '0;
            clip_first      <= '0;
            replay_slot     <= '0;
            passes          <= '0;
            replay_done     <= 1'b0;
            phase           <= '0;
            newest          <= '0;
            newest_valid    <= 1'b0;
            newest_fresh    <= 1'b0;
            newest_frame    <= '0;
            frame_count     <= '0;
            writer_busy     <= 1'b0;
            writer_slot     <= '0;
            writer_stale    <= 1'b0;
            reader_busy     <= 1'b0;
            reader_slot     <= '0;
            reader_stale    <= 1'b0;
            protocol_error  <= 1'b0;
            wr_decision     <= 1'b0;
            wr_accept       <= 1'b0;
            wr_slot         <= '0;
            wr_attempt      <= '0;
            wr_frame_number <= '0;
            rd_grant        <= 1'b0;
            rd_slot         <= '0;
            rd_attempt      <= '0;
            rd_frame_number <= '0;
            frames_stored   <= 1'b0;
            frames_read     <= 1'b0;
        end else begin
            mode_q         <= mode_n;
            attempt        <= attempt_n;
            recorded       <= recorded_n;
            clip_first     <= clip_first_n;
            replay_slot    <= replay_slot_n;
            passes         <= passes_n;
            phase          <= phase_n;
            newest         <= newest_n;
            newest_valid   <= newest_valid_n;
            newest_fresh   <= newest_fresh_n;
            newest_frame   <= newest_frame_n;
            writer_busy    <= writer_busy_n;
            writer_slot    <= writer_slot_n;
            writer_stale   <= writer_stale_n;
            reader_busy    <= reader_busy_n;
            reader_slot    <= reader_slot_n;
            reader_stale   <= reader_stale_n;
            protocol_error <= error_n;

            // A new replay count takes effect one cycle late.
            replay_done <= !passes_cleared && (pass_ended ? done_at_next : done_now);

            wr_decision <= wr_start;
            if (wr_start) begin
                frame_count     <= frame_count + 16'd1;
                wr_accept       <= accept;
                wr_slot         <= accept_slot;
                wr_attempt      <= accept_attempt;
                wr_frame_number <= frame_count;
            end

            rd_grant <= grant;
            if (grant) begin
                rd_slot         <= grant_slot;
                rd_attempt      <= ring_grant ? 8'd0 : attempt;
                rd_frame_number <= ring_grant ? newest_frame : clip_first + {11'd0, replay_slot};
            end

            frames_stored <= wr_done && writer_busy && !wr_abort;
            frames_read   <= rd_done && reader_busy && !rd_abort;
        end
    end

    // Pack STORE_STATUS
    wire [5:0] passes_shown = (passes > 8'd63) ? 6'd63 : passes[5:0];

    assign status = {passes_shown, replay_slot, recorded, attempt, 1'b0, protocol_error,
                     reader_busy, writer_busy, replay_done, (recorded == CLIP_FULL), mode_q};

endmodule

`default_nettype wire
