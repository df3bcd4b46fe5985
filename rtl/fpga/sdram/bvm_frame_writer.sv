// Frame writer

`default_nettype none

module bvm_frame_writer (
    input  wire logic        clk,
    input  wire logic        rst,
    input  wire logic        init_done,

    input  wire logic [9:0]  words_per_line,
    input  wire logic [10:0] frame_lines,

    input  wire logic        cap_valid,
    output logic             cap_ready,
    input  wire logic [35:0] cap_data,
    input  wire logic        cap_fifo_reset_req,

    output logic             wr_start,
    input  wire logic        wr_decision,
    input  wire logic        wr_accept,
    input  wire logic [4:0]  wr_slot,
    output logic             wr_done,
    output logic             wr_abort,
    output logic [9:0]       wr_words,
    output logic [10:0]      wr_lines,
    output logic [13:0]      wr_bursts,

    output logic             burst_valid,
    input  wire logic        burst_ready,
    output logic [23:6]      burst_addr,

    input  wire logic        wdata_req,
    output logic [31:0]      wdata
);

    localparam logic [3:0] TAG_PIXEL = 4'h0;
    localparam logic [3:0] TAG_SOF   = 4'h1;
    localparam logic [3:0] TAG_EOL   = 4'h2;
    localparam logic [3:0] TAG_EOF   = 4'h3;

    typedef enum logic [2:0] {IDLE, DECIDE, WRITE, FINISH, ABORT, SKIP} state_t;

    state_t state;

    // Hold the port closed in reset and in the cycle after it
    logic running;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) running <= 1'b0;
        else     running <= 1'b1;
    end

    // Input stage of a head word and one spare
    logic [31:0] head_data;
    logic [3:0]  head_tag;
    logic        head_valid;
    logic [31:0] spare_data;
    logic [3:0]  spare_tag;
    logic        spare_valid;
    logic        pop;

    assign cap_ready = running && !spare_valid;

    wire push = cap_valid && cap_ready;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (cap_fifo_reset_req) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else if (!head_valid || pop) begin
            head_valid  <= spare_valid || push;
            spare_valid <= spare_valid && push;
        end else if (push) begin
            spare_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!head_valid || pop) begin
            head_data <= spare_valid ? spare_data : cap_data[31:0];
            head_tag  <= spare_valid ? spare_tag : cap_data[35:32];
        end
        if (push && (spare_valid || (head_valid && !pop))) begin
            spare_data <= cap_data[31:0];
            spare_tag  <= cap_data[35:32];
        end
    end

    // Position in the frame, as flags for the word expected next
    logic [3:0]  expect_class;
    logic        at_line_end;
    logic        on_last_line;
    logic [9:0]  line_words;
    logic [10:0] frame_height;
    logic [13:0] bursts_stored;
    logic [9:0]  columns_left;
    logic [10:0] lines_left;

    // Decode the head's tag after its register, so that the only logic after
    // the capture FIFO's block RAM output is the head and spare mux. Class
    // bits are {last of frame, last of line, plain pixel, first of frame}.
    wire [3:0] head_class = {head_tag == TAG_EOF, head_tag == TAG_EOL,
                             head_tag == TAG_PIXEL, head_tag == TAG_SOF};

    wire expect_first = expect_class[0];
    wire at_frame_end = expect_class[3];
    wire head_sof     = head_class[0];
    wire head_eof     = head_class[3];
    wire head_abort   = head_class == 4'b0000;
    wire tag_ok       = (head_class & expect_class) != 4'b0;

    // Burst buffer of four 64-word slots
    logic [31:0] buffer [256];
    logic [1:0]  fill_slot;
    logic [5:0]  fill_index;
    logic [2:0]  slots_full;
    logic [2:0]  slots_pending;
    logic [1:0]  request_slot;
    logic [7:0]  drain_ptr;
    logic [23:6] fill_addr;
    logic [1:0]  closed_slot;
    logic [23:6] slot_addr [4];

    // Slot counts take a closed slot a cycle late
    logic closed;

    // A flush while the manager decides means the frame's first word is gone
    logic flushed;

    // Report a lost frame while no slot is held. A capture FIFO reset counts
    // once at its rising edge, and one seen while a whole frame drains is
    // reported after wr_done.
    logic flush_seen;
    logic loss_pending;

    wire flush_edge = cap_fifo_reset_req && !flush_seen;
    wire idle_loss  = flush_edge || loss_pending || (head_valid && head_abort);

    // Allow a store only with a slot to spare after a close this cycle
    logic slot_free;

    // Judge the head in one cycle and act on it in the next. A word then
    // takes two cycles, which is above the capture rate and keeps the tag
    // check off the paths to the wide register enables.
    logic acting;
    logic do_store;
    logic do_close;

    wire buffer_empty = (slots_full == 0) && !closed;
    wire judge        = (state == WRITE) && !acting && !cap_fifo_reset_req;
    wire early_sof    = judge && head_valid && head_sof && !expect_first;
    wire store_next   = judge && head_valid && tag_ok && slot_free;
    wire reject_next  = judge && head_valid && !early_sof && !tag_ok;
    wire store        = acting && do_store && !cap_fifo_reset_req;
    wire mismatch     = acting && !do_store;
    wire close        = store && do_close;
    wire drained      = wdata_req && (drain_ptr[5:0] == 6'd63);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            acting   <= 1'b0;
            do_store <= 1'b0;
            do_close <= 1'b0;
        end else begin
            acting   <= store_next || reject_next;
            do_store <= store_next;
            do_close <= (fill_index == 6'd63) || at_frame_end;
        end
    end

    // Take the head when it is stored, refused with its frame, or outside a frame.
    // While the manager decides, the head is the frame's first word unless a
    // flush has been seen.
    always_comb begin
        case (state)
            IDLE:    pop = head_valid && (!init_done || !head_sof);
            DECIDE:  pop = wr_decision && !wr_accept && !flushed;
            WRITE:   pop = store || mismatch;
            SKIP:    pop = head_valid && !head_sof;
            default: pop = 1'b0;
        endcase
    end

    // Slot base in 64-word bursts (slot x 10800)
    wire [17:0] slot_base = ({13'd0, wr_slot} << 13) + ({13'd0, wr_slot} << 11) +
                            ({13'd0, wr_slot} << 9)  + ({13'd0, wr_slot} << 5) +
                            ({13'd0, wr_slot} << 4);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= IDLE;
            wr_start     <= 1'b0;
            wr_done      <= 1'b0;
            wr_abort     <= 1'b0;
            expect_class <= '0;
            flushed      <= 1'b0;
            flush_seen   <= 1'b0;
            loss_pending <= 1'b0;
            at_line_end  <= 1'b0;
            on_last_line <= 1'b0;
            line_words   <= '0;
            frame_height <= '0;
            bursts_stored <= '0;
            columns_left <= '0;
            lines_left   <= '0;
            fill_slot    <= '0;
            fill_index   <= '0;
            fill_addr    <= '0;
            closed_slot  <= '0;
        end else begin
            wr_start   <= 1'b0;
            wr_done    <= 1'b0;
            wr_abort   <= 1'b0;
            flush_seen <= cap_fifo_reset_req;

            if (closed) begin
                fill_addr     <= fill_addr + 18'd1;
                closed_slot   <= closed_slot + 2'd1;
                bursts_stored <= bursts_stored + 14'd1;
            end

            case (state)
                IDLE: begin
                    if (idle_loss) begin
                        wr_abort     <= 1'b1;
                        loss_pending <= 1'b0;
                    end else if (init_done && head_valid && head_sof && !cap_fifo_reset_req) begin
                        wr_start <= 1'b1;
                        state    <= DECIDE;
                    end
                end

                DECIDE: begin
                    if (cap_fifo_reset_req)
                        flushed <= 1'b1;
                    if (wr_decision) begin
                        flushed <= 1'b0;
                        if (wr_accept && (flushed || cap_fifo_reset_req)) state <= ABORT;
                        else if (wr_accept)                               state <= WRITE;
                        else if (flushed || cap_fifo_reset_req)           state <= IDLE;
                        else                                              state <= SKIP;
                        // Report a refused frame that was flushed before its decision
                        if (!wr_accept && (flushed || cap_fifo_reset_req))
                            wr_abort <= 1'b1;
                        expect_class <= 4'b0001;
                        at_line_end  <= 1'b0;
                        on_last_line <= 1'b0;
                        line_words   <= words_per_line;
                        frame_height <= frame_lines;
                        bursts_stored <= '0;
                        columns_left <= words_per_line - 10'd1;
                        lines_left   <= frame_lines - 11'd1;
                        fill_addr    <= slot_base;
                        closed_slot  <= fill_slot;
                    end
                end

                WRITE: begin
                    if (cap_fifo_reset_req || early_sof || mismatch) begin
                        state      <= ABORT;
                        fill_index <= '0;
                    end else if (store) begin
                        fill_index   <= fill_index + 6'd1;
                        if (at_line_end) begin
                            columns_left <= line_words - 10'd1;
                            lines_left   <= lines_left - 11'd1;
                            at_line_end  <= 1'b0;
                            on_last_line <= (lines_left == 11'd1);
                            expect_class <= 4'b0010;
                        end else begin
                            columns_left <= columns_left - 10'd1;
                            at_line_end  <= (columns_left == 10'd1);
                            if (columns_left != 10'd1) expect_class <= 4'b0010;
                            else if (on_last_line)     expect_class <= 4'b1000;
                            else                       expect_class <= 4'b0100;
                        end
                        if (close) begin
                            fill_slot  <= fill_slot + 2'd1;
                            fill_index <= '0;
                        end
                        if (at_frame_end)
                            state <= FINISH;
                    end
                end

                FINISH: begin
                    if (flush_edge)
                        loss_pending <= 1'b1;
                    if (buffer_empty) begin
                        wr_done <= 1'b1;
                        state   <= IDLE;
                    end
                end

                // Drop a refused frame up to its last word, and report it if it is cut short
                SKIP: begin
                    if (cap_fifo_reset_req || (head_valid && (head_abort || head_sof))) begin
                        wr_abort <= 1'b1;
                        state    <= IDLE;
                    end else if (head_valid && head_eof) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    if (buffer_empty) begin
                        wr_abort <= 1'b1;
                        state    <= IDLE;
                    end
                end
            endcase
        end
    end

    // Count burst slots
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            closed        <= 1'b0;
            slot_free     <= 1'b1;
            slots_full    <= '0;
            slots_pending <= '0;
            request_slot  <= '0;
            drain_ptr     <= '0;
        end else begin
            closed        <= close;
            slots_full    <= slots_full + 3'(closed) - 3'(drained);
            slot_free     <= (slots_full + 3'(closed) - 3'(drained)) <= 3'd2;
            slots_pending <= slots_pending + 3'(closed) - 3'(burst_ready);
            if (burst_ready)
                request_slot <= request_slot + 2'd1;
            if (wdata_req)
                drain_ptr <= drain_ptr + 8'd1;
        end
    end

    // Record a closed slot's address a cycle after the close
    always_ff @(posedge clk) begin
        if (closed)
            slot_addr[closed_slot] <= fill_addr;
    end

    assign burst_valid = (slots_pending != 0);
    assign burst_addr  = slot_addr[request_slot];

    // Report the format and the bursts of the frame, valid with wr_done
    assign wr_words  = line_words;
    assign wr_lines  = frame_height;
    assign wr_bursts = bursts_stored;

    // Buffer ports
    logic [31:0] buffer_q;

    always_ff @(posedge clk) begin
        if (store)
            buffer[{fill_slot, fill_index}] <= head_data;
    end

    // Read X on a same-address write, so that Yosys puts no bypass mux after
    // the block RAM output. The slot being filled is never the one drained.
    always_ff @(posedge clk) begin
        if (wdata_req) begin
            if (store && {fill_slot, fill_index} == drain_ptr)
                buffer_q <= 'x;
            else
                buffer_q <= buffer[drain_ptr];
        end
        wdata <= buffer_q;
    end

endmodule

`default_nettype wire
