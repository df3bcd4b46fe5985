// USB unit four-state reset check

`default_nettype none

module usb_xcheck;

    logic clk_usb = 1'b0, clk_core = 1'b0, clk_sdram = 1'b0;
    logic rst_usb = 1'b1, rst_core = 1'b1, rst_board_core = 1'b1, core_bus_in_reset = 1'b1, rst_sdram_in = 1'b1;

    logic [15:0] usb_data_o, usb_data_oe;
    logic [1:0]  usb_be_o, usb_be_oe, usb_gpio;
    logic        usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n;
    logic        res_ready, monitor_reg_req, monitor_reg_ack, monitor_fpga_setup, monitor_block_setup;
    logic [12:0] res_space;
    logic [48:0] monitor_reg_bus;
    logic [2:0]  mode;
    logic [7:0]  replay_count;
    logic [15:0] video_width, video_height, line_clocks, frame_lines, video_rate;
    logic [2:0]  soft_reset_req;
    logic        rst_sdram, rb_request_valid, rb_wr_ready, rb_wr_open, monitor_rb_send, monitor_rb_open;
    logic [54:0] rb_request_data, monitor_rb_send_data;
    logic [10:0] rb_wr_level;

    integer passed = 0, failed = 0;

    usb_unit_top dut (
        .clk_usb, .usb_clk (clk_usb), .clk_core, .clk_sdram, .rst_usb, .rst_link (1'b0), .rst_core, .rst_board_core, .core_bus_in_reset, .block_stall (1'b0),
        .hide_beat (1'b0),
        .usb_data_i (16'h0000), .usb_data_o, .usb_data_oe, .usb_be_i (2'b00), .usb_be_o, .usb_be_oe,
        .usb_txe_n (1'b1), .usb_rxf_n (1'b1), .usb_wr_n, .usb_rd_n, .usb_oe_n, .usb_reset_n,
        .usb_wakeup_n (1'b1), .usb_gpio (2'b00),
        .res_valid (1'b0), .res_ready, .res_data (32'h0), .res_sor (1'b0), .res_eor (1'b0), .res_space,
        .mode, .replay_count, .video_width, .video_height, .line_clocks, .frame_lines, .video_rate,
        .soft_reset_req, .soft_reset_done (3'b000), .video_events (7'b0000000), .video_healthy (1'b0),
        .counter_base (32'h0), .domain_status (4'h0),
        .monitor_reg_req, .monitor_reg_ack, .monitor_reg_bus, .monitor_fpga_setup, .monitor_block_setup,
        .monitor_usb_clock_running (), .monitor_clock_beat (),
        .rst_sdram_in, .rst_sdram, .rb_request_valid, .rb_request_data,
        .rb_wr_valid (1'b0), .rb_wr_ready, .rb_wr_data (36'h0), .rb_wr_level, .rb_wr_open,
        .monitor_rb_send, .monitor_rb_send_data, .monitor_rb_open, .monitor_rb_pop (), .monitor_rb_pop_data ()
    );

    always #5  clk_usb  = !clk_usb;
    always #10 clk_core = !clk_core;
    always #3.75 clk_sdram = !clk_sdram;

    // Check every control output for X or Z
    task automatic check(input string phase);
        logic [44:0] control;
        logic [79:0] formats;
        control = {usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n, usb_data_oe, usb_be_oe, res_ready,
                   monitor_reg_req, monitor_reg_ack, mode, replay_count, soft_reset_req,
                   monitor_rb_send, monitor_rb_open, rb_request_valid, rb_wr_ready, rb_wr_open, rst_sdram};
        formats = {video_width, video_height, line_clocks, frame_lines, video_rate};
        if ((^control) === 1'bx || (^formats) === 1'bx) begin
            $display("FAIL %s: unknown output, control %b, formats %h", phase, control, formats);
            failed = failed + 1;
        end else begin
            $display("PASS %s", phase);
            passed = passed + 1;
        end
    endtask

    initial begin
        repeat (4) @(posedge clk_core);
        #1 check("in reset");
        rst_usb = 1'b0;
        rst_board_core = 1'b0;
        rst_sdram_in = 1'b0;
        repeat (3) @(posedge clk_core);
        #1 check("board reset released, core still in reset");
        rst_core = 1'b0;
        core_bus_in_reset = 1'b0;
        repeat (40) @(posedge clk_usb);
        #1 check("all resets released, idle");
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

endmodule

`default_nettype wire
