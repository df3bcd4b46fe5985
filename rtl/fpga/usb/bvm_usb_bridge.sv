// USB host bridge

`default_nettype none

module bvm_usb_bridge #(
    parameter int WAIT_BOUND_CYCLES = 1048576
) (
    input  wire logic        clk_usb,
    input  wire logic        rst_usb,
    input  wire logic        rst_pins,
    input  wire logic        rst_board,
    input  wire logic        clock_beat,

    input  wire logic [15:0] usb_data_i,
    output logic      [15:0] usb_data_o,
    output logic      [15:0] usb_data_oe,
    input  wire logic [1:0]  usb_be_i,
    output logic      [1:0]  usb_be_o,
    output logic      [1:0]  usb_be_oe,
    input  wire logic        usb_txe_n,
    input  wire logic        usb_rxf_n,
    output logic             usb_wr_n,
    output logic             usb_rd_n,
    output logic             usb_oe_n,
    output logic             usb_reset_n,
    input  wire logic        usb_wakeup_n,
    input  wire logic [1:0]  usb_gpio,

    input  wire logic        core_bus_in_reset,
    output logic             reg_req,
    output logic      [15:0] reg_addr,
    output logic      [31:0] reg_wdata,
    output logic             reg_write,
    input  wire logic        reg_ack,
    input  wire logic [31:0] reg_rdata,
    input  wire logic        reg_err,

    input  wire logic        fifo_valid,
    output logic             fifo_ready,
    input  wire logic [31:0] fifo_data,
    input  wire logic        fifo_sor,
    input  wire logic        fifo_eor,
    output logic             fifo_rewind,
    output logic             fifo_free,

    input  wire logic        rb_fifo_valid,
    output logic             rb_fifo_ready,
    input  wire logic [35:0] rb_fifo_data,
    input  wire logic        rb_fifo_open,
    input  wire logic        rb_fifo_other_in_reset,
    output logic             rb_send,
    output logic      [54:0] rb_send_data,
    output logic             rb_cut
);

    localparam logic [3:0]  OP_REG_READ        = 4'd1;
    localparam logic [3:0]  OP_REG_WRITE       = 4'd2;
    localparam logic [3:0]  OP_RESULT_READ     = 4'd3;
    localparam logic [3:0]  OP_REG_READ_REPEAT = 4'd4;
    localparam logic [3:0]  OP_CLIP_READ       = 4'd5;

    localparam logic [3:0]  STATUS_OK          = 4'd0;
    localparam logic [3:0]  STATUS_SLAVE_ERROR = 4'd1;
    localparam logic [3:0]  STATUS_IN_RESET    = 4'd2;
    localparam logic [3:0]  STATUS_UNKNOWN_OP  = 4'd3;
    localparam logic [3:0]  STATUS_SDRAM_RESET = 4'd4;
    localparam logic [3:0]  STATUS_CHECK_FAILED = 4'd10;
    localparam logic [3:0]  STATUS_NOT_ACKED   = 4'd11;

    localparam logic [15:0] END_WORD           = 16'h5AA5;
    localparam logic [15:0] CHUNK_MARK         = 16'hC33C;
    localparam logic [3:0]  ENTRY_HEADER       = 4'h1;
    localparam logic [15:0] LAST_SLOT          = 16'd23;
    localparam logic [20:0] SLOT_WORDS         = 21'd691200;

    // Move words at the pins

    logic        rx_valid, rx_pop, cmd_open, cmd_idle;
    logic [15:0] rx_word;
    logic        tx_room, tx_push;
    logic [15:0] tx_push_word;
    logic        rx_flush;
    logic        tx_first_taken, tx_stuck;

    // Reset the bridge alone for one cycle when a wait on the FT600 expires
    logic restart;
    logic rst_bridge;

    assign rst_bridge = rst_usb || restart;

    // Mark no transmit word. Every record stays in the result FIFO until the
    // host acknowledges it, so the pin engine's first-word confirmation is idle.
    bvm_usb_pins pins (
        .clk_usb, .rst_usb (rst_bridge), .rst_pins (rst_pins || restart), .clock_beat,
        .usb_data_i, .usb_data_o, .usb_data_oe, .usb_be_o, .usb_be_oe,
        .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n, .usb_reset_n,
        .rx_valid, .rx_word, .rx_pop, .rx_flush, .cmd_open, .cmd_idle,
        .tx_room, .tx_push, .tx_word (tx_push_word), .tx_first (1'b0), .tx_first_taken, .tx_stuck
    );

    // Synchronize the core state and the acknowledge

    logic core_running, core_in_reset;
    logic ack_seen;

    // Carry the core state inverted, so that the synchronizer's reset value
    // reads as "core in reset" until the real state has come through. Only
    // the board reset clears it, because a register access runs on through a
    // link reset.
    bvm_sync #(.WIDTH(2)) core_status_sync (
        .clk (clk_usb),
        .rst (rst_board),
        .d   ({!core_bus_in_reset, reg_ack}),
        .q   ({core_running, ack_seen})
    );

    assign core_in_reset = !core_running;

    // Hold the next record's frame word and header
    //
    // The record length is then known before the record is committed to a
    // response. Every RESULT_READ moves the FIFO's read pointer back to the
    // acknowledged pointer and drops the held words, so a record that a cut
    // response carried is simply read again.

    logic [31:0] held_frame, held_header;
    logic        held_frame_valid, held_header_valid, held_header_eor;
    logic        held_clear;
    logic        streaming;
    logic        body_pop, skip_pop;
    logic        prefetch_pop;
    logic        take_record;

    // Take nothing from the FIFO while this side is in reset, and nothing in
    // the cycle of the rewind, in which the FIFO drops its output word
    assign prefetch_pop = !rst_bridge && !fifo_rewind && !streaming && fifo_valid
                       && !(held_frame_valid && held_header_valid);
    assign fifo_ready   = prefetch_pop || (!rst_bridge && (body_pop || skip_pop));

    always_ff @(posedge clk_usb) begin
        if (rst_bridge || held_clear) begin
            held_frame_valid  <= 1'b0;
            held_header_valid <= 1'b0;
        end else if (prefetch_pop) begin
            if (fifo_sor) begin
                held_frame_valid  <= 1'b1;
                held_header_valid <= 1'b0;
            end else if (held_frame_valid) begin
                held_header_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk_usb)
        if (prefetch_pop && !fifo_sor && held_frame_valid)
            held_header_eor <= fifo_eor;

    // Copy a popped word into the held words one cycle later, so that the
    // FIFO's output multiplexer reaches only the valid flags. A record is taken
    // two cycles after its header at the earliest, and the length read in
    // between comes from the copy's source.
    logic [31:0] popped_word;
    logic        frame_pending, header_pending;

    always_ff @(posedge clk_usb) begin
        popped_word    <= fifo_data;
        frame_pending  <= prefetch_pop && fifo_sor;
        header_pending <= prefetch_pop && !fifo_sor && held_frame_valid;

        if (frame_pending)
            held_frame <= popped_word;
        if (header_pending)
            held_header <= popped_word;
    end

    // Sequence the commands
    //
    // Each state has its own flop, so that every enable below is a state bit
    // and a few registered conditions.

    localparam int CMD_OPCODE      = 0;
    localparam int CMD_ARGUMENT    = 1;
    localparam int CMD_VERIFY      = 2;
    localparam int CMD_REJECT      = 3;
    localparam int CMD_EXECUTE     = 4;
    localparam int CMD_COPY        = 5;
    localparam int CMD_REQUEST     = 6;
    localparam int CMD_WAIT_ACK    = 7;
    localparam int CMD_ACCESS_DONE = 8;
    localparam int CMD_SEND        = 9;
    localparam int CMD_ZERO_FILL   = 10;
    localparam int CMD_SEAL        = 11;
    localparam int CMD_RESULT      = 12;
    localparam int CMD_RESULT_FIT  = 13;
    localparam int CMD_SKIP        = 14;
    localparam int CMD_FREE        = 15;
    localparam int CMD_BODY_FETCH  = 16;
    localparam int CMD_BODY_LOW    = 17;
    localparam int CMD_BODY_HIGH   = 18;
    localparam int CMD_END         = 19;
    localparam int CMD_CHECK       = 20;
    localparam int CMD_CLIP_SUM    = 21;
    localparam int CMD_CLIP_RANGE  = 22;
    localparam int CMD_CLIP_SEND   = 23;
    localparam int CMD_CLIP_WAIT   = 24;
    localparam int CMD_CLIP_STATUS = 25;
    localparam int CMD_CLIP_CHUNK  = 26;
    localparam int CMD_CLIP_FETCH  = 27;
    localparam int CMD_CLIP_LOW    = 28;
    localparam int CMD_CLIP_HIGH   = 29;
    localparam int CMD_CLIP_CHECK  = 30;
    localparam int CMD_STATES      = 31;

    logic [CMD_STATES-1:0] state, state_next, after_send;

    logic [15:0] command_word;
    logic [3:0]  op;
    logic [7:0]  tag;
    logic        op_read, op_write, op_result, op_repeat, op_clip;
    logic [15:0] argument [6];
    logic [2:0]  argument_index, argument_last;
    logic [15:0] command_check;
    logic        reject_check;
    logic        count_zero;
    logic [3:0]  access_status;
    logic [31:0] access_data;
    logic        repeat_first, repeat_last;
    logic [15:0] repeat_left;
    logic [17:0] zero_left;
    logic [16:0] budget;
    logic [11:0] body_left;
    logic        body_more;
    logic [15:0] body_low, body_high;
    logic [15:0] frame_check;
    logic [15:0] out_word [4];
    logic [3:0]  out_mask;

    logic [11:0] record_length;
    logic [13:0] record_words, record_cost;
    logic        record_fits;

    assign record_length = header_pending ? popped_word[11:0] : held_header[11:0];
    assign record_words  = {1'b0, record_length, 1'b0} + 14'd2;

    // Compare one cycle ahead of the decision to keep the adder off the
    // enables of the response registers. A frame takes 2L + 3 words with its
    // check word, and 2L + 2 < budget keeps bit 0 of the sum constant, so the
    // adder and the compare stay short.
    always_ff @(posedge clk_usb) begin
        record_fits <= {3'b000, record_words} < budget;
        record_cost <= {1'b0, record_length, 1'b1} + 14'd2;
    end

    // Keep the counter tests off the enables. Each flag is exact by the
    // time its state reads it, because a state change lies in between.
    always_ff @(posedge clk_usb) begin
        repeat_last <= repeat_left == 16'd1;
        body_more   <= body_left != '0;
        count_zero  <= argument[1] == '0;
    end

    // Keep the acknowledgement state
    //
    // Only the board reset clears it, so a link reset or an expired wait
    // frees nothing and forgets nothing. The epoch has no reset at all and
    // steps when a board reset ends.
    logic [7:0]  board_epoch;
    logic        board_reset_last;
    logic        sent_any;
    logic [15:0] sent_last, freed_last;
    logic        freed_any;
    logic [15:0] record_sequence;

    initial begin
        board_epoch      = 8'd0;
        board_reset_last = 1'b0;
    end

    always_ff @(posedge clk_usb) begin
        board_reset_last <= rst_board;
`ifndef BVM_PLANT_EPOCH_FIXED
        if (board_reset_last && !rst_board)
            board_epoch <= board_epoch + 8'd1;
