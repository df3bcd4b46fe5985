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

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    input  wire                  rd_flush_req,
    output wire                  rd_valid,
    input  wire                  rd_ready,
    output wire [WIDTH-1:0]      rd_data,
    output wire [DEPTH_LOG2:0]   rd_level,
    output wire                  rd_other_in_reset
);

    localparam int A = DEPTH_LOG2;

    function automatic logic [A:0] gray_to_bin(input logic [A:0] gray);
        logic [A:0] bin;
        bin[A] = gray[A];
        for (int i = A - 1; i >= 0; i--)
            bin[i] = bin[i+1] ^ gray[i];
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
    wire  wr_ack;
    wire  wr_echo;
    logic rd_req;
    wire  rd_ack;
    wire  rd_echo;

    always_ff @(posedge wr_clk or posedge wr_rst)
        if (wr_rst)
            wr_req <= 1'b1;
        else if (wr_echo)
            wr_req <= 1'b0;

    // The handshake synchronizers are never reset. A reset would drop an
    // acknowledge that the other side is still waiting to see fall.
    bvm_sync wr_ack_sync  (.clk(wr_clk), .rst(1'b0), .d(rd_req), .q(wr_ack));
    bvm_sync wr_echo_sync (.clk(wr_clk), .rst(1'b0), .d(rd_ack), .q(wr_echo));

`ifdef BVM_PLANT_FIFO_NO_ECHO
    wire wr_hold = wr_req || wr_ack || wr_flush_req;
`else
    wire wr_hold = wr_req || wr_echo || wr_ack || wr_flush_req;
`endif

    // write pointer
    logic [A:0] wr_bin;
    wire  [A:0] wr_rd_gray;
    wire  [A:0] wr_bin_next = wr_bin + 1'b1;

    bvm_sync #(.WIDTH(A + 1)) wr_ptr_sync (.clk(wr_clk), .rst(wr_rst), .d(rd_gray), .q(wr_rd_gray));

`ifdef BVM_PLANT_FIFO_NO_FULL
    wire wr_full = 1'b0;
`else
    wire wr_full = wr_gray == {~wr_rd_gray[A:A-1], wr_rd_gray[A-2:0]};
`endif
    assign wr_ready = !wr_hold && !wr_full;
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

    assign wr_level = wr_bin - gray_to_bin(wr_rd_gray);
    assign wr_other_in_reset = wr_ack;

    // read side handshake
    always_ff @(posedge rd_clk or posedge rd_rst)
        if (rd_rst)
            rd_req <= 1'b1;
        else if (rd_echo)
            rd_req <= 1'b0;

    bvm_sync rd_ack_sync  (.clk(rd_clk), .rst(1'b0), .d(wr_req), .q(rd_ack));
    bvm_sync rd_echo_sync (.clk(rd_clk), .rst(1'b0), .d(wr_ack), .q(rd_echo));

`ifdef BVM_PLANT_FIFO_NO_READ_ECHO
    wire rd_hold = rd_req || rd_ack || rd_flush_req;
`else
    wire rd_hold = rd_req || rd_echo || rd_ack || rd_flush_req;
`endif

    // read pointer and output register
    logic [A:0]       rd_bin;
    wire  [A:0]       rd_wr_gray;
    wire  [A:0]       rd_bin_next = rd_bin + 1'b1;
    logic             out_valid;
    logic [WIDTH-1:0] out_data;

    bvm_sync #(.WIDTH(A + 1)) rd_ptr_sync (.clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(rd_wr_gray));

`ifdef BVM_PLANT_FIFO_READ_EMPTY
    wire rd_empty = 1'b0;
`else
    wire rd_empty = rd_gray == rd_wr_gray;
`endif
    assign rd_valid = out_valid && !rd_hold;
    wire rd_fetch = !rd_hold && !rd_empty && (!out_valid || rd_ready);

    always_ff @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            rd_bin    <= '0;
            rd_gray   <= '0;
            out_valid <= 1'b0;
        end else if (rd_ack) begin
            rd_bin    <= '0;
            rd_gray   <= '0;
            out_valid <= 1'b0;
        end else begin
            if (rd_fetch) begin
                rd_bin  <= rd_bin_next;
`ifdef BVM_PLANT_FIFO_READ_BINARY
                rd_gray <= rd_bin_next;
`else
                rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
`endif
            end
            if (rd_fetch)
                out_valid <= 1'b1;
            else if (rd_valid && rd_ready)
                out_valid <= 1'b0;
        end

    always_ff @(posedge rd_clk)
        if (rd_fetch)
            out_data <= mem[rd_bin[A-1:0]];

    assign rd_data = out_data;
    assign rd_level = gray_to_bin(rd_wr_gray) - rd_bin + {{A{1'b0}}, out_valid};
    assign rd_other_in_reset = rd_ack;

`ifdef FORMAL
    // formal checks: Gray steps, a pointer cleared only while the other
    // side holds, no overflow, no read of a slot that is not written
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
        if (rd_fetch && !wr_req)
            assert (f_distance >= 1 && f_distance <= (A + 1)'(2 ** A));
    end
`endif

endmodule

`default_nettype wire
