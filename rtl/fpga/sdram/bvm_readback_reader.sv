// Clip read-back reader

`default_nettype none

module bvm_readback_reader (
    input  wire logic        clk,
    input  wire logic        rst,

    input  wire logic        request_valid,
    input  wire logic [54:0] request_data,

    output logic             rb_req,
    output logic [4:0]       rb_slot,
    output logic             rb_slot_beyond,
    output logic             rb_range_beyond,
    input  wire logic        rb_decision,
    input  wire logic        rb_grant,
    input  wire logic [3:0]  rb_status,
    input  wire logic [7:0]  rb_attempt,
    output logic             rb_done,
    output logic             rb_abort,

    input  wire logic        fifo_open,
    output logic             fifo_valid,
    input  wire logic        fifo_ready,
    output logic [35:0]      fifo_data,
    input  wire logic [10:0] fifo_level,

    output logic             burst_valid,
    input  wire logic        burst_ready,
    output logic [23:6]      burst_addr,

    input  wire logic        rdata_valid,
    input  wire logic [31:0] rdata,

    output logic             protocol_error
);

    localparam logic [3:0] KIND_DATA   = 4'h0;
    localparam logic [3:0] KIND_HEADER = 4'h1;

    // Keep the FIFO level plus the words asked for at or below this before
    // another burst is asked for. The 8 words held back cover the two words
    // between the controller and the FIFO's level and the FIFO's own reserve.
    localparam logic [11:0] ROOM_LIMIT = 12'd1024 - 12'd64 - 12'd8;

    typedef enum logic [2:0] {IDLE, ASK, HEADER, PREPARE, STREAM, DRAIN} state_t;

    state_t state;

    // Request fields
    logic [7:0]  tag;
    logic [19:0] offset;
    logic [19:0] count;
    logic        count_zero;
    logic        granted;
    logic [17:0] slot_base;
    logic [14:0] bursts_left;

    // Words to drop ahead of the range and words still to send
    logic [5:0]  skip;
    logic        skip_zero;
    logic [19:0] keep;
    logic        keep_last;
    logic        keep_zero;

    // Returned words and FIFO room
    logic [10:0] level;
    logic [10:0] outstanding;
    logic        none_outstanding;
    logic        room_ok;
    logic        granted_before;
    logic        drain_settled;

    // FIFO entry register
    logic        entry_valid;
    logic        entry_last;

    // Request that arrived while a cut read-back drained
    logic        pending_valid;
    logic [54:0] pending_data;
    wire         next_valid = request_valid || pending_valid;
    wire  [54:0] next_data  = request_valid ? request_data : pending_data;

    wire take      = fifo_valid && fifo_ready;
    wire cut       = !fifo_open;
    wire keep_word = (state == STREAM) && rdata_valid && skip_zero && !keep_zero;
    wire [14:0] bursts_needed = 15'((21'(offset[5:0]) + 21'(count) + 21'd63) >> 6);

    assign rb_req     = (state == ASK) && !rb_decision;
    assign fifo_valid = entry_valid && fifo_open;

    // Form the slot base while the slot manager decides
    always_ff @(posedge clk) begin
        slot_base <= ({13'd0, rb_slot} << 13) + ({13'd0, rb_slot} << 11) + ({13'd0, rb_slot} << 9) +
                     ({13'd0, rb_slot} << 5) + ({13'd0, rb_slot} << 4);
        level     <= fifo_level;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state            <= IDLE;
            tag              <= '0;
            offset           <= '0;
            count            <= '0;
            count_zero       <= 1'b0;
            granted          <= 1'b0;
            bursts_left      <= '0;
            burst_addr       <= '0;
            rb_slot          <= '0;
            rb_slot_beyond   <= 1'b0;
            rb_range_beyond  <= 1'b0;
            rb_done          <= 1'b0;
            rb_abort         <= 1'b0;
            skip             <= '0;
            skip_zero        <= 1'b1;
            keep             <= '0;
            keep_last        <= 1'b0;
            keep_zero        <= 1'b1;
            outstanding      <= '0;
            none_outstanding <= 1'b1;
            room_ok          <= 1'b0;
            granted_before   <= 1'b0;
            drain_settled    <= 1'b0;
            entry_valid      <= 1'b0;
            entry_last       <= 1'b0;
            fifo_data        <= '0;
            protocol_error   <= 1'b0;
            pending_valid    <= 1'b0;
            pending_data     <= '0;
        end else begin
            rb_done  <= 1'b0;
            rb_abort <= 1'b0;

            // Count the words of granted bursts that have not returned
            outstanding      <= outstanding + (burst_ready ? 11'd64 : 11'd0) - 11'(rdata_valid);
            none_outstanding <= (outstanding == 0) && !burst_ready && !rdata_valid;
            room_ok          <= (12'(level) + 12'(outstanding)) <= ROOM_LIMIT;
            granted_before   <= burst_ready;

            if (burst_ready) begin
                bursts_left <= bursts_left - 15'd1;
                burst_addr  <= burst_addr + 18'd1;
            end

            // Drop the words ahead of the range, then pass count words
            if (state == STREAM && rdata_valid) begin
                if (!skip_zero) begin
                    skip      <= skip - 6'd1;
                    skip_zero <= (skip == 6'd1);
                end else if (!keep_zero) begin
                    keep      <= keep - 20'd1;
                    keep_last <= (keep == 20'd2);
                    keep_zero <= keep_last;
                end
            end

            // Load the entry register, one data word a cycle
            if (state != HEADER)
                entry_valid <= keep_word;
            if (keep_word) begin
                fifo_data  <= {KIND_DATA, rdata};
                entry_last <= keep_last;
            end

            // Keep a request that comes while a cut read-back waits for its
            // bursts. The host may send it as soon as the FIFO's exchange
            // has ended, which can be before the last burst has returned. A
            // later cut drops it, because the bridge has been reset again.
            if (cut)
                pending_valid <= 1'b0;
            else if (request_valid && state == DRAIN && !pending_valid) begin
                pending_valid <= 1'b1;
                pending_data  <= request_data;
            end else if (state == IDLE)
                pending_valid <= 1'b0;

            // Flag events that a correct system never produces
            if ((request_valid && state != IDLE && !(state == DRAIN && !pending_valid)) ||
                (request_valid && pending_valid) || (rb_decision && state != ASK))
                protocol_error <= 1'b1;

            case (state)
                IDLE: begin
                    if (next_valid && !cut) begin
                        tag             <= next_data[54:47];
                        rb_slot_beyond  <= next_data[46];
                        rb_range_beyond <= next_data[45];
                        rb_slot         <= next_data[44:40];
                        offset          <= next_data[39:20];
                        count           <= next_data[19:0];
                        count_zero      <= (next_data[19:0] == 20'd0);
                        state           <= ASK;
                    end
                end

                // Hold rb_req until the decision, and write the header next
                ASK: begin
                    if (rb_decision) begin
                        granted     <= rb_grant;
                        entry_valid <= 1'b1;
                        entry_last  <= 1'b0;
                        fifo_data   <= {KIND_HEADER, tag, rb_status, 4'h0, rb_attempt, 3'b000, rb_slot};
                        state       <= HEADER;
                    end
                end

                HEADER: begin
                    if (cut && granted) begin
                        entry_valid <= 1'b0;
                        state       <= DRAIN;
                    end else if (cut) begin
                        entry_valid <= 1'b0;
                        state       <= IDLE;
                    end else if (take) begin
                        entry_valid <= 1'b0;
                        if (!granted) begin
                            state <= IDLE;
                        end else if (count_zero) begin
                            rb_done <= 1'b1;
                            state   <= IDLE;
                        end else begin
                            state <= PREPARE;
                        end
                    end
                end

                // Load the range while the tail of the previous read-back returns
                PREPARE: begin
                    bursts_left <= bursts_needed;
                    burst_addr  <= slot_base + 18'(offset[19:6]);
                    skip        <= offset[5:0];
                    skip_zero   <= (offset[5:0] == 6'd0);
                    keep        <= count;
                    keep_last   <= (count == 20'd1);
                    keep_zero   <= 1'b0;
                    if (cut)
                        state <= DRAIN;
                    else if (none_outstanding)
                        state <= STREAM;
                end

                // A word that the FIFO refuses is lost, which happens only as
                // its reset exchange begins, so it is taken as a cut
                STREAM: begin
                    if (cut || (entry_valid && !fifo_ready)) begin
                        entry_valid <= 1'b0;
                        state       <= DRAIN;
                    end else if (take && entry_last) begin
                        rb_done <= 1'b1;
                        state   <= IDLE;
                    end
                end

                // Wait for bursts already granted. A grant reaches the reader a
                // cycle after the arbiter takes it, so wait one cycle first.
                DRAIN: begin
                    drain_settled <= 1'b1;
                    if (drain_settled && none_outstanding && !burst_ready) begin
                        drain_settled <= 1'b0;
                        rb_abort      <= 1'b1;
                        state         <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Ask for a burst from registers. The counts take a grant two cycles
    // later, so the request drops for those cycles.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            burst_valid <= 1'b0;
        else
            burst_valid <= (state == STREAM) && !cut && !burst_ready && !granted_before &&
                           (bursts_left != 0) && room_ok;
    end

endmodule

`default_nettype wire