`endif
    end

    // Compare in two register steps. The record's number is set at its frame
    // word and the freed and sent numbers change only at a free or at a
    // record's check word, each at least five cycles before the next check
    // word, so both steps have settled when the check word uses them.
    logic [15:0] sent_distance, sent_reach;
    logic        sent_beyond;

    always_ff @(posedge clk_usb) begin
        sent_distance <= record_sequence - freed_last;
        sent_reach    <= sent_last - freed_last;
        sent_beyond   <= sent_distance > sent_reach;
    end

    always_ff @(posedge clk_usb) begin
        if (rst_board) begin
            sent_any   <= 1'b0;
            sent_last  <= '0;
            freed_last <= 16'hFFFF;
            freed_any  <= 1'b0;
        end else begin
            // Keep the furthest record sent, so that a resend after a rewind
            // never narrows the window of records that can be acknowledged
            if (state[CMD_CHECK] && tx_room && (!sent_any || sent_beyond)) begin
                sent_any  <= 1'b1;
                sent_last <= record_sequence;
            end
            if (state[CMD_FREE]) begin
                freed_last <= held_frame[31:16];
                freed_any  <= 1'b1;
            end
        end
    end

    // Judge the acknowledgement in register steps while the check word and
    // the verify step go by. The status is ready in the execute step even
    // when the words come back to back.
    logic        ack_valid;
    logic [15:0] ack_distance, ack_window;
    logic        ack_honoured;
    logic        ack_repeated;
    logic [3:0]  result_status;

    assign ack_valid = argument[2][0];

    always_ff @(posedge clk_usb) begin
        ack_distance <= argument[1] - freed_last;
        ack_window   <= sent_last - freed_last;
`ifdef BVM_PLANT_ACK_NO_EPOCH
        ack_honoured <= ack_valid && sent_any && ack_distance != '0 && ack_distance <= ack_window;
