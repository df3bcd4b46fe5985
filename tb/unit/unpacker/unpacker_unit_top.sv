// Unpacker and input CRC table testbench top

`default_nettype none

module unpacker_unit_top (
    input  wire logic        clk_core,
    input  wire logic        rst_core,
    input  wire logic        rst_board,

    input  wire logic        word_valid,
    output logic             word_ready,
    input  wire logic [35:0] word_data,
    input  wire logic        fifo_flushed,

    output logic             pix_valid,
    input  wire logic        pix_ready,
    output logic      [9:0]  pix_code,
    output logic             pix_sof,
    output logic             pix_eol,
    output logic             pix_abort,
    output logic      [15:0] pix_tag,
    output logic             pix_restart,

    input  wire logic        psel,
    input  wire logic        penable,
    input  wire logic        pwrite,
    input  wire logic [11:0] paddr,
    input  wire logic [31:0] pwdata,
    output logic      [31:0] prdata,
    output logic             pready,
    output logic             pslverr,

    output logic             monitor_crc_write,
    output logic             monitor_hold_write,
    output logic      [31:0] monitor_hold_crc,
    output logic      [31:0] monitor_hold_info
);

    logic        crc_write;
    logic [31:0] crc_value;
    logic [31:0] crc_info;
    logic        unpacker_reset;
    logic        regs_reset;

    assign monitor_crc_write = crc_write;

    // Planted reset faults, which stand for a reset control that gets them wrong
`ifdef BVM_PLANT_LATE_CORE_RELEASE
    always_ff @(posedge clk_core or posedge rst_core)
        if (rst_core) unpacker_reset <= 1'b1;
        else          unpacker_reset <= 1'b0;
`else
    assign unpacker_reset = rst_core;
`endif

`ifdef BVM_PLANT_LATE_REGS_RELEASE
    always_ff @(posedge clk_core or posedge rst_board)
        if (rst_board) regs_reset <= 1'b1;
        else           regs_reset <= 1'b0;
`elsif BVM_PLANT_CORE_CLEARS_TABLE
    assign regs_reset = rst_board || rst_core;
`else
    assign regs_reset = rst_board;
`endif

    bvm_unpacker u_unpacker (
        .clk          (clk_core),
        .rst          (unpacker_reset),
        .word_valid   (word_valid),
        .word_ready   (word_ready),
        .word_data    (word_data),
        .fifo_flushed (fifo_flushed),
        .pix_valid    (pix_valid),
        .pix_ready    (pix_ready),
        .pix_code     (pix_code),
        .pix_sof      (pix_sof),
        .pix_eol      (pix_eol),
        .pix_abort    (pix_abort),
        .pix_tag      (pix_tag),
        .pix_restart  (pix_restart),
        .crc_write    (crc_write),
        .crc_value    (crc_value),
        .crc_info     (crc_info),
        .hold_write   (monitor_hold_write),
        .hold_crc     (monitor_hold_crc),
        .hold_info    (monitor_hold_info)
    );

    bvm_fpga_regs u_regs (
        .clk_core        (clk_core),
        .rst_board       (regs_reset),
        .psel            (psel),
        .penable         (penable),
        .pwrite          (pwrite),
        .paddr           (paddr),
        .pwdata          (pwdata),
        .prdata          (prdata),
        .pready          (pready),
        .pslverr         (pslverr),
        .mode            (),
        .replay_count    (),
        .video_width     (),
        .video_height    (),
        .line_clocks     (),
        .frame_lines     (),
        .video_rate      (),
        .soft_reset_req  (),
        .hold_request    (),
        .soft_reset_done (3'b000),
        .video_events    (7'b0000000),
        .video_healthy   (1'b0),
        .video_aborts    (32'h0),
        .frames_captured (32'h0),
        .frames_stored   (32'h0),
        .frames_read     (32'h0),
        .store_status    (32'h0),
        .hold_status     (32'h0),
        .domain_status   (4'h0),
        .crc_write       (crc_write),
        .crc_value       (crc_value),
        .crc_info        (crc_info),
        .hold_scored     (1'b0),
        .scored_crc      (32'h0),
        .scored_info     (32'h0),
        .rst_core          (1'b0),
        .phase_video_write (),
        .phase_sdram_write (),
        .phase_target      (),
        .phase_video_state (13'h0),
        .phase_sdram_state (13'h0),
        .code_window       (),
        .code_window_count (),
        .code_window_seen  (2'b00),
        .code_counts       (192'h0),
        .memtest_start     (),
        .memtest_tests     (),
        .memtest_base      (),
        .memtest_count     (),
        .memtest_seed      (),
        .memtest_report    (256'h0)
    );

endmodule

`default_nettype wire
