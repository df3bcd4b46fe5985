// USB bridge unit testbench top

`default_nettype none

module usb_unit_top #(
    parameter int WAIT_BOUND_CYCLES = 512
) (
    input  wire logic        clk_usb,
    input  wire logic        usb_clk,
    input  wire logic        clk_core,
    input  wire logic        clk_sdram,
    input  wire logic        rst_usb,
    input  wire logic        rst_link,
    input  wire logic        rst_core,
    input  wire logic        rst_board_core,
    input  wire logic        core_bus_in_reset,
    input  wire logic        block_stall,
    input  wire logic        hide_beat,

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

    input  wire logic        res_valid,
    output logic             res_ready,
    input  wire logic [31:0] res_data,
    input  wire logic        res_sor,
    input  wire logic        res_eor,
    output logic      [12:0] res_space,

    output logic      [2:0]  mode,
    output logic      [7:0]  replay_count,
    output logic      [15:0] video_width,
    output logic      [15:0] video_height,
    output logic      [15:0] line_clocks,
    output logic      [15:0] frame_lines,
    output logic      [15:0] video_rate,
    output logic      [2:0]  soft_reset_req,
    input  wire logic [2:0]  soft_reset_done,
    input  wire logic [6:0]  video_events,
    input  wire logic        video_healthy,
    input  wire logic [31:0] counter_base,
    input  wire logic [3:0]  domain_status,

    output logic             monitor_reg_req,
    output logic             monitor_reg_ack,
    output logic      [48:0] monitor_reg_bus,
    output logic             monitor_fpga_setup,
    output logic             monitor_block_setup,
    output logic             monitor_usb_clock_running,
    output logic             monitor_clock_beat,
    output logic             monitor_usb_clock_late,
    output logic             monitor_bridge_reset,
    output logic             monitor_apb_done,
    output logic             monitor_apb_write,
    output logic      [15:0] monitor_apb_addr,
    output logic      [20:0] monitor_wait_bound,

    // SDRAM side of the read-back, driven by the testbench's reader stand-in
    input  wire logic        rst_sdram_in,
    output logic             rst_sdram,
    output logic             rb_request_valid,
    output logic      [54:0] rb_request_data,
    input  wire logic        rb_wr_valid,
    output logic             rb_wr_ready,
    input  wire logic [35:0] rb_wr_data,
    output logic      [10:0] rb_wr_level,
    output logic             rb_wr_open,

    output logic             monitor_rb_send,
    output logic      [54:0] monitor_rb_send_data,
    output logic             monitor_rb_open,
    output logic             monitor_rb_pop,
    output logic      [35:0] monitor_rb_pop_data
);

    logic        reg_req, reg_write, reg_ack, reg_err;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata, reg_rdata;

    logic        fifo_valid, fifo_ready, fifo_sor, fifo_eor;
    logic [31:0] fifo_data;
    logic        fifo_rewind, fifo_free;
    logic        result_rewind, result_free;

    logic        psel, penable, pwrite, pready, pslverr;
    logic [15:0] paddr;
    logic [31:0] pwdata, prdata;

    logic        block_psel, block_pready, block_pslverr;
    logic [31:0] block_prdata;
    logic        fpga_psel, fpga_pready, fpga_pslverr;
    logic [31:0] fpga_prdata;
    logic        trace_psel, trace_pready, trace_pslverr;
    logic [31:0] trace_prdata;

    // Reset the bridge alone on a link loss, as the USB PLL lock or a late
    // FT600 beat does through the reset control, which releases it on the
    // second clk_usb edge
    logic rst_bridge;
    logic clock_late;

    logic link_request;

`ifdef BVM_PLANT_NO_LATE_RESET
    assign link_request = rst_usb || rst_link;