`elsif BVM_PLANT_ACK_NO_RANGE
        ack_honoured <= ack_valid && argument[2][15:8] == board_epoch;
`else
        ack_honoured <= ack_valid && argument[2][15:8] == board_epoch && sent_any
                     && ack_distance != '0 && ack_distance <= ack_window;
`endif
        // Naming the last record freed again frees nothing and is no fault,
        // because every poll that finds no new record does it
        ack_repeated <= ack_valid && argument[2][15:8] == board_epoch && freed_any && ack_distance == '0;
        result_status <= ack_honoured || ack_repeated || !ack_valid ? STATUS_OK : STATUS_NOT_ACKED;
    end

    // Free the records up to the acknowledged one, a strict prefix of the
    // FIFO, as they come up from the rewound read pointer
    logic        freeing;
    logic [15:0] free_limit;
    logic [15:0] free_distance;
    logic        record_freed;

    assign free_distance = free_limit - held_frame[31:16];

    always_ff @(posedge clk_usb) begin
        if (rst_bridge)
            freeing <= 1'b0;
        else if (state[CMD_EXECUTE] && op_result)
            freeing <= ack_honoured;
        else if (state[CMD_RESULT_FIT] && !record_freed)
            freeing <= 1'b0;

        if (state[CMD_EXECUTE])
            free_limit <= argument[1];

        record_freed <= freeing && free_distance < 16'h8000;
    end

    assign fifo_rewind = state[CMD_EXECUTE] && op_result;
    assign fifo_free   = state[CMD_FREE];
    assign held_clear  = fifo_rewind || take_record || state[CMD_FREE];

    // Keep the copy of the last register command executed
    //
    // An access that has been requested runs to its end even when a link
    // reset or an expired wait clears the sequencer, so the copy takes the
    // command's words when the request is raised and the outcome when the
    // handshake ends. A command that matches a copy still waiting for its
    // outcome waits with it. An access refused before its request is copied
    // with status 2 from the access step.
    logic        copy_valid, copy_pending;
    logic [15:0] copy_command;
    logic [15:0] copy_argument [3];
    logic [3:0]  copy_status;
    logic [31:0] copy_data;
    logic        copy_hit, copy_answer, access_raised;
    logic        request_armed, request_raise, access_close, copy_refused;

    always_ff @(posedge clk_usb)
        copy_hit <= (copy_valid || copy_pending) && command_word == copy_command
`ifndef BVM_PLANT_COPY_IGNORES_ARGS
                 && argument[0] == copy_argument[0]
                 && (op_read || (argument[1] == copy_argument[1] && argument[2] == copy_argument[2]))
`endif
                 ;

    always_ff @(posedge clk_usb) begin
        if (state[CMD_OPCODE]) begin
            copy_answer   <= 1'b0;
            access_raised <= 1'b0;
        end else begin
            if (state[CMD_COPY])
                copy_answer <= 1'b1;
            if (request_raise)
                access_raised <= 1'b1;
        end
    end

    assign copy_refused = state[CMD_ACCESS_DONE] && (op_read || op_write) && !copy_answer && !access_raised;

    always_ff @(posedge clk_usb) begin
        if (rst_board) begin
            copy_valid   <= 1'b0;
            copy_pending <= 1'b0;
        end else if (request_raise && !op_repeat) begin
            copy_valid   <= 1'b0;
            copy_pending <= 1'b1;
        end else if (access_close || copy_refused) begin
            copy_valid   <= copy_valid || copy_pending || copy_refused;
            copy_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk_usb) begin
        if ((request_raise && !op_repeat) || copy_refused) begin
            copy_command     <= command_word;
            copy_argument[0] <= argument[0];
            copy_argument[1] <= argument[1];
            copy_argument[2] <= argument[2];
        end

        if (copy_refused || (access_close && copy_pending)) begin
            copy_status <= copy_refused || !ack_seen ? STATUS_IN_RESET : reg_err ? STATUS_SLAVE_ERROR : STATUS_OK;
            copy_data   <= !copy_refused && ack_seen && !reg_err ? reg_rdata : 32'h0;
        end
    end

    // Decide the steps
    logic known_op, last_argument, command_good;
    logic execute_send, execute_copy, execute_refuse, execute_request;
    logic send_done, zero_done, access_end;
    logic result_ready, result_empty, body_fetch, skip_end;

    assign known_op        = rx_word[15:12] != 4'd0 && rx_word[15:12] <= OP_CLIP_READ;
    assign last_argument   = rx_valid && argument_index == argument_last;
`ifdef BVM_PLANT_NO_COMMAND_CHECK
    assign command_good    = 1'b1;
