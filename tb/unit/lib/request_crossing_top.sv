// Read-back request crossing test top

`default_nettype none

module request_crossing_top (
    input  wire        usb_clk,
    input  wire        usb_rst,
    input  wire        send,
    input  wire [54:0] fields,
    output wire        usb_open,

    input  wire        sdram_clk,
    input  wire        sdram_rst,
    output wire        sdram_open,
    output wire        sdram_request,
    output wire        sdram_other_in_reset,
    output wire        valid,
    output wire [54:0] data
);

    // read-back FIFO for its reset exchange only
    bvm_async_fifo #(.WIDTH(36), .DEPTH_LOG2(10)) u_readback_fifo (
        .wr_clk            (sdram_clk),
        .wr_rst            (sdram_rst),
        .wr_flush_req      (1'b0),
        .wr_valid          (1'b0),
        .wr_ready          (),
        .wr_data           (36'd0),
        .wr_level          (),
        .wr_other_in_reset (sdram_other_in_reset),
        .wr_open           (sdram_open),
        .rd_clk            (usb_clk),
        .rd_rst            (usb_rst),
        .rd_flush_req      (1'b0),
        .rd_valid          (),
        .rd_ready          (1'b0),
        .rd_data           (),
        .rd_level          (),
        .rd_other_in_reset (),
        .rd_open           (usb_open)
    );

    // The write side's own exchange decides which requests must arrive
    assign sdram_request = u_readback_fifo.wr_req;

    bvm_request_crossing #(.WIDTH(55)) u_readback_request (
        .src_clk   (usb_clk),
        .src_rst   (usb_rst),
        .src_open  (usb_open),
        .src_send  (send),
        .src_data  (fields),
        .dst_clk   (sdram_clk),
        .dst_rst   (sdram_rst),
        .dst_open  (sdram_open),
        .dst_valid (valid),
        .dst_data  (data)
    );

endmodule

`default_nettype wire
