// Hold scoring testbench top

`default_nettype none

module hold_unit_top (
    input  wire logic        clk_core,
    input  wire logic        rst_core,
    input  wire logic        rst_board,

    input  wire logic        word_valid,
    output logic             word_ready,
    input  wire logic [35:0] word_data,

    output logic             pix_valid,
    input  wire logic        pix_ready,
    output logic      [9:0]  pix_code,
    output logic             pix_sof,
    output logic             pix_eol,
    output logic             pix_abort,
    output logic      [15:0] pix_tag,
    output logic             pix_restart,

    input  wire logic        res_valid,
    input  wire logic        res_ready,
    input  wire logic [31:0] res_data,
    input  wire logic        res_sor,
    input  wire logic        res_eor,

    input  wire logic        psel,
    input  wire logic        penable,
    input  wire logic        pwrite,
    input  wire logic [11:0] paddr,
    input  wire logic [31:0] pwdata,
    output logic      [31:0] prdata,
    output logic             pready,
    output logic             pslverr,

    input  wire logic [31:0] hold_status,
    output logic      [1:0]  hold_request,

    output logic             monitor_hold_write,
    output logic             monitor_hold_scored,
    output logic      [31:0] monitor_scored_crc,
    output logic      [31:0] monitor_scored_info
);

    logic        crc_write;
    logic [31:0] crc_value;
    logic [31:0] crc_info;
    logic [31:0] hold_crc;
    logic [31:0] hold_info;

    bvm_unpacker u_unpacker (
        .clk          (clk_core),
        .rst          (rst_core),
        .word_valid   (word_valid),
        .word_ready   (word_ready),
        .word_data    (word_data),
        .fifo_flushed (1'b0),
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
        .hold_crc     (hold_crc),
        .hold_info    (hold_info)
    );

    bvm_hold_monitor u_monitor (
        .clk         (clk_core),
        .rst         (rst_core),
        .hold_write  (monitor_hold_write),
        .hold_crc    (hold_crc),
        .hold_info   (hold_info),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_data    (res_data),
        .res_sor     (res_sor),
        .res_eor     (res_eor),
        .hold_scored (monitor_hold_scored),
        .scored_crc  (monitor_scored_crc),
        .scored_info (monitor_scored_info)
    );

    bvm_fpga_regs u_regs (
        .clk_core        (clk_core),
        .rst_board       (rst_board),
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
        .hold_request    (hold_request),
        .soft_reset_done (3'b000),
        .video_events    (7'b0000000),
        .video_healthy   (1'b0),
        .video_aborts    (32'h0),
        .frames_captured (32'h0),
        .frames_stored   (32'h0),
        .frames_read     (32'h0),
        .store_status    (32'h0),
        .hold_status     (hold_status),
        .domain_status   (4'h0),
        .crc_write       (crc_write),
        .crc_value       (crc_value),
        .crc_info        (crc_info),
        .hold_scored     (monitor_hold_scored),
        .scored_crc      (monitor_scored_crc),
        .scored_info     (monitor_scored_info),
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
