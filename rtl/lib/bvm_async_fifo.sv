// Asynchronous FIFO with Gray pointers

`default_nettype none

module bvm_async_fifo #(
    parameter int WIDTH      = 36,
    parameter int DEPTH_LOG2 = 10
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_flush_req,
    input  wire                  wr_valid,
    output wire                  wr_ready,
    input  wire [WIDTH-1:0]      wr_data,
    output wire [DEPTH_LOG2:0]   wr_level,
    output wire                  wr_other_in_reset,
    output wire                  wr_open,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    input  wire                  rd_flush_req,
    output wire                  rd_valid,
    input  wire                  rd_ready,
    output wire [WIDTH-1:0]      rd_data,
    output wire [DEPTH_LOG2:0]   rd_level,
    output wire                  rd_other_in_reset,
    output wire                  rd_open
);

    localparam int A = DEPTH_LOG2;

    // Fold the Gray code by doubling shifts, so the conversion is log2(A)
    // levels of XOR deep rather than a chain of A
    function automatic logic [A:0] gray_to_bin(input logic [A:0] gray);
        logic [A:0] bin;
        bin = gray;
        for (int shift = 1; shift <= A; shift = shift * 2)
            bin = bin ^ (bin >> shift);
        return bin;
    endfunction

    logic [WIDTH-1:0] mem [2**A];
    logic [A:0]       wr_gray;
    logic [A:0]       rd_gray;

    // Each side leaves reset through a four-phase exchange with the other.
    // Its request stays up until the other side has echoed it, and it moves
    // no data until the echo has dropped again. The side that sees the
    // request clears its own pointers synchronously, so a running domain is
    // never reset asynchronously from the other one. Do not reset a side
    // again before its exchange has finished, because an echo left over from
    // the earlier exchange would end the new one early.

    // write side handshake
    logic wr_req;
    logic wr_ack;
    logic wr_echo;
    logic rd_req;
    logic rd_ack;
    logic rd_echo;
    logic rd_flush;
    wire  wr_ack_early;
    wire  wr_echo_early;

    always_ff @(posedge wr_clk or posedge wr_rst)
        if (wr_rst)
            wr_req <= 1'b1;
        else if (wr_echo)
            wr_req <= 1'b0;

    // The handshake synchronizers are never reset. A reset would drop an
    // acknowledge that the other side is still waiting to see fall.
    bvm_sync wr_ack_sync  (.clk(wr_clk), .rst(1'b0), .d(rd_req), .q(wr_ack_early));
    bvm_sync wr_echo_sync (.clk(wr_clk), .rst(1'b0), .d(rd_ack), .q(wr_echo_early));

    // Act on the handshake one cycle after the synchronizers, so the
    // registered ready can see each change a cycle ahead
    always_ff @(posedge wr_clk) begin
        wr_ack  <= wr_ack_early;
        wr_echo <= wr_echo_early;
    end

`ifdef BVM_PLANT_FIFO_NO_ECHO
    wire wr_hold_next = (wr_req && !wr_echo) || wr_ack_early || wr_flush_req;
`else
    wire wr_hold_next = (wr_req && !wr_echo) || wr_echo_early || wr_ack_early || wr_flush_req;
`endif

    // write pointer
    logic [A:0] wr_bin;
    wire  [A:0] wr_rd_gray;
    logic [A:0] wr_rd_bin;
    wire  [A:0] wr_bin_next = wr_bin + 1'b1;
    logic       wr_ready_q;

    bvm_sync #(.WIDTH(A + 1)) wr_ptr_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(wr_rd_gray));

    always_ff @(posedge wr_clk or posedge wr_rst)
        if (wr_rst)
            wr_rd_bin <= '0;
        else
            wr_rd_bin <= gray_to_bin(wr_rd_gray);

    // The ready flop looks at the level before this cycle's write and at a
    // read pointer up to four cycles old, so it keeps one word in reserve.
    // A write in the cycle after it rises then still finds a free slot.
