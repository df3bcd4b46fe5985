// Frame-store slot manager
`default_nettype none

module bvm_slot_manager #(
    parameter int CLIP_SLOTS = 20
) (
    input  wire logic        clk,
    input  wire logic        rst,
    input  wire logic        rst_board,

    input  wire logic [2:0]  mode,
    input  wire logic [7:0]  replay_count,
    input  wire logic [1:0]  hold_level,
    input  wire logic        hold_valid,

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
    output logic             rd_restart,
    output logic [1:0]       rd_hold,
    input  wire logic        rd_done,
    input  wire logic        rd_abort,

    input  wire logic        rb_req,
    input  wire logic [4:0]  rb_slot,
    input  wire logic        rb_slot_beyond,
    input  wire logic        rb_range_beyond,
    output logic             rb_decision,
    output logic             rb_grant,
    output logic [3:0]       rb_status,
    output logic [7:0]       rb_attempt,
    input  wire logic        rb_done,
    input  wire logic        rb_abort,

    output logic [31:0]      status,
    output logic [31:0]      hold_status,
    output logic             frames_stored,
    output logic             frames_read
);

    localparam logic [1:0] MODE_IDLE       = 2'd0;
    localparam logic [1:0] MODE_CONTINUOUS = 2'd1;
    localparam logic [1:0] MODE_RECORD     = 2'd2;
    localparam logic [1:0] MODE_REPLAY     = 2'd3;

    localparam logic [4:0] CLIP_FULL = 5'(CLIP_SLOTS);
    localparam logic [4:0] RING_BASE = 5'(CLIP_SLOTS);

    localparam logic [3:0] READBACK_GRANTED     = 4'd0;
    localparam logic [3:0] READBACK_RECORDING   = 4'd5;
    localparam logic [3:0] READBACK_NO_CLIP     = 4'd6;
    localparam logic [3:0] READBACK_SLOT_BEYOND = 4'd7;
    localparam logic [3:0] READBACK_RANGE_BEYOND = 4'd8;
    localparam logic [3:0] READBACK_NOT_HELD    = 4'd9;

    // STORE_STATUS shows the memory test as idle with this next-slot code
    localparam logic [4:0] MEMTEST_CODE = 5'd31;

    // Register the quasi-static inputs so that they feed no deep logic. The
    // mode comparison is made a cycle ahead, so a new mode is applied one
    // cycle after it arrives and a new replay count counts two cycles after.
    logic [2:0] mode_new;
    logic       new_continuous;
    logic       new_record;
    logic       new_memtest;
    logic       mode_change;
    logic [7:0] count;

    // Take MODE[2] as the memory test whatever MODE[1:0] holds
    wire [2:0] mode_in = mode[2] ? 3'b100 : mode;

    // Mode in force, decoded
    logic [1:0] mode_q;
    logic       in_continuous;
    logic       in_record;
    logic       in_replay;
    logic       in_memtest;

    // Clip and replay state, with flags kept beside each count
    logic [7:0]  attempt;
    logic [7:0]  attempt_held;
    logic        attempt_stepped;
    logic [4:0]  recorded;
    logic        clip_zero;
    logic        clip_last;
    logic        clip_full;
    logic [15:0] clip_first;
    logic [4:0]  replay_slot;
    logic        replay_zero;
    logic        replay_last;
    logic        replay_behind;
    logic [7:0]  passes;
    logic [7:0]  passes_next;
    logic        replay_done;

    // Ring state
    logic [1:0]  phase;
    logic [1:0]  newest;
    logic        newest_valid;
    logic        newest_fresh;
    logic [15:0] newest_frame;
    logic [15:0] frame_count;

    // Chain of granted frames
    logic        chain_open;
    logic        ring_linked;
    logic        newest_clean;
    logic        newest_linked;

    // Slots held by the writer and the reader
    logic        writer_busy;
    logic [4:0]  writer_slot;
    logic        writer_on_clip;
    logic        writer_stale;
    logic        restart_ready;
    logic        reader_busy;
    logic [4:0]  reader_slot;
    logic        reader_on_clip;
    logic        read_counts;
    logic        protocol_error;

    // Read-back request taken, its refusal flags, and the hold of a granted one
    logic        readback_pending;
    logic        readback_slot_beyond;
    logic        readback_range_beyond;
    logic        readback_busy;
    logic        entry_waiting;

    // Hold level, the last number served, and the marked grant or held frame.
    // The slot of either is RING_BASE + mark_index, and its number is served.
    logic [1:0]  level;
    logic        level_valid;
    logic [1:0]  served;
    logic [1:0]  served_held;
    logic [1:0]  serve_number;
    logic        serve_stepped;
    logic        armed;
    logic        in_flight;
    logic        held;
    logic [1:0]  out_index;
    logic [1:0]  mark_index;
    logic [15:0] mark_frame;

    // Read-back of a ring slot
    logic        readback_ring;
    logic [1:0]  readback_index;
    logic        hold_readback;

    // Hold lost by an entry into the memory test, and the marked grant that
    // the entry crossed
    logic        drop_waiting;
    logic        mark_dropped;

    // Attempt numbers wrap from 255 to 1, and 0 marks a continuous frame.
    wire [7:0] held_next    = (attempt_held == 8'hFF) ? 8'd1 : attempt_held + 8'd1;
    wire [7:0] passes_after = (passes_next == 8'hFF) ? passes_next : passes_next + 8'd1;
    wire [4:0] replay_plus  = replay_slot + 5'd1;
    wire [4:0] recorded_plus = recorded + 5'd1;

    // Compare the replay count on registers
    wire done_now     = (count != 8'd0) && (passes >= count);
    wire done_at_next = (count != 8'd0) && (passes_next >= count);

    // Grant from registers only
    wire reader_free = rd_req && !reader_busy;
    wire ring_grant  = reader_free && in_continuous && newest_valid && newest_fresh;
    wire clip_grant  = reader_free && !replay_done
                       && ((in_record && replay_behind) || (in_replay && clip_full));
    wire grant       = ring_grant || clip_grant;
    wire reader_kept = reader_busy && !rd_done && !rd_abort;
    wire [4:0] grant_slot = ring_grant ? RING_BASE + {3'd0, newest} : replay_slot;

    // Decide a read-back from registers, in the cycle after its request is
    // taken. Only a complete clip is granted. During a recording, and while an
    // entry into clip record waits for an earlier read-back, the clip of the
    // current attempt is incomplete, so such a request is refused and can
    // never hold a recording back.
    wire readback_take   = rb_req && !readback_pending && !rb_decision && !readback_busy && !hold_readback;
    wire readback_accept = readback_pending && clip_full && !readback_ring && !readback_slot_beyond
                           && !readback_range_beyond;

    // Decide a ring slot ahead of the clip. Only the held slot is granted, and
    // its read-back holds neither the clip nor an entry into clip record.
    wire [4:0] ring_offset = rb_slot - RING_BASE;
    wire       ring_asked  = !rb_slot_beyond && rb_slot >= RING_BASE && ring_offset < 5'd4;
    wire hold_match           = readback_ring && held && readback_index == out_index;
    wire hold_readback_accept = readback_pending && hold_match && !readback_range_beyond;
    wire hold_readback_kept   = hold_readback && !rb_done && !rb_abort;
    wire [3:0] hold_code      = !hold_match ? READBACK_NOT_HELD
                              : !readback_range_beyond ? READBACK_GRANTED : READBACK_RANGE_BEYOND;

    wire [3:0] readback_code = readback_ring             ? hold_code
                             : (in_record && !clip_full) ? READBACK_RECORDING
                             : !clip_full                ? READBACK_NO_CLIP
                             : readback_slot_beyond      ? READBACK_SLOT_BEYOND
                             : readback_range_beyond     ? READBACK_RANGE_BEYOND
                             : READBACK_GRANTED;
    wire readback_kept   = readback_busy && !rb_done && !rb_abort;

    // A frame start and a read-back request are decided in the cycle after
    // they arrive, from registers only, so each decision is the same as one
    // taken last in the cycle of its request. The other events of a cycle
    // follow in the order grant, hold serve, mode change, writer end, reader
    // end, read-back end, each seeing the result of the ones before it. Each is
    // decoded straight from the inputs and registered flags, so that no event
    // waits on the next-state value of another.
    logic start_pending;

    // Decide the pending frame start
    logic       ring_found;
    logic [1:0] ring_pick;

    always_comb begin
        ring_found = 1'b0;
        ring_pick  = 2'd0;
        for (int r = 3; r >= 0; r--) begin
            if (!(reader_busy && reader_slot == RING_BASE + 5'(r))
                && !(newest_valid && newest == 2'(r)) && out_index != 2'(r)) begin
                ring_found = 1'b1;
                ring_pick  = 2'(r);
            end
        end
    end

    // A new attempt waits until the reader lets go of every clip slot,
    // because the writer then overtakes the reader. An entry into clip record
    // that waits for a read-back takes no frame either.
    wire ring_accept = in_continuous && phase == 2'd0 && ring_found;
    wire clip_accept = in_record && !clip_full && !(clip_zero && reader_busy && reader_on_clip)
                       && !entry_waiting;
    wire accept      = start_pending && (ring_accept || clip_accept);
    wire [4:0] accept_slot    = in_continuous ? RING_BASE + {3'd0, ring_pick} : recorded;
    wire [7:0] accept_attempt = in_continuous ? 8'd0 : attempt;

    wire [1:0] phase_started = !(start_pending && in_continuous) ? phase
                             : (phase == 2'd2) ? 2'd0 : phase + 2'd1;

    // Close the writer's frame, held from before this cycle's decision. A
    // start while a slot is held closes that frame as aborted. A mode change
    // in the same cycle makes the frame stale first, so the attempt steps at
    // most once a cycle.
    wire writer_cut   = wr_abort || (wr_start && writer_busy && !wr_done);
    wire writer_whole = wr_done && writer_busy && !wr_abort;
    wire writer_valid = !writer_stale && !mode_change;
    wire restart      = writer_cut && restart_ready && !mode_change;
    wire clip_stored  = writer_whole && writer_valid && writer_on_clip;
    wire ring_stored  = writer_whole && writer_valid && !writer_on_clip;

    // Rewind the replay and empty the clip. An entry into clip record while a
    // read-back holds a slot, or is granted in this cycle, empties the clip at
    // once but steps the attempt only in the cycle after the read-back ends,
    // and a frame start is taken from the cycle after that.
    wire rewind        = mode_change || restart;
    wire memtest_entry = mode_change && new_memtest && !in_memtest;
    wire clip_cleared  = restart || (mode_change && (new_record || (in_record && !clip_full))) || memtest_entry;
    wire readback_held = readback_busy || readback_accept;
    wire entry_start   = entry_waiting && !readback_busy && !mode_change;
    wire step_attempt  = restart || (mode_change && new_record && !readback_held) || entry_start;
    wire entry_waiting_n = mode_change ? new_record && readback_held : entry_waiting && readback_busy;

    // Move the replay on at the end of a current clip read
    wire advance    = rd_done && !rd_abort && read_counts && !rewind;
    wire pass_ended = advance && replay_last;

    // Next clip state
    wire [4:0] recorded_n  = clip_cleared ? 5'd0 : clip_stored ? recorded_plus : recorded;
    wire       clip_zero_n = clip_cleared || (!clip_stored && clip_zero);
    wire       clip_full_n = !clip_cleared && (clip_stored ? clip_last : clip_full);
    wire       clip_last_n = !clip_cleared && (clip_stored ? recorded == CLIP_FULL - 5'd2 : clip_last);

    wire [4:0] replay_slot_n = rewind ? 5'd0 : !advance ? replay_slot : replay_last ? 5'd0 : replay_plus;
    wire       replay_zero_n = rewind || (advance ? replay_last : replay_zero);
    wire       replay_last_n = !rewind && (advance ? !replay_last && replay_slot == CLIP_FULL - 5'd2
                                                   : replay_last);

    // Track replay_slot != recorded as a flag. In record mode the replay
    // never passes the recording, so the flag sets when a frame is recorded,
    // and clears when the replay reaches the slot the writer fills next.
    wire replay_behind_n = rewind ? 1'b0
                         : clip_stored ? (advance ? replay_behind : 1'b1)
                         : advance ? (replay_last ? !clip_zero : replay_plus != recorded)
                         : replay_behind;

    // Next abort and read flags. restart_ready holds whether an abort would
    // restart the recording, because the held frame is a current clip frame
    // or no frame is held while a recording is under way. read_counts holds
    // whether the reader's slot is a clip slot that is not stale.
    wire writer_held = writer_busy && !wr_abort && !wr_done && !wr_start;
    wire recording_n = !mode_change && in_record && !restart
                       && (clip_stored ? !clip_last : !clip_zero && !clip_full);
    wire restart_ready_n = accept ? !in_continuous && !rewind
                         : writer_held ? writer_on_clip && writer_valid
                         : recording_n;
    wire read_counts_n = !rewind && (clip_grant || (reader_kept && read_counts));

    // Next ring state
    wire       newest_valid_n = !mode_change && (newest_valid || ring_stored);
    wire [1:0] newest_n       = ring_stored ? 2'(writer_slot - RING_BASE) : newest;
    wire [1:0] phase_n        = (mode_change || (writer_cut && in_continuous)) ? 2'd0 : phase_started;

    // Next chain state. chain_open holds whether a frame was granted since the
    // last rewind and its read was not aborted. ring_linked holds whether the
    // last ring grant was the newest stored frame with no write cut since its
    // store, and newest_clean whether no write cut came since the newest store.
    // A store takes ring_linked into newest_linked and ends the link, so a
    // frame replaced before its grant breaks the chain.
    wire chain_open_n    = !rewind && !(reader_busy && rd_abort) && (grant || chain_open);
    wire ring_link_now   = ring_grant ? newest_clean : ring_linked;
    wire ring_linked_n   = !mode_change && !ring_stored && !writer_cut && ring_link_now;
    wire newest_linked_n = ring_stored ? ring_link_now : newest_linked;
    wire newest_clean_n  = ring_stored || (newest_clean && !writer_cut);
    wire grant_restart   = in_continuous ? !(chain_open && newest_linked) : !(chain_open && !replay_zero);

    // Serve a new hold level after this cycle's grant and before the ends of
    // reads. A release waits while the held slot is read back. A marked grant
    // in flight holds the level back until the cycle of its end, which serves
    // a level that differs at once. A level that came back to the old number
    // a cycle later would otherwise never be armed.
    wire hold_grant    = ring_grant && armed;
    wire level_waiting = level_valid && level != served;
    wire mark_end      = in_flight && (rd_done || rd_abort);
    wire serve         = level_waiting && (in_flight ? mark_end
                         : !hold_grant && !(held && (hold_readback || hold_readback_accept)));

    // Judge the end of a marked grant by the level of its cycle
    wire mark_same  = mark_end && level_valid && level == served;
    wire mark_release = mark_dropped || memtest_entry;
    wire mark_held    = mark_same && !rd_abort && !mark_release;
    wire mark_again   = mark_same && rd_abort && !mark_release;

    // Drop the held frame on entry into the memory test, once no read-back
    // of it runs or is granted in this cycle. A serve releases it as well.
    wire drop_asked = memtest_entry || drop_waiting;
    wire hold_drop  = drop_asked && held && !hold_readback && !hold_readback_accept;

    // Flag protocol errors
    wire error_now = (wr_start && writer_busy && !wr_done && !wr_abort) || (wr_start && start_pending)
                     || (wr_done && !writer_busy)
                     || (wr_done && wr_abort) || ((rd_done || rd_abort) && !reader_busy)
                     || (rd_done && rd_abort)
                     || (rb_req && (readback_busy || hold_readback) && !rb_decision)
                     || ((rb_done || rb_abort) && !readback_busy && !hold_readback) || (rb_done && rb_abort);

    // Register state and outputs
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            mode_new        <= {1'b0, MODE_IDLE};
            new_continuous  <= 1'b0;
            new_record      <= 1'b0;
            new_memtest     <= 1'b0;
            mode_change     <= 1'b0;
            count           <= '0;
            mode_q          <= MODE_IDLE;
            in_continuous   <= 1'b0;
            in_record       <= 1'b0;
            in_replay       <= 1'b0;
            in_memtest      <= 1'b0;
            drop_waiting    <= 1'b0;
            mark_dropped    <= 1'b0;
            recorded        <= '0;
            clip_zero       <= 1'b1;
            clip_last       <= 1'b0;
            clip_full       <= 1'b0;
            clip_first      <= '0;
            replay_slot     <= '0;
            replay_zero     <= 1'b1;
            replay_last     <= 1'b0;
            replay_behind   <= 1'b0;
            passes          <= '0;
            passes_next     <= 8'd1;
            replay_done     <= 1'b0;
            phase           <= '0;
            newest          <= '0;
            newest_valid    <= 1'b0;
            newest_fresh    <= 1'b0;
            newest_frame    <= '0;
            frame_count     <= '0;
            chain_open      <= 1'b0;
            ring_linked     <= 1'b0;
            newest_clean    <= 1'b0;
            newest_linked   <= 1'b0;
            start_pending   <= 1'b0;
            writer_busy     <= 1'b0;
            writer_slot     <= '0;
            writer_on_clip  <= 1'b0;
            writer_stale    <= 1'b0;
            restart_ready   <= 1'b0;
            reader_busy     <= 1'b0;
            reader_slot     <= '0;
            reader_on_clip  <= 1'b0;
            read_counts     <= 1'b0;
            protocol_error  <= 1'b0;
            readback_pending      <= 1'b0;
            readback_slot_beyond  <= 1'b0;
            readback_range_beyond <= 1'b0;
            readback_busy         <= 1'b0;
            entry_waiting         <= 1'b0;
            level_valid     <= 1'b0;
            armed           <= 1'b0;
            in_flight       <= 1'b0;
            held            <= 1'b0;
            out_index       <= 2'd3;
            mark_index      <= '0;
            mark_frame      <= '0;
            readback_ring   <= 1'b0;
            readback_index  <= '0;
            hold_readback   <= 1'b0;
            wr_decision     <= 1'b0;
            wr_accept       <= 1'b0;
            wr_slot         <= '0;
            wr_attempt      <= '0;
            wr_frame_number <= '0;
            rd_grant        <= 1'b0;
            rd_slot         <= '0;
            rd_attempt      <= '0;
            rd_frame_number <= '0;
            rd_restart      <= 1'b1;
            rd_hold         <= '0;
            rb_decision     <= 1'b0;
            rb_grant        <= 1'b0;
            rb_status       <= '0;
            rb_attempt      <= '0;
            frames_stored   <= 1'b0;
            frames_read     <= 1'b0;
        end else begin
            // Take the inputs
            mode_new       <= mode_in;
            new_continuous <= mode_in == {1'b0, MODE_CONTINUOUS};
            new_record     <= mode_in == {1'b0, MODE_RECORD};
            new_memtest    <= mode_in[2];
            mode_change    <= mode_in != (mode_change ? mode_new : {in_memtest, mode_q});
            count          <= replay_count;
            level_valid    <= hold_valid;

            // Apply a new mode
            if (mode_change) begin
                mode_q        <= mode_new[2] ? MODE_IDLE : mode_new[1:0];
                in_continuous <= new_continuous;
                in_record     <= new_record;
                in_replay     <= mode_new == {1'b0, MODE_REPLAY};
                in_memtest    <= new_memtest;
            end

            // Step the clip and the replay
            recorded      <= recorded_n;
            clip_zero     <= clip_zero_n;
            clip_last     <= clip_last_n;
            clip_full     <= clip_full_n;
            replay_slot   <= replay_slot_n;
            replay_zero   <= replay_zero_n;
            replay_last   <= replay_last_n;
            replay_behind <= replay_behind_n;
            if (clip_stored && writer_slot == 5'd0)
                clip_first <= wr_frame_number;

            // Count passes, keeping the saturated count of the next pass ready
            if (rewind) begin
                passes      <= '0;
                passes_next <= 8'd1;
            end else if (pass_ended) begin
                passes      <= passes_next;
                passes_next <= passes_after;
            end

            // Compare a new replay count one cycle after it is taken
            replay_done <= !rewind && (pass_ended ? done_at_next : done_now);

            // Step the ring
            phase        <= phase_n;
            newest       <= newest_n;
            newest_valid <= newest_valid_n;
            newest_fresh <= !mode_change && ((newest_fresh && !ring_grant) || ring_stored);
            if (ring_stored)
                newest_frame <= wr_frame_number;

            // Follow the chain
            chain_open    <= chain_open_n;
            ring_linked   <= ring_linked_n;
            newest_linked <= newest_linked_n;
            newest_clean  <= newest_clean_n;

            // Track the writer's slot
            start_pending <= wr_start;
            if (accept) begin
                writer_busy    <= 1'b1;
                writer_slot    <= accept_slot;
                writer_on_clip <= !in_continuous;
                writer_stale   <= mode_change || restart;
            end else begin
                writer_busy  <= writer_held;
                writer_stale <= writer_stale || (mode_change && writer_busy);
            end
            restart_ready <= restart_ready_n;

            // Track the reader's slot
            reader_busy  <= grant || reader_kept;
            read_counts  <= read_counts_n;
            if (grant) begin
                reader_slot    <= grant_slot;
                reader_on_clip <= clip_grant;
            end

            // Take a read-back request and hold a granted slot until its end.
            // The slot number is checked against the clip as well as the
            // bridge's flag, so that a smaller clip refuses its missing slots.
            readback_pending <= readback_take;
            if (readback_take) begin
                readback_slot_beyond  <= rb_slot_beyond || rb_slot >= CLIP_FULL;
                readback_range_beyond <= rb_range_beyond;
            end
            readback_busy <= readback_accept || readback_kept;
            entry_waiting <= entry_waiting_n;
            if (readback_take) begin
                readback_ring  <= ring_asked;
                readback_index <= ring_offset[1:0];
            end

            // Mark a ring grant, hold or release its slot, and follow the
            // read-back of the held slot
            armed         <= serve ? level != 2'd0 : !hold_grant && (armed || mark_again);
            in_flight     <= hold_grant || (in_flight && !rd_done && !rd_abort);
            held          <= mark_held || (held && !serve && !hold_drop);
            drop_waiting  <= drop_asked && held && !hold_drop && !serve;
            mark_dropped  <= (mark_release && (in_flight || hold_grant)) && !mark_end;
            hold_readback <= hold_readback_accept || hold_readback_kept;
            if (hold_grant) begin
                mark_index <= newest;
                mark_frame <= newest_frame;
            end
            if (mark_held)
                out_index <= mark_index;

            protocol_error <= protocol_error || error_now;

            // Answer the writer
            wr_decision <= start_pending;
            if (start_pending) begin
                frame_count     <= frame_count + 16'd1;
                wr_accept       <= accept;
                wr_slot         <= accept_slot;
                wr_attempt      <= accept_attempt;
                wr_frame_number <= frame_count;
            end

            // Answer the reader
            rd_grant <= grant;
            if (grant) begin
                rd_slot         <= grant_slot;
                rd_attempt      <= ring_grant ? 8'd0 : attempt;
                rd_frame_number <= ring_grant ? newest_frame : clip_first + {11'd0, replay_slot};
                rd_restart      <= grant_restart;
                rd_hold         <= hold_grant ? served : 2'd0;
            end

            // Answer the read-back reader
            rb_decision <= readback_pending;
            if (readback_pending) begin
                rb_grant   <= readback_accept || hold_readback_accept;
                rb_status  <= readback_code;
                rb_attempt <= readback_ring ? 8'd0 : attempt;
            end

            frames_stored <= writer_whole;
            frames_read   <= rd_done && reader_busy && !rd_abort;
        end
    end

    // Keep the attempt and the served hold number through SDRAM-domain and
    // core resets, so that no two recordings before a board reset share a
    // number and a level sent again after an SDRAM-domain reset holds nothing.
    // rst asserts asynchronously and can drop step_attempt or serve close to
    // an edge, so each step is first taken into one flop and the count moves
    // a cycle later. The served number comes from level, a copy kept in this
    // domain, so only the step flop can see the reset. attempt and served add
    // the pending step back, so the rules see no extra cycle.
    always_ff @(posedge clk or posedge rst_board) begin
        if (rst_board) begin
            attempt_held    <= '0;
            attempt_stepped <= 1'b0;
            level           <= '0;
            serve_number    <= '0;
            served_held     <= '0;
            serve_stepped   <= 1'b0;
        end else begin
            attempt_held    <= attempt;
            attempt_stepped <= step_attempt;
            level           <= hold_level;
            serve_number    <= level;
            served_held     <= served;
            serve_stepped   <= serve;
        end
    end

    assign attempt = attempt_stepped ? held_next : attempt_held;
    assign served  = serve_stepped ? serve_number : served_held;

    // Pack STORE_STATUS
    wire [5:0] passes_shown = (passes > 8'd63) ? 6'd63 : passes[5:0];

    wire [4:0] replay_shown = in_memtest ? MEMTEST_CODE : replay_slot;

    assign status = {passes_shown, replay_shown, recorded, attempt, readback_busy, protocol_error,
                     reader_busy, writer_busy, replay_done, clip_full, mode_q};

    // Pack HOLD_STATUS
    wire hold_shown = held || in_flight;
    wire hold_lost  = served != 2'd0 && !armed && !in_flight && !held && !level_waiting;

    assign hold_status = {out_index, level_waiting, hold_readback, hold_lost, held, in_flight, armed, 1'b0, served,
                          hold_shown ? RING_BASE + {3'd0, mark_index} : 5'd0, hold_shown ? mark_frame : 16'd0};

endmodule

`default_nettype wire