`else
    assign command_good    = command_check == '0;
`endif
    assign execute_send    = op_result || (op_repeat && (count_zero || core_in_reset));
    assign execute_copy    = (op_read || op_write) && copy_hit;
    assign execute_refuse  = (op_read || op_write) && !copy_hit && core_in_reset;
    assign execute_request = !execute_send && !execute_copy && !execute_refuse;
    assign send_done       = tx_room && !out_mask[1];
    assign zero_done       = tx_room && zero_left[17];
    assign access_end      = ack_seen || core_in_reset;
    assign result_ready    = held_frame_valid && held_header_valid;
    // The FIFO offers its first word in the third cycle after the rewind,
    // and the two response words put the first empty test there too, so a
    // slower FIFO would end every response before its records
    assign result_empty    = !held_frame_valid && !fifo_valid;
    assign take_record     = state[CMD_RESULT_FIT] && !record_freed && record_fits;
    assign skip_end        = skip_pop && fifo_eor;

    // Check the read-back range at full width
    logic [19:0] request_offset, request_count;
    logic [20:0] range_sum;
    logic        slot_beyond, range_beyond;

    assign request_offset = {argument[2][3:0], argument[1]};
    assign request_count  = {argument[4][3:0], argument[3]};

    // Form the flags in two register steps while the sequencer waits, so that
    // neither the 21-bit sum nor its compare reaches an enable
    always_ff @(posedge clk_usb) begin
        slot_beyond  <= argument[0] > LAST_SLOT;
        range_sum    <= {1'b0, request_offset} + {1'b0, request_count};
        range_beyond <= argument[2][15:4] != '0 || argument[4][15:4] != '0 || range_sum > SLOT_WORDS;
    end

    assign rb_send_data = {tag, slot_beyond, range_beyond, argument[0][4:0], request_offset, request_count};

    // Send the request only while the read-back FIFO is open. rd_open falls
    // one cycle after the other side's reset shows, so both are checked.
    logic send_open;

    assign send_open = rb_fifo_open && !rb_fifo_other_in_reset;
    assign rb_send   = state[CMD_CLIP_SEND] && send_open;

    // Remember a reset exchange of the read-back FIFO since the request
    // went out. It shows for a few cycles only, and it empties the FIFO, so
    // the answer can never complete after it.
    logic clip_cut;

    always_ff @(posedge clk_usb) begin
        if (rst_bridge)
            clip_cut <= 1'b0;
        else if (!send_open)
            clip_cut <= 1'b1;
        else if (rb_send)
            clip_cut <= 1'b0;
    end

    // Stage each read-back entry
    //
    // The FIFO's block RAM output reaches only these flops. The stage drops
    // its entry whenever the FIFO is not open, as the FIFO itself does in its
    // reset exchange.
    logic        entry_loaded, entry_valid, entry_pop;
    logic [35:0] entry;

    assign entry_valid   = entry_loaded && send_open;
    assign rb_fifo_ready = !rst_bridge && (!entry_loaded || entry_pop);

    always_ff @(posedge clk_usb) begin
        if (rst_bridge || !send_open)
            entry_loaded <= 1'b0;
        else if (rb_fifo_ready)
            entry_loaded <= rb_fifo_valid;
    end

    always_ff @(posedge clk_usb)
        if (rb_fifo_ready)
            entry <= rb_fifo_data;

    // Take the header with the command's tag and drop every other entry
    logic        header_take, header_taken, header_granted;
    logic [3:0]  clip_status;
    logic [7:0]  clip_attempt;
    logic [4:0]  clip_slot;
    logic        clip_granted;
    logic [15:0] clip_r0;

    assign header_take = state[CMD_CLIP_WAIT] && !header_taken && !clip_cut && entry_valid
                      && entry[35:32] == ENTRY_HEADER && entry[31:24] == tag;

    always_ff @(posedge clk_usb) begin
        if (rst_bridge)
            header_taken <= 1'b0;
        else if (state[CMD_OPCODE])
            header_taken <= 1'b0;
        else if (header_take)
            header_taken <= 1'b1;
    end

    // Load the header fields from every entry until one is taken, so that
    // the tag compare drives only header_taken
    always_ff @(posedge clk_usb) begin
        if (!header_taken) begin
            clip_status    <= entry[23:20];
            header_granted <= entry[23:20] == STATUS_OK;
            clip_attempt   <= entry[15:8];
            clip_slot      <= entry[4:0];
        end
    end

    assign clip_granted = header_taken && header_granted;
    assign clip_r0      = {OP_CLIP_READ, header_taken ? clip_status : STATUS_SDRAM_RESET, tag};

    // Cut the answer into chunks of 512 entries
    logic [19:0] clip_offset, clip_left;
    logic [9:0]  chunk_length;
    logic        clip_more, chunk_follows;
    logic        clip_data, clip_pop, chunk_sent, chunk_load;

    // The next chunk's length and the test for one more chunk are exact when
    // read, because a chunk takes at least seven cycles. chunk_follows sees
    // a cut one cycle late, which at worst lets one more chunk header out.
    always_ff @(posedge clk_usb) begin
        clip_more     <= clip_left != '0;
        chunk_follows <= clip_more && !clip_cut;
        chunk_length  <= clip_left[19:9] != '0 ? 10'd512 : {1'b0, clip_left[8:0]};

        if (state[CMD_CLIP_SUM]) begin
            clip_offset <= request_offset;
            clip_left   <= request_count;
        end

        if (chunk_load) begin
            clip_offset[19:9] <= clip_offset[19:9] + 1'b1;
            clip_left         <= clip_left - 20'(chunk_length);
        end
    end

    // Pop the first entry of a chunk with its last header word, and each
    // later one with the high half before it
    assign clip_data  = entry_valid && !clip_cut;
    assign chunk_sent = state[CMD_SEND] && send_done && after_send[CMD_CLIP_FETCH];
    assign clip_pop   = clip_data && (chunk_sent || state[CMD_CLIP_FETCH]
                                      || (state[CMD_CLIP_HIGH] && tx_room && body_more));
    assign chunk_load = chunk_follows && (state[CMD_CLIP_CHUNK] || (state[CMD_CLIP_CHECK] && tx_room));

    // Drop entries until the header is taken, then take only answer words
    assign entry_pop = !header_taken || clip_pop;

    assign rx_pop   = (state[CMD_OPCODE] || state[CMD_ARGUMENT]) && rx_valid;

    // Tell the pin engine whether the sequencer reads the rest of a started
    // command, when reading comes before words still to send, or waits for a
    // new one, when it may read once the FT600 has long refused words
    assign cmd_open = state[CMD_ARGUMENT];
    assign cmd_idle = state[CMD_OPCODE] && !rx_valid;
`ifdef BVM_PLANT_NO_REFUSAL_DROP
    assign rx_flush = 1'b0;
`else
    assign rx_flush = state[CMD_REJECT];
`endif

    // Take record words into body_low and body_high before pushing them, so
    // that the result FIFO's output never reaches the transmit FIFO in the
    // same cycle. A freed record is passed over a word a cycle up to
    // its end of record flag.
    assign body_fetch = state[CMD_BODY_FETCH];
    assign body_pop   = fifo_valid && body_more && (body_fetch || (state[CMD_BODY_HIGH] && tx_room));
    assign skip_pop   = fifo_valid && state[CMD_SKIP];

    // Step to the next state
    always_comb begin
        state_next = '0;

        state_next[CMD_OPCODE] = (state[CMD_OPCODE] && !rx_valid)
                              || (state[CMD_SEND] && send_done && after_send[CMD_OPCODE])
                              || (state[CMD_SEAL] && tx_room)
                              || (state[CMD_END] && tx_room)
                              || (state[CMD_CLIP_FETCH] && clip_cut)
                              || (state[CMD_CLIP_CHUNK] && !chunk_follows)
                              || (state[CMD_CLIP_CHECK] && tx_room && !chunk_follows && clip_cut);

        state_next[CMD_ARGUMENT] = (state[CMD_OPCODE] && rx_valid && known_op)
                                || (state[CMD_ARGUMENT] && !last_argument);

        state_next[CMD_VERIFY] = state[CMD_ARGUMENT] && last_argument;

        state_next[CMD_REJECT] = (state[CMD_OPCODE] && rx_valid && !known_op)
                              || (state[CMD_VERIFY] && !command_good);

        state_next[CMD_EXECUTE] = state[CMD_VERIFY] && command_good && !op_clip;

        state_next[CMD_COPY] = (state[CMD_EXECUTE] && execute_copy) || (state[CMD_COPY] && copy_pending);

        state_next[CMD_REQUEST] = (state[CMD_EXECUTE] && execute_request)
                               || (state[CMD_REQUEST] && !core_in_reset && !request_raise)
                               || (state[CMD_SEND] && send_done && after_send[CMD_REQUEST]);

        state_next[CMD_WAIT_ACK] = request_raise || (state[CMD_WAIT_ACK] && !access_end);

        state_next[CMD_ACCESS_DONE] = (state[CMD_EXECUTE] && execute_refuse)
                                   || (state[CMD_REQUEST] && core_in_reset)
                                   || (state[CMD_WAIT_ACK] && access_end)
                                   || (state[CMD_COPY] && !copy_pending);

        state_next[CMD_SEND] = state[CMD_REJECT]
                            || (state[CMD_EXECUTE] && execute_send)
                            || state[CMD_ACCESS_DONE]
                            || take_record
                            || state[CMD_CLIP_STATUS]
                            || chunk_load
                            || (state[CMD_SEND] && !send_done);

        state_next[CMD_ZERO_FILL] = (state[CMD_SEND] && send_done && after_send[CMD_ZERO_FILL])
                                 || (state[CMD_ZERO_FILL] && !zero_done);

        state_next[CMD_SEAL] = (state[CMD_SEND] && send_done && after_send[CMD_SEAL])
                            || (state[CMD_ZERO_FILL] && zero_done)
                            || (state[CMD_SEAL] && !tx_room);

        state_next[CMD_RESULT] = (state[CMD_SEND] && send_done && after_send[CMD_RESULT])
                              || (state[CMD_RESULT] && !result_ready && !result_empty)
                              || (state[CMD_CHECK] && tx_room)
                              || state[CMD_FREE];

        state_next[CMD_RESULT_FIT] = state[CMD_RESULT] && result_ready;

        state_next[CMD_SKIP] = (state[CMD_RESULT_FIT] && record_freed && !held_header_eor)
                            || (state[CMD_SKIP] && !skip_end);

        state_next[CMD_FREE] = (state[CMD_RESULT_FIT] && record_freed && held_header_eor)
                            || (state[CMD_SKIP] && skip_end);

        state_next[CMD_BODY_FETCH] = (state[CMD_SEND] && send_done && after_send[CMD_BODY_FETCH])
                                  || (state[CMD_BODY_FETCH] && body_more && !fifo_valid)
                                  || (state[CMD_BODY_HIGH] && tx_room && body_more && !fifo_valid);

        state_next[CMD_BODY_LOW] = body_pop || (state[CMD_BODY_LOW] && !tx_room);

        state_next[CMD_BODY_HIGH] = (state[CMD_BODY_LOW] && tx_room) || (state[CMD_BODY_HIGH] && !tx_room);

        state_next[CMD_CHECK] = (body_fetch && !body_more)
                             || (state[CMD_BODY_HIGH] && tx_room && !body_more)
                             || (state[CMD_CHECK] && !tx_room);

        state_next[CMD_END] = (state[CMD_RESULT] && !result_ready && result_empty)
                           || (state[CMD_RESULT_FIT] && !record_freed && !record_fits)
                           || (state[CMD_SEND] && send_done && after_send[CMD_END])
                           || (state[CMD_CLIP_CHECK] && tx_room && !chunk_follows && !clip_cut)
                           || (state[CMD_END] && !tx_room);

        state_next[CMD_CLIP_SUM] = state[CMD_VERIFY] && command_good && op_clip;

        state_next[CMD_CLIP_RANGE] = state[CMD_CLIP_SUM];

        state_next[CMD_CLIP_SEND] = state[CMD_CLIP_RANGE];

        state_next[CMD_CLIP_WAIT] = (state[CMD_CLIP_SEND] && send_open)
                                 || (state[CMD_CLIP_WAIT] && !header_taken && !clip_cut);

        state_next[CMD_CLIP_STATUS] = (state[CMD_CLIP_SEND] && !send_open)
                                   || (state[CMD_CLIP_WAIT] && (header_taken || clip_cut));

        state_next[CMD_CLIP_CHUNK] = state[CMD_SEND] && send_done && after_send[CMD_CLIP_CHUNK];

        state_next[CMD_CLIP_FETCH] = (chunk_sent && !clip_data)
                                  || (state[CMD_CLIP_FETCH] && !entry_valid && !clip_cut)
                                  || (state[CMD_CLIP_HIGH] && tx_room && body_more && !clip_data);

        state_next[CMD_CLIP_LOW] = clip_pop || (state[CMD_CLIP_LOW] && !tx_room);

        state_next[CMD_CLIP_HIGH] = (state[CMD_CLIP_LOW] && tx_room) || (state[CMD_CLIP_HIGH] && !tx_room);

        state_next[CMD_CLIP_CHECK] = (state[CMD_CLIP_HIGH] && tx_room && !body_more)
                                  || (state[CMD_CLIP_CHECK] && !tx_room);
    end

    always_ff @(posedge clk_usb) begin
        if (rst_bridge) begin
            state             <= '0;
            state[CMD_OPCODE] <= 1'b1;
        end else begin
            state <= state_next;
        end
    end

    // Push response words
    logic push_state;

    assign push_state = state[CMD_SEND] || state[CMD_ZERO_FILL] || state[CMD_SEAL] || state[CMD_BODY_LOW]
                     || state[CMD_BODY_HIGH] || state[CMD_CHECK] || state[CMD_END]
                     || state[CMD_CLIP_LOW] || state[CMD_CLIP_HIGH] || state[CMD_CLIP_CHECK];
    assign tx_push    = tx_room && push_state;

    always_comb begin
        tx_push_word = out_word[0];
        if (state[CMD_ZERO_FILL])                        tx_push_word = 16'h0000;
        if (state[CMD_BODY_LOW] || state[CMD_CLIP_LOW])   tx_push_word = body_low;
        if (state[CMD_BODY_HIGH] || state[CMD_CLIP_HIGH]) tx_push_word = body_high;
        if (state[CMD_CHECK] || state[CMD_CLIP_CHECK] || state[CMD_SEAL])
            tx_push_word = frame_check;
        if (state[CMD_END])                              tx_push_word = END_WORD;
    end

    // Bound every wait on the FT600
    //
    // The count runs while a command word or transmit room is awaited, or
    // while the FT600 takes no word of those waiting in the transmit buffer,
    // and starts again whenever none of these holds. It starts at the bound less two, so
    // that its sign bit marks the last cycle without a compare.
    localparam int WAIT_WIDTH = $clog2(WAIT_BOUND_CYCLES) + 1;

    logic                  wait_counting;
    logic [WAIT_WIDTH-1:0] wait_left;

    assign wait_counting = (state[CMD_ARGUMENT] && !rx_valid) || (push_state && !tx_room) || tx_stuck;

    always_ff @(posedge clk_usb) begin
        if (!wait_counting)
            wait_left <= WAIT_WIDTH'(WAIT_BOUND_CYCLES - 2);
        else
            wait_left <= wait_left - 1'b1;
    end

    // Expire the wait, and end an open CLIP_READ on the SDRAM side as a link
    // reset would. rb_cut is raised only while the read-back FIFO is open, so
    // that no side is reset again inside its exchange.
    logic clip_open;

    always_ff @(posedge clk_usb) begin
        if (rst_bridge || state[CMD_OPCODE])
            clip_open <= 1'b0;
        else if (rb_send)
            clip_open <= 1'b1;
    end

    always_ff @(posedge clk_usb) begin
        if (rst_usb) begin
            restart <= 1'b0;
            rb_cut  <= 1'b0;
        end else begin
            restart <= !restart && wait_counting && wait_left[WAIT_WIDTH-1];
            rb_cut  <= !restart && wait_counting && wait_left[WAIT_WIDTH-1] && clip_open && send_open;
        end
    end

    // Close every record, read-back chunk and register response with a CRC-16
    //
    // A short stop of the FT600 clock can drop words that the frozen TXE#
    // appeared to take, while the FT600 takes the words after them once its
    // clock returns and before the link reset follows. The check word lets
    // the host tell such a frame from a whole one. The CRC is CCITT
    // (0x1021, preset 0xFFFF), one 16-bit word a step. A response starts
    // from the preset of the idle state, and a record or chunk from its own.
    function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [15:0] word);
        logic [15:0] value;
        value = crc ^ word;
        for (int bit_index = 0; bit_index < 16; bit_index++)
            value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
        return value;
    endfunction

    logic        checked_push;
    logic [15:0] check_word;

    assign checked_push = tx_push && (state[CMD_SEND] || state[CMD_ZERO_FILL]
                                      || state[CMD_BODY_LOW] || state[CMD_BODY_HIGH]
                                      || state[CMD_CLIP_LOW] || state[CMD_CLIP_HIGH]);

    // Feed the CRC from the three registers that carry frame words, not from
    // the whole push multiplexer, to keep the step short. A zero fill word
    // selects none of them.
    assign check_word = ({16{state[CMD_SEND]}} & out_word[0])
                      | ({16{state[CMD_BODY_LOW] || state[CMD_CLIP_LOW]}} & body_low)
                      | ({16{state[CMD_BODY_HIGH] || state[CMD_CLIP_HIGH]}} & body_high);

    always_ff @(posedge clk_usb) begin
        if (state[CMD_OPCODE] || take_record || chunk_load)
            frame_check <= 16'hFFFF;
        else if (checked_push)
            frame_check <= crc_step(frame_check, check_word);
    end

    // Take the command words
    //
    // The CRC runs over every word, the check word included, and ends at 0
    // exactly when the check word matches. The check word lands in the
    // argument slot after the last argument.
    always_ff @(posedge clk_usb) begin
        if (rst_bridge) begin
            argument_index <= '0;
        end else begin
            if (state[CMD_OPCODE] && rx_valid) begin
                command_word   <= rx_word;
                op             <= rx_word[15:12];
                op_read        <= rx_word[15:12] == OP_REG_READ;
                op_write       <= rx_word[15:12] == OP_REG_WRITE;
                op_result      <= rx_word[15:12] == OP_RESULT_READ;
                op_repeat      <= rx_word[15:12] == OP_REG_READ_REPEAT;
                op_clip        <= rx_word[15:12] == OP_CLIP_READ;
                tag            <= rx_word[7:0];
                argument_index <= '0;
                argument_last  <= rx_word[15:12] == OP_CLIP_READ ? 3'd5
                                : rx_word[15:12] == OP_REG_WRITE || rx_word[15:12] == OP_RESULT_READ ? 3'd3
                                : rx_word[15:12] == OP_REG_READ_REPEAT ? 3'd2 : 3'd1;
            end

            if (state[CMD_ARGUMENT] && rx_valid) begin
                argument[argument_index] <= rx_word;
                argument_index           <= argument_index + 1'b1;
            end
        end

        if (rx_pop)
            command_check <= crc_step(state[CMD_OPCODE] ? 16'hFFFF : command_check, rx_word);

        if (state[CMD_OPCODE])
            reject_check <= 1'b0;
        else if (state[CMD_VERIFY])
            reject_check <= 1'b1;
    end

    // Run the register access
    //
    // Load the held buses at least one cycle before the request rises, and
    // only while no handshake is open. Only the board reset stops a request,
    // and the handshake ends on its own when the sequencer has been reset.
    assign request_raise = state[CMD_REQUEST] && request_armed && !reg_req && !ack_seen && !core_in_reset;
    assign access_close  = reg_req && (ack_seen || core_in_reset);

    always_ff @(posedge clk_usb) begin
        request_armed <= (state[CMD_EXECUTE] || state[CMD_REQUEST]) && !reg_req;

        if ((state[CMD_EXECUTE] || state[CMD_REQUEST]) && !reg_req) begin
            reg_addr  <= argument[0];
            reg_wdata <= {argument[2], argument[1]};
            reg_write <= op_write;
        end
    end

    // Give up at once if the core bus goes into reset while waiting
    always_ff @(posedge clk_usb) begin
        if (rst_board)
            reg_req <= 1'b0;
        else if (request_raise)
            reg_req <= 1'b1;
        else if (access_close)
            reg_req <= 1'b0;
    end

    // Record the outcome in every cycle. Only the access step reads it, and
    // the cycle before that step is the one that decided the outcome, the
    // copy step included.
    always_ff @(posedge clk_usb) begin
        if (state[CMD_COPY]) begin
            access_status <= copy_status;
            access_data   <= copy_data;
        end else begin
            access_status <= !(state[CMD_WAIT_ACK] && ack_seen) ? STATUS_IN_RESET
                           : reg_err ? STATUS_SLAVE_ERROR : STATUS_OK;
            access_data   <= state[CMD_WAIT_ACK] && ack_seen && !reg_err ? reg_rdata : 32'h0;
        end
    end

    // Count the burst and the zero fill. zero_left starts at the word count
    // less two, so that its sign bit marks the last word without a compare.
    always_ff @(posedge clk_usb) begin
        if (state[CMD_EXECUTE]) begin
            repeat_left  <= argument[1];
            repeat_first <= 1'b1;
            zero_left    <= {1'b0, argument[1], 1'b0} - 18'd2;
        end

        // Later reads of a failed burst are not attempted
        if (state[CMD_ACCESS_DONE]) begin
            repeat_left  <= repeat_left - 1'b1;
            repeat_first <= 1'b0;
            zero_left    <= {1'b0, repeat_left, 1'b0} - 18'd4;
        end

        if (state[CMD_ZERO_FILL] && tx_room)
            zero_left <= zero_left - 1'b1;
    end

    // Choose the state after the queued words
    always_ff @(posedge clk_usb) begin
        if (state[CMD_REJECT])
            after_send <= CMD_STATES'(1) << CMD_SEAL;

        if (state[CMD_EXECUTE])
            after_send <= CMD_STATES'(1) << (op_result ? CMD_RESULT : core_in_reset && !count_zero ? CMD_ZERO_FILL
                                                                                                 : CMD_SEAL);

        if (state[CMD_ACCESS_DONE])
            after_send <= CMD_STATES'(1) << (!op_repeat || repeat_last ? CMD_SEAL
                                             : access_status != STATUS_OK ? CMD_ZERO_FILL : CMD_REQUEST);

        if (state[CMD_RESULT_FIT])
            after_send <= CMD_STATES'(1) << CMD_BODY_FETCH;

        if (state[CMD_CLIP_STATUS])
            after_send <= CMD_STATES'(1) << (!clip_granted ? CMD_OPCODE : clip_more ? CMD_CLIP_CHUNK : CMD_END);

        if (chunk_load)
            after_send <= CMD_STATES'(1) << CMD_CLIP_FETCH;
    end

    // Queue the response words
    logic [3:0] header_status;

    assign header_status = state[CMD_REJECT] ? (reject_check ? STATUS_CHECK_FAILED : STATUS_UNKNOWN_OP)
                         : state[CMD_EXECUTE] ? (op_result ? result_status
                                                 : op_repeat && core_in_reset ? STATUS_IN_RESET : STATUS_OK)
                         : access_status;

    // Each load below belongs to its own state, so the sources are merged as
    // an AND-OR. A priority chain put the response words six LUTs behind
    // tx_room. Words beyond the mask are loaded as zero.
    logic        load_command, load_result, load_access, load_shift, load_clip, load_any;
    logic        access_r0, access_read;
    logic [15:0] command_r0;
    logic [15:0] out_next [4];
    logic [3:0]  mask_next;

    assign load_command = state[CMD_REJECT] || (state[CMD_EXECUTE] && execute_send);
    assign load_result  = state[CMD_EXECUTE] && op_result;
    assign load_access  = state[CMD_ACCESS_DONE];
    assign load_shift   = state[CMD_SEND] && tx_room;
    assign load_clip    = state[CMD_CLIP_STATUS];
    assign load_any     = load_command || load_access || load_shift || take_record || load_clip || chunk_load;

    assign command_r0   = {op, header_status, tag};
    assign access_r0    = op_write || op_read || repeat_first;
    assign access_read  = !op_write && (op_read || repeat_first);

    always_comb begin
        out_next[0] = ({16{load_command || (load_access && access_r0)}} & command_r0)
                    | ({16{load_access && !access_r0}} & access_data[15:0])
                    | ({16{load_shift}} & out_word[1])
                    | ({16{take_record}} & held_frame[15:0])
                    | ({16{load_clip}} & clip_r0)
                    | ({16{chunk_load}} & CHUNK_MARK);

        out_next[1] = ({16{load_result}} & {8'h00, board_epoch})
                    | ({16{load_access && access_read}} & access_data[15:0])
                    | ({16{load_access && !access_r0}} & access_data[31:16])
                    | ({16{load_shift}} & out_word[2])
                    | ({16{take_record}} & held_frame[31:16])
                    | ({16{load_clip}} & crc_step(16'hFFFF, clip_r0))
                    | ({16{chunk_load}} & {clip_attempt, 3'b000, clip_slot});

        out_next[2] = ({16{load_access && access_read}} & access_data[31:16])
                    | ({16{load_shift}} & out_word[3])
                    | ({16{take_record}} & held_header[15:0])
                    | ({16{chunk_load}} & clip_offset[15:0]);

        out_next[3] = ({16{take_record}} & held_header[31:16])
                    | ({16{chunk_load}} & {2'b00, chunk_length, clip_offset[19:16]});

        // A refused read-back is answered with r0 and its check word
        mask_next = ({4{load_command && !load_result}} & 4'b0001)
                  | ({4{load_result}} & 4'b0011)
                  | ({4{load_access && op_write}} & 4'b0001)
                  | ({4{load_access && access_read}} & 4'b0111)
                  | ({4{load_access && !access_r0}} & 4'b0011)
                  | ({4{load_shift}} & (out_mask >> 1))
                  | ({4{take_record || chunk_load}} & 4'b1111)
                  | ({4{load_clip}} & (clip_granted ? 4'b0001 : 4'b0011));
    end

    always_ff @(posedge clk_usb) begin
        if (rst_bridge) begin
            out_mask <= '0;
        end else if (load_any) begin
            for (int index = 0; index < 4; index++)
                out_word[index] <= out_next[index];
            out_mask <= mask_next;
        end
    end

    // Stream the record body
    always_ff @(posedge clk_usb) begin
        if (rst_bridge) begin
            streaming <= 1'b0;
        end else begin
            if (state[CMD_EXECUTE] && op_result)
                budget <= (argument[0] < 16'd3) ? 17'd0 : {1'b0, argument[0]} - 17'd3;

            if (take_record) begin
                budget          <= budget - {3'b000, record_cost};
                body_left       <= (record_length == '0) ? 12'd0 : record_length - 1'b1;
                record_sequence <= held_frame[31:16];
                streaming       <= 1'b1;
            end

            if ((body_fetch || (state[CMD_BODY_HIGH] && tx_room)) && !body_more)
                streaming <= 1'b0;

            if (chunk_load)
                body_left <= 12'(chunk_length);

            // Select the source by op, which is steady, so that the pop
            // decision only enables the load
            if (body_pop || clip_pop) begin
                body_low  <= op_clip ? entry[15:0] : fifo_data[15:0];
                body_high <= op_clip ? entry[31:16] : fifo_data[31:16];
                body_left <= body_left - 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