`ifdef BVM_PLANT_FIFO_NO_FULL
    wire wr_room_next = 1'b1;
`elsif BVM_PLANT_FIFO_NO_SLACK
    wire wr_room_next = wr_bin - wr_rd_bin < (A + 1)'(2 ** A);
`else
    wire wr_room_next = wr_bin - wr_rd_bin < (A + 1)'(2 ** A - 1);
`endif

    always_ff @(posedge wr_clk or posedge wr_rst)
        if (wr_rst)
            wr_ready_q <= 1'b0;
        else
            wr_ready_q <= !wr_hold_next && wr_room_next;

    assign wr_ready = wr_ready_q;
    wire wr_take = wr_valid && wr_ready;

    always_ff @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else if (wr_ack) begin
            wr_bin  <= '0;
            wr_gray <= '0;
        end else if (wr_take) begin
            wr_bin  <= wr_bin_next;
`ifdef BVM_PLANT_FIFO_BINARY
            wr_gray <= wr_bin_next;
`else
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
`endif
        end

    always_ff @(posedge wr_clk)
        if (wr_take)
            mem[wr_bin[A-1:0]] <= wr_data;

    assign wr_level = wr_bin - wr_rd_bin;
    assign wr_other_in_reset = wr_ack;

    // Register the open flag from the same next state as the ready flop, so
    // that it falls in the cycle in which the hold first blocks a write
    logic wr_open_q;

    always_ff @(posedge wr_clk or posedge wr_rst)
        if (wr_rst)
            wr_open_q <= 1'b0;
        else
`ifdef BVM_PLANT_FIFO_LATE_OPEN
            wr_open_q <= !(wr_req || wr_echo || wr_ack);