`else
    assign link_request = rst_usb || rst_link || clock_late;
`endif

    bvm_reset_sync link_sync (
        .clk     (clk_usb),
        .arst_in (link_request),
        .rst_out (rst_bridge)
    );

    // Take the link reset into the bridge's logic at clk_usb edges, as the
    // core level does, and into its pin registers at once
    logic [1:0] link_reset_stages;
    logic       rst_bridge_logic;

    always_ff @(posedge clk_usb or posedge rst_usb)
        if (rst_usb) link_reset_stages <= 2'b11;
        else         link_reset_stages <= {link_reset_stages[0], rst_bridge};

    assign rst_bridge_logic = link_reset_stages[1];

    assign monitor_usb_clock_late = clock_late;
    assign monitor_bridge_reset   = rst_bridge;

    // Time the FT600 clock with clk_core in place of clk_ref
    logic clock_beat;

    assign monitor_clock_beat = clock_beat;

    bvm_usb_clock_monitor #(.HOLD_CYCLES(16)) clock_monitor (
        .usb_clk,
        .clk_ref           (clk_core),
        .rst_ref           (rst_usb),
        .usb_clock_running (monitor_usb_clock_running),
        .clk_usb,
        .rst_usb,
        .usb_clock_beat    (clock_beat),
        .usb_clock_late    (clock_late)
    );

    // Read-back FIFO and request crossing
    logic        rb_fifo_valid, rb_fifo_ready, rb_fifo_open, rb_fifo_other_in_reset;
    logic [35:0] rb_fifo_data;
    logic        rb_send;
    logic [54:0] rb_send_data;
    logic        bridge_rb_open, bridge_rb_other_in_reset;
    logic [35:0] bridge_rb_data;

    bvm_reset_sync sdram_sync (
        .clk     (clk_sdram),
        .arst_in (rst_sdram_in),
        .rst_out (rst_sdram)
    );

    // BVM_PLANT_RB_LINK_KEEPS_FIFO resets the FIFO's read side with the board
    // reset only, so that a link reset leaves the answer in flight. An expired
    // wait of the bridge resets it as well, and the crossing's source, through
    // rb_cut.
    logic rb_read_reset;
    logic rb_cut;

`ifdef BVM_PLANT_RB_LINK_KEEPS_FIFO
    assign rb_read_reset = rst_usb || rb_cut;
`else
    assign rb_read_reset = rst_bridge || rb_cut;
`endif

    bvm_async_fifo #(.WIDTH(36), .DEPTH_LOG2(10)) readback_fifo (
        .wr_clk            (clk_sdram),
        .wr_rst            (rst_sdram),
        .wr_flush_req      (1'b0),
        .wr_valid          (rb_wr_valid),
        .wr_ready          (rb_wr_ready),
        .wr_data           (rb_wr_data),
        .wr_level          (rb_wr_level),
        .wr_other_in_reset (),
        .wr_open           (rb_wr_open),
        .rd_clk            (clk_usb),
        .rd_rst            (rb_read_reset),
        .rd_flush_req      (1'b0),
        .rd_valid          (rb_fifo_valid),
        .rd_ready          (rb_fifo_ready),
        .rd_data           (rb_fifo_data),
        .rd_level          (),
        .rd_other_in_reset (rb_fifo_other_in_reset),
        .rd_open           (rb_fifo_open)
    );

    bvm_request_crossing #(.WIDTH(55)) readback_request (
        .src_clk   (clk_usb),
        .src_rst   (rst_bridge || rb_cut),
        .src_open  (rb_fifo_open),
        .src_send  (rb_send),
        .src_data  (rb_send_data),
        .dst_clk   (clk_sdram),
        .dst_rst   (rst_sdram),
        .dst_open  (rb_wr_open),
        .dst_valid (rb_request_valid),
        .dst_data  (rb_request_data)
    );

    // Planted faults of the read-back, each standing for a bridge or a
    // connection that ignores one input. BVM_PLANT_RB_ANY_TAG gives every
    // header the tag of the last request, as a bridge that takes the first
    // header whatever its tag would see it. The bridge reads the reset
    // exchange from rd_open and from rd_other_in_reset, so a plant that hides
    // only one of them changes nothing, and BVM_PLANT_RB_NO_EXCHANGE hides
    // both.
`ifdef BVM_PLANT_RB_ANY_TAG
    logic [7:0] sent_tag;

    always_ff @(posedge clk_usb)
        if (rb_send)
            sent_tag <= rb_send_data[54:47];

    assign bridge_rb_data = rb_fifo_data[35:32] == 4'h1 ? {rb_fifo_data[35:32], sent_tag, rb_fifo_data[23:0]}
                                                        : rb_fifo_data;
