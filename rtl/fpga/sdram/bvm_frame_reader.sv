// Frame reader

`default_nettype none

module bvm_frame_reader (
    input  wire logic        clk,
    input  wire logic        rst,

    input  wire logic [9:0]  words_per_line,
    input  wire logic [10:0] frame_lines,
    input  wire logic [13:0] frame_bursts,

    output logic             pix_valid,
    input  wire logic        pix_ready,
    output logic [35:0]      pix_data,
    input  wire logic        pix_fifo_reset_req,

    output logic             rd_req,
    input  wire logic        rd_grant,
    input  wire logic [4:0]  rd_slot,
    input  wire logic [7:0]  rd_attempt,
    input  wire logic [15:0] rd_frame_number,
    input  wire logic        rd_restart,
    input  wire logic [1:0]  rd_hold,
    output logic             rd_done,
    output logic             rd_abort,

    output logic             burst_valid,
    input  wire logic        burst_ready,
    output logic [23:6]      burst_addr,

    input  wire logic        rdata_valid,
    input  wire logic [31:0] rdata
);

    localparam logic [3:0] TAG_PIXEL = 4'h0;
    localparam logic [3:0] TAG_SOF   = 4'h1;
    localparam logic [3:0] TAG_EOL   = 4'h2;
    localparam logic [3:0] TAG_EOF   = 4'h3;
    localparam logic [3:0] TAG_INFO  = 4'h4;

    typedef enum logic [2:0] {IDLE, INFO, READ, FINISH, DROP} state_t;

    state_t state;

    logic [31:0] info_word;
    logic [13:0] bursts_left;
    logic [2:0]  slots_reserved;
    logic [12:0] words_outstanding;
    logic        none_outstanding;
    logic        drop_settled;

    // Burst buffer of four 64-word slots
    logic [31:0] buffer [256];
    logic [8:0]  fill_ptr;
    logic [8:0]  out_ptr;

    // Output queue
    logic [35:0] queue [4];
    logic [1:0]  queue_head;
    logic [1:0]  queue_tail;
    logic [2:0]  queue_count;
    logic [1:0]  read_inflight;
    logic [3:0]  read_tag [2];

    // Position in the frame
    logic        first_word;
    logic [9:0]  line_words;
    logic [9:0]  columns_left;
    logic [10:0] lines_left;

    logic end_of_line;
    logic on_last_line;
    logic word_ready;

    wire end_of_frame = end_of_line && on_last_line;
    wire [3:0] position_tag = first_word   ? TAG_SOF
                            : end_of_frame ? TAG_EOF
                            : end_of_line  ? TAG_EOL
                            :                TAG_PIXEL;

    // Read the buffer at most every third cycle, which is far above the pixel
    // rate and keeps the registered word and room flags exact
    wire queue_room  = (queue_count <= 3'd1) && (read_inflight == 2'b00);
    wire read_word   = (state == READ) && word_ready && queue_room;
    wire push_info   = (state == INFO) && queue_room;
    wire pop         = pix_valid && pix_ready;
    wire accepted    = burst_ready;
    wire slot_used   = read_word && ((out_ptr[5:0] == 6'd63) || end_of_frame);
    wire in_frame    = (state == INFO) || (state == READ) || (state == FINISH);
    wire delivered   = (queue_count == 0) && (read_inflight == 2'b00);

    assign rd_req      = (state == IDLE) && !pix_fifo_reset_req;
    assign pix_valid   = (queue_count != 0);
    assign pix_data    = queue[queue_head];

    // Slot base in 64-word bursts (slot x 10800)
    wire [17:0] slot_base = ({13'd0, rd_slot} << 13) + ({13'd0, rd_slot} << 11) +
                            ({13'd0, rd_slot} << 9)  + ({13'd0, rd_slot} << 5) +
                            ({13'd0, rd_slot} << 4);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state             <= IDLE;
            rd_done           <= 1'b0;
            rd_abort          <= 1'b0;
            info_word         <= '0;
            bursts_left       <= '0;
            burst_addr        <= '0;
            slots_reserved    <= '0;
            words_outstanding <= '0;
            none_outstanding  <= 1'b1;
            drop_settled      <= 1'b0;
            fill_ptr          <= '0;
            out_ptr           <= '0;
            first_word        <= 1'b0;
            line_words        <= '0;
            columns_left      <= '0;
            lines_left        <= '0;
            end_of_line       <= 1'b0;
            on_last_line      <= 1'b0;
            word_ready        <= 1'b0;
        end else begin
            word_ready <= (fill_ptr != out_ptr);

            rd_done  <= 1'b0;
            rd_abort <= 1'b0;

            // Track bursts and returned words
            if (accepted) begin
                bursts_left <= bursts_left - 14'd1;
                burst_addr  <= burst_addr + 18'd1;
            end
            slots_reserved    <= slots_reserved + 3'(accepted) - 3'(slot_used);
            words_outstanding <= words_outstanding + (accepted ? 13'd64 : 13'd0) - 13'(rdata_valid);

            // The count can only leave zero through a grant or a returned word
            none_outstanding  <= (words_outstanding == 0) && !accepted && !rdata_valid;
            if (rdata_valid)
                fill_ptr <= fill_ptr + 9'd1;

            // Step through the frame
            if (read_word) begin
                first_word <= 1'b0;
                if (slot_used)
                    out_ptr <= {out_ptr[8:6] + 3'd1, 6'd0};
                else
                    out_ptr <= out_ptr + 9'd1;
                if (end_of_line) begin
                    columns_left <= line_words - 10'd1;
                    lines_left   <= lines_left - 11'd1;
                    end_of_line  <= 1'b0;
                    on_last_line <= (lines_left == 11'd1);
                end else begin
                    columns_left <= columns_left - 10'd1;
                    end_of_line  <= (columns_left == 10'd1);
                end
            end

            case (state)
                IDLE: begin
                    if (rd_grant) begin
                        if (pix_fifo_reset_req) state <= DROP;
                        else                    state <= INFO;
                        info_word    <= {rd_attempt, rd_restart, rd_hold, rd_slot, rd_frame_number};
                        burst_addr   <= slot_base;
                        first_word   <= 1'b1;
                        end_of_line  <= 1'b0;
                        on_last_line <= 1'b0;
                    end
                end

                // Take the slot's format, which arrives a cycle after the grant
                INFO: begin
                    bursts_left  <= frame_bursts;
                    line_words   <= words_per_line;
                    columns_left <= words_per_line - 10'd1;
                    lines_left   <= frame_lines - 11'd1;
                    if (push_info)
                        state <= READ;
                end

                READ: begin
                    if (read_word && end_of_frame)
                        state <= FINISH;
                end

                FINISH: begin
                    if (delivered && none_outstanding) begin
                        rd_done        <= 1'b1;
                        state          <= IDLE;
                        fill_ptr       <= '0;
                        out_ptr        <= '0;
                        slots_reserved <= '0;
                    end
                end

                // Wait for bursts already granted. A grant reaches the reader a
                // cycle after the arbiter takes it, so wait one cycle first.
                default: begin
                    drop_settled <= 1'b1;
                    if (drop_settled && none_outstanding && !burst_ready) begin
                        drop_settled   <= 1'b0;
                        rd_abort       <= 1'b1;
                        state          <= IDLE;
                        fill_ptr       <= '0;
                        out_ptr        <= '0;
                        slots_reserved <= '0;
                    end
                end
            endcase

            // Drop the frame on a pixel FIFO reset
            if (pix_fifo_reset_req && in_frame && !((state == FINISH) && delivered)) begin
                state       <= DROP;
                bursts_left <= '0;
            end
        end
    end

    // Request a burst from registers. A grant changes the counts a cycle
    // later, so the request drops for that cycle.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            burst_valid <= 1'b0;
        else
            burst_valid <= (state == READ) && !pix_fifo_reset_req && !burst_ready &&
                           (bursts_left != 0) && (slots_reserved != 3'd4);
    end

    // Fill and drain the output queue
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_head    <= '0;
            queue_tail    <= '0;
            queue_count   <= '0;
            read_inflight <= '0;
            read_tag[0]   <= '0;
            read_tag[1]   <= '0;
        end else if (pix_fifo_reset_req) begin
            queue_head    <= '0;
            queue_tail    <= '0;
            queue_count   <= '0;
            read_inflight <= '0;
        end else begin
            read_inflight <= {read_inflight[0], read_word};
            read_tag[0]   <= position_tag;
            read_tag[1]   <= read_tag[0];
            queue_count   <= queue_count + 3'(push_info || read_inflight[1]) - 3'(pop);
            if (push_info || read_inflight[1])
                queue_tail <= queue_tail + 2'd1;
            if (pop)
                queue_head <= queue_head + 2'd1;
        end
    end

    // Buffer ports, with a register after the block RAM output
    logic [31:0] buffer_q;
    logic [31:0] buffer_word;

    always_ff @(posedge clk) begin
        if (rdata_valid)
            buffer[fill_ptr[7:0]] <= rdata;
    end

    // Read X on a same-address write, so that Yosys puts no bypass mux after
    // the block RAM output. A word is read only after it has been written.
    always_ff @(posedge clk) begin
        if (read_word) begin
            if (rdata_valid && fill_ptr[7:0] == out_ptr[7:0])
                buffer_q <= 'x;
            else
                buffer_q <= buffer[out_ptr[7:0]];
        end
        buffer_word <= buffer_q;
    end

    // Write the output queue
    always_ff @(posedge clk) begin
        if (push_info)
            queue[queue_tail] <= {TAG_INFO, info_word};
        else if (read_inflight[1])
            queue[queue_tail] <= {read_tag[1], buffer_word};
    end

endmodule

`default_nettype wire