`else
            wr_open_q <= !((wr_req && !wr_echo) || wr_echo_early || wr_ack_early);
`endif

    assign wr_open = wr_open_q;

    // read side handshake
    wire rd_ack_early;
    wire rd_echo_early;

    always_ff @(posedge rd_clk or posedge rd_rst)
        if (rd_rst)
            rd_req <= 1'b1;
        else if (rd_echo)
            rd_req <= 1'b0;

    bvm_sync rd_ack_sync  (.clk(rd_clk), .rst(1'b0), .d(wr_req), .q(rd_ack_early));
    bvm_sync rd_echo_sync (.clk(rd_clk), .rst(1'b0), .d(wr_ack), .q(rd_echo_early));

    always_ff @(posedge rd_clk) begin
        rd_ack   <= rd_ack_early;
        rd_echo  <= rd_echo_early;
        rd_flush <= rd_flush_req;
    end

`ifdef BVM_PLANT_FIFO_NO_READ_ECHO
    wire rd_hold      = rd_req || rd_ack || rd_flush;
    wire rd_hold_next = (rd_req && !rd_echo) || rd_ack_early || rd_flush_req;
`else
    wire rd_hold      = rd_req || rd_echo || rd_ack || rd_flush;
    wire rd_hold_next = (rd_req && !rd_echo) || rd_echo_early || rd_ack_early || rd_flush_req;
`endif

    // read pointer and output register
    logic [A:0]       rd_bin;
    wire  [A:0]       rd_wr_gray;
    wire  [A:0]       rd_bin_next = rd_bin + 1'b1;
    logic             out_valid;
    logic             out_valid_next;
    logic             rd_valid_q;
    logic [WIDTH-1:0] out_data;

    bvm_sync #(.WIDTH(A + 1)) rd_ptr_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(rd_wr_gray));

`ifdef BVM_PLANT_FIFO_READ_EMPTY
    wire rd_empty = 1'b0;
`else
    wire rd_empty = rd_gray == rd_wr_gray;
`endif
    assign rd_valid = rd_valid_q;
    wire rd_fetch = !rd_hold && !rd_empty && (!out_valid || rd_ready);

    always_comb
        if (rd_ack)
            out_valid_next = 1'b0;
        else if (rd_fetch)
            out_valid_next = 1'b1;
        else if (rd_valid && rd_ready)
            out_valid_next = 1'b0;
        else
            out_valid_next = out_valid;

    // Register the offered flag so that no synchronizer output reaches the
    // reader's logic through gates
    always_ff @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            rd_bin     <= '0;
            rd_gray    <= '0;
            out_valid  <= 1'b0;
            rd_valid_q <= 1'b0;
        end else begin
            out_valid  <= out_valid_next;
            rd_valid_q <= out_valid_next && !rd_hold_next;
            if (rd_ack) begin
                rd_bin  <= '0;
                rd_gray <= '0;
            end else if (rd_fetch) begin
                rd_bin  <= rd_bin_next;
`ifdef BVM_PLANT_FIFO_READ_BINARY
                rd_gray <= rd_bin_next;
`else
                rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
`endif
            end
        end

    always_ff @(posedge rd_clk)
        if (rd_fetch)
            out_data <= mem[rd_bin[A-1:0]];

    assign rd_data = out_data;
    assign rd_level = gray_to_bin(rd_wr_gray) - rd_bin + {{A{1'b0}}, out_valid};
    assign rd_other_in_reset = rd_ack;

    // read side open flag
    logic rd_open_q;

    always_ff @(posedge rd_clk or posedge rd_rst)
        if (rd_rst)
            rd_open_q <= 1'b0;
        else
            rd_open_q <= !((rd_req && !rd_echo) || rd_echo_early || rd_ack_early);

    assign rd_open = rd_open_q;

`ifdef FORMAL
    // formal checks: Gray steps, a pointer cleared only while the other
    // side holds, a raised ready always has a free slot, no read of a
    // slot that is not written, open flags only outside every exchange
    logic [A:0] f_wr_gray_prev;
    logic [A:0] f_rd_gray_prev;
    logic       f_wr_prev_valid;
    logic       f_rd_prev_valid;
    logic       f_wr_cleared;
    logic       f_rd_cleared;

    always_ff @(posedge wr_clk or posedge wr_rst)
        if (wr_rst) begin
            f_wr_prev_valid <= 1'b0;
        end else begin
            f_wr_prev_valid <= 1'b1;
            f_wr_gray_prev  <= wr_gray;
            f_wr_cleared    <= wr_ack;
        end

    always_ff @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            f_rd_prev_valid <= 1'b0;
        end else begin
            f_rd_prev_valid <= 1'b1;
            f_rd_gray_prev  <= rd_gray;
            f_rd_cleared    <= rd_ack;
        end

    // write side hold as the ready flop must have predicted it
    logic f_wr_flush;

    always_ff @(posedge wr_clk)
        f_wr_flush <= wr_flush_req;

    wire wr_hold = wr_req || wr_echo || wr_ack || f_wr_flush;

    wire [A:0] f_distance = wr_bin - rd_bin;

    always_comb begin
        if (f_wr_prev_valid && !f_wr_cleared)
            assert ($countones(wr_gray ^ f_wr_gray_prev) <= 1);
        if (f_rd_prev_valid && !f_rd_cleared)
            assert ($countones(rd_gray ^ f_rd_gray_prev) <= 1);
        if (wr_ack && wr_gray != '0)
            assert (rd_hold);
        if (rd_ack && rd_gray != '0)
            assert (wr_hold);
        if (wr_take && !rd_req)
            assert (f_distance < (A + 1)'(2 ** A));
        if (wr_ready && !rd_req)
            assert (f_distance < (A + 1)'(2 ** A));
        if (wr_ready && f_wr_prev_valid)
            assert (!wr_hold);
        if (rd_valid)
            assert (out_valid && !rd_hold);
        if (rd_fetch && !wr_req)
            assert (f_distance >= 1 && f_distance <= (A + 1)'(2 ** A));
        assert (wr_open == !(wr_req || wr_echo || wr_ack));
        assert (rd_open == !(rd_req || rd_echo || rd_ack));
        if (wr_ready)
            assert (wr_open);
        if (rd_valid)
            assert (rd_open);
    end
`endif

endmodule

`default_nettype wire