`else
    assign bridge_rb_data = rb_fifo_data;
`endif

`ifdef BVM_PLANT_RB_ALWAYS_OPEN
    `define BVM_PLANT_RB_OPEN_HIGH
`elsif BVM_PLANT_RB_NO_EXCHANGE
    `define BVM_PLANT_RB_OPEN_HIGH
`endif

`ifdef BVM_PLANT_RB_OPEN_HIGH
    assign bridge_rb_open = 1'b1;
`else
    assign bridge_rb_open = rb_fifo_open;
`endif

`ifdef BVM_PLANT_RB_NO_CUT
    `define BVM_PLANT_RB_NO_OTHER_RESET
`elsif BVM_PLANT_RB_NO_EXCHANGE
    `define BVM_PLANT_RB_NO_OTHER_RESET
`endif

`ifdef BVM_PLANT_RB_NO_OTHER_RESET
    assign bridge_rb_other_in_reset = 1'b0;
`else
    assign bridge_rb_other_in_reset = rb_fifo_other_in_reset;
`endif

    assign monitor_rb_send      = rb_send;
    assign monitor_rb_send_data = rb_send_data;
    assign monitor_rb_open      = rb_fifo_open;
    assign monitor_rb_pop       = rb_fifo_valid && rb_fifo_ready;
    assign monitor_rb_pop_data  = rb_fifo_data;

    // Hide beats from the bridge alone, so that its confirmations wait while
    // the clock monitor raises no late flag
    logic bridge_beat;

    assign bridge_beat = clock_beat && !hide_beat;

    // Planted faults of host protocol version 2. BVM_PLANT_UNBOUNDED_WAIT
    // gives the bridge a wait bound that no case reaches, ACK_FOLLOWS_READ
    // frees every word as soon as the bridge takes it from the result FIFO,
    // NO_REWIND never moves the read pointer back to the acknowledged one, and
    // BOARD_STATE_ON_LINK_RESET clears the copy and the acknowledgement state
    // with the link reset.
`ifdef BVM_PLANT_UNBOUNDED_WAIT
    localparam int BRIDGE_WAIT_BOUND = 2 ** 20;
`else
    localparam int BRIDGE_WAIT_BOUND = WAIT_BOUND_CYCLES;
`endif

`ifdef BVM_PLANT_ACK_FOLLOWS_READ
    assign result_free = 1'b1;
`else
    assign result_free = fifo_free;
`endif

`ifdef BVM_PLANT_NO_REWIND
    assign result_rewind = 1'b0;
`else
    assign result_rewind = fifo_rewind;
`endif

    logic bridge_board_reset;

`ifdef BVM_PLANT_BOARD_STATE_ON_LINK_RESET
    assign bridge_board_reset = rst_bridge;
