// Result record FIFO formal harness

`default_nettype none

module record_fifo_formal (
    input wire       wr_clk,
    input wire       rd_clk,
    input wire       core_arst,
    input wire       board_arst,
    input wire       wr_valid,
    input wire [3:0] wr_data,
    input wire       wr_sor,
    input wire       wr_eor,
    input wire       rd_ready,
    input wire       rd_rewind,
    input wire       rd_free
);

    // hold the board reset until the first read clock edge
    logic start = 1'b1;

    always_ff @(posedge rd_clk)
        start <= 1'b0;

    wire rd_rst;
    wire wr_rst;

    bvm_reset_sync board_reset (.clk(rd_clk), .arst_in(start || board_arst), .rst_out(rd_rst));
    bvm_reset_sync core_reset  (.clk(wr_clk), .arst_in(start || board_arst || core_arst), .rst_out(wr_rst));

    bvm_record_fifo #(.DEPTH_LOG2(2)) fifo (
        .wr_clk    (wr_clk),
        .wr_rst    (wr_rst),
        .wr_valid  (wr_valid),
        .wr_ready  (),
        .wr_data   ({28'd0, wr_data}),
        .wr_sor    (wr_sor),
        .wr_eor    (wr_eor),
        .wr_block  (1'b0),
        .wr_space  (),
        .rd_clk    (rd_clk),
        .rd_rst    (rd_rst),
        .rd_valid  (),
        .rd_ready  (rd_ready),
        .rd_data   (),
        .rd_sor    (),
        .rd_eor    (),
        .rd_rewind (rd_rewind),
        .rd_free   (rd_free)
    );

endmodule

`default_nettype wire
