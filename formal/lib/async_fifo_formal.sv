// Asynchronous FIFO formal harness

`default_nettype none

module async_fifo_formal (
    input wire       wr_clk,
    input wire       rd_clk,
    input wire       wr_arst,
    input wire       rd_arst,
    input wire       wr_warn,
    input wire       rd_warn,
    input wire       wr_valid,
    input wire       rd_ready,
    input wire [3:0] wr_data
);

    // Hold both sides in reset for three edges of each clock, as a board
    // reset would, so that the unreset handshake synchronizers settle.
    logic [1:0] wr_edges = 2'd0;
    logic [1:0] rd_edges = 2'd0;

    always_ff @(posedge wr_clk)
        if (wr_edges != 2'd3)
            wr_edges <= wr_edges + 1'b1;

    always_ff @(posedge rd_clk)
        if (rd_edges != 2'd3)
            rd_edges <= rd_edges + 1'b1;

    wire start = wr_edges != 2'd3 || rd_edges != 2'd3;

    wire wr_rst;
    wire rd_rst;

    // A side is reset again only after its previous exchange has finished.
    // The reset sequencer spaces resets far wider than that.
    logic wr_allow;
    logic rd_allow;

    always_ff @(posedge wr_clk)
        wr_allow <= (wr_arst && wr_allow) || (!fifo.wr_req && !fifo.wr_echo);

    always_ff @(posedge rd_clk)
        rd_allow <= (rd_arst && rd_allow) || (!fifo.rd_req && !fifo.rd_echo);

    bvm_reset_sync wr_reset (.clk(wr_clk), .arst_in(start || wr_arst && wr_allow), .rst_out(wr_rst));
    bvm_reset_sync rd_reset (.clk(rd_clk), .arst_in(start || rd_arst && rd_allow), .rst_out(rd_rst));

    // warnings arrive through synchronizers in their own domain
    logic wr_flush_req;
    logic rd_flush_req;

    always_ff @(posedge wr_clk)
        wr_flush_req <= wr_warn;

    always_ff @(posedge rd_clk)
        rd_flush_req <= rd_warn;

    bvm_async_fifo #(.WIDTH(4), .DEPTH_LOG2(2)) fifo (
        .wr_clk            (wr_clk),
        .wr_rst            (wr_rst),
        .wr_flush_req      (wr_flush_req),
        .wr_valid          (wr_valid),
        .wr_ready          (),
        .wr_data           (wr_data),
        .wr_level          (),
        .wr_other_in_reset (),
        .wr_open           (),
        .rd_clk            (rd_clk),
        .rd_rst            (rd_rst),
        .rd_flush_req      (rd_flush_req),
        .rd_valid          (),
        .rd_ready          (rd_ready),
        .rd_data           (),
        .rd_level          (),
        .rd_other_in_reset (),
        .rd_open           ()
    );

endmodule

`default_nettype wire