`else
    assign bridge_board_reset = rst_usb;
`endif

    bvm_usb_bridge #(.WAIT_BOUND_CYCLES (BRIDGE_WAIT_BOUND)) bridge (
        .clk_usb, .rst_usb (rst_bridge_logic), .rst_pins (rst_bridge), .rst_board (bridge_board_reset),
        .clock_beat (bridge_beat),
        .usb_data_i, .usb_data_o, .usb_data_oe, .usb_be_i, .usb_be_o, .usb_be_oe,
        .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n, .usb_reset_n,
        .usb_wakeup_n, .usb_gpio,
        .core_bus_in_reset,
        .reg_req, .reg_addr, .reg_wdata, .reg_write, .reg_ack, .reg_rdata, .reg_err,
        .fifo_valid, .fifo_ready, .fifo_data, .fifo_sor, .fifo_eor, .fifo_rewind, .fifo_free,
        .rb_fifo_valid, .rb_fifo_ready, .rb_fifo_data (bridge_rb_data),
        .rb_fifo_open (bridge_rb_open), .rb_fifo_other_in_reset (bridge_rb_other_in_reset),
        .rb_send, .rb_send_data, .rb_cut
    );

    bvm_apb_master master (
        .clk_core, .rst_core,
        .reg_req, .reg_addr, .reg_wdata, .reg_write, .reg_ack, .reg_rdata, .reg_err,
        .psel, .penable, .pwrite, .paddr, .pwdata, .prdata, .pready, .pslverr
    );

    bvm_apb_decoder decoder (
        .psel, .penable, .paddr, .prdata, .pready, .pslverr,
        .block_psel, .block_prdata, .block_pready, .block_pslverr,
        .fpga_psel, .fpga_prdata, .fpga_pready, .fpga_pslverr,
        .trace_psel, .trace_prdata, .trace_pready, .trace_pslverr
    );

    bvm_fpga_regs fpga_regs (
        .clk_core, .rst_board (rst_board_core), .rst_core,
        .psel (fpga_psel), .penable, .pwrite, .paddr (paddr[11:0]), .pwdata,
        .prdata (fpga_prdata), .pready (fpga_pready), .pslverr (fpga_pslverr),
        .mode, .replay_count, .video_width, .video_height, .line_clocks, .frame_lines,
        .video_rate, .soft_reset_req, .soft_reset_done,
        .video_events, .video_healthy,
        .video_aborts    (counter_base),
        .frames_captured (counter_base + 32'd1),
        .frames_stored   (counter_base + 32'd2),
        .frames_read     (counter_base + 32'd3),
        .store_status    (counter_base + 32'd4),
        .domain_status,
        .crc_write (1'b0), .crc_value (32'h0), .crc_info (32'h0),
        .hold_request (), .hold_status (counter_base + 32'd5),
        .hold_scored (1'b0), .scored_crc (32'h0), .scored_info (32'h0),
        .phase_video_write (), .phase_sdram_write (), .phase_target (),
        .phase_video_state (13'h0), .phase_sdram_state (13'h0),
        .code_window (), .code_window_count (), .code_window_seen (2'b00), .code_counts (192'h0),
        .memtest_start (), .memtest_tests (), .memtest_base (), .memtest_count (), .memtest_seed (),
        .memtest_report (256'h0)
    );

    block_apb_model block_model (
        .clk (clk_core), .rst (rst_core), .stall (block_stall),
        .psel (block_psel), .penable, .pwrite, .paddr, .pwdata,
        .prdata (block_prdata), .pready (block_pready), .pslverr (block_pslverr)
    );

    trace_apb_model trace_model (
        .clk (clk_core), .rst (rst_core),
        .psel (trace_psel), .penable, .pwrite, .paddr (paddr[7:0]), .pwdata,
        .prdata (trace_prdata), .pready (trace_pready), .pslverr (trace_pslverr)
    );

    bvm_record_fifo result_fifo (
        .wr_clk (clk_core), .wr_rst (rst_core),
        .wr_valid (res_valid), .wr_ready (res_ready), .wr_data (res_data),
        .wr_sor (res_sor), .wr_eor (res_eor), .wr_block (1'b0), .wr_space (res_space),
        .rd_clk (clk_usb), .rd_rst (rst_usb),
        .rd_valid (fifo_valid), .rd_ready (fifo_ready), .rd_data (fifo_data),
        .rd_sor (fifo_sor), .rd_eor (fifo_eor),
        .rd_rewind (result_rewind), .rd_free (result_free)
    );

    // Count completed register bus transfers in the testbench
    assign monitor_apb_done   = psel && penable && pready;
    assign monitor_apb_write  = pwrite;
    assign monitor_apb_addr   = paddr;
    assign monitor_wait_bound = 21'(WAIT_BOUND_CYCLES);

    assign monitor_reg_req     = reg_req;
    assign monitor_reg_ack     = reg_ack;
    assign monitor_reg_bus     = {reg_write, reg_addr, reg_wdata};
    assign monitor_fpga_setup  = fpga_psel && !penable;
    assign monitor_block_setup = block_psel && !penable;

endmodule

// Block register port model with wait states and errors
module block_apb_model (
    input  wire logic        clk,
    input  wire logic        rst,
    input  wire logic        stall,
    input  wire logic        psel,
    input  wire logic        penable,
    input  wire logic        pwrite,
    input  wire logic [15:0] paddr,
    input  wire logic [31:0] pwdata,
    output logic      [31:0] prdata,
    output logic             pready,
    output logic             pslverr
);

    logic [31:0] memory [256];
    logic [7:0]  lfsr;
    logic [1:0]  wait_left;
    logic        mapped, read_only;

    // CONTRAST_DATA reaches the table entry at CONTRAST_ADDR and steps it on
    // every access, so a write made twice lands one entry high
    logic [15:0] contrast_table [64];
    logic [11:0] contrast_addr;
    logic        contrast_port, contrast_pointer;

    assign mapped           = paddr[11:10] == 2'b00;
    assign read_only        = paddr[9:2] == 8'h00;
    assign contrast_pointer = paddr[9:2] == 8'h40;
    assign contrast_port    = paddr[9:2] == 8'h41;

    always_comb begin
        prdata  = '0;
        pready  = 1'b1;
        pslverr = 1'b0;
        if (rst) begin
            pslverr = psel && penable;
        end else if (psel && penable) begin
            pready  = wait_left == 2'd0 && !stall;
            pslverr = pready && (!mapped || (pwrite && read_only));
            prdata  = !pready || !mapped ? 32'h0
                    : read_only          ? 32'h4256_4D01
                    : contrast_pointer   ? {20'h0, contrast_addr}
                    : contrast_port      ? {16'h0, contrast_table[contrast_addr[5:0]]}
                                         : memory[paddr[9:2]];
        end
    end

    // Draw a new wait count in each setup phase
    always_ff @(posedge clk) begin
        if (rst) begin
            lfsr          <= 8'hA5;
            wait_left     <= 2'd0;
            contrast_addr <= '0;
        end else begin
            lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
            if (psel && !penable)
                wait_left <= lfsr[1:0];
            else if (psel && penable && wait_left != 2'd0)
                wait_left <= wait_left - 1'b1;
            if (psel && penable && pready && pwrite && mapped && !read_only)
                memory[paddr[9:2]] <= pwdata;
            if (psel && penable && pready && mapped && contrast_pointer && pwrite)
                contrast_addr <= pwdata[11:0];
            if (psel && penable && pready && mapped && contrast_port) begin
                if (pwrite)
                    contrast_table[contrast_addr[5:0]] <= pwdata[15:0];
                contrast_addr <= contrast_addr + 12'd1;
            end
        end
    end

endmodule

// Trace window model with a self-incrementing data port at offset 0x04
module trace_apb_model (
    input  wire logic        clk,
    input  wire logic        rst,
    input  wire logic        psel,
    input  wire logic        penable,
    input  wire logic        pwrite,
    input  wire logic [7:0]  paddr,
    input  wire logic [31:0] pwdata,
    output logic      [31:0] prdata,
    output logic             pready,
    output logic             pslverr
);

    logic [31:0] control, sample;

    assign pready  = 1'b1;
    assign pslverr = psel && penable && !(paddr == 8'h00 || (paddr == 8'h04 && !pwrite));
    assign prdata  = paddr == 8'h00 ? control : sample;

    always_ff @(posedge clk) begin
        if (rst) begin
            control <= '0;
            sample  <= 32'h7000_0000;
        end else if (psel && penable) begin
            if (paddr == 8'h00 && pwrite) begin
                control <= pwdata;
                sample  <= pwdata;
            end
            if (paddr == 8'h04 && !pwrite)
                sample <= sample + 32'h0001_0001;
        end
    end

endmodule

`default_nettype wire
