// Capture unit test harness

`default_nettype none

module tb_capture (
    input  wire logic        clk_video,
    input  wire logic        rst_video,
    input  wire logic        clk_ref,
    input  wire logic        rst_ref,

    input  wire logic [9:0]  vid_y,
    input  wire logic [9:0]  vid_c,
    input  wire logic        vid_lock,
    input  wire logic        pll_video_lock,

    input  wire logic [15:0] width,
    input  wire logic [15:0] height,
    input  wire logic [15:0] line_total,
    input  wire logic        cfg_valid,
    input  wire logic        capture_enable,
    input  wire logic [15:0] video_rate,

    output logic             wr_valid,
    input  wire logic        wr_ready,
    output logic [35:0]      wr_data,
    input  wire logic        wr_other_in_reset,

    input  wire logic        phase_step_notice,
    input  wire logic        count_window,

    output logic             in_frame,
    output logic             frame_captured,
    output logic             frame_aborted,
    output logic             err_line_length,
    output logic             err_line_count,
    output logic             err_sync,
    output logic             err_timeout,
    output logic             err_overflow,
    output logic             err_phase_step,

    output logic [31:0]      luma_code_errors,
    output logic [31:0]      chroma_code_errors,
    output logic [31:0]      luma_codes,
    output logic [31:0]      chroma_codes,
    output logic [31:0]      line_length_errors,
    output logic [31:0]      frames_discarded,

    output logic             video_healthy,
    output logic [15:0]      window_count
);

    bvm_capture u_capture (
        .clk_video, .rst_video,
        .vid_y, .vid_c,
        .width, .height, .line_total, .cfg_valid, .capture_enable,
        .wr_valid, .wr_ready, .wr_data, .wr_other_in_reset,
        .phase_step_notice, .count_window,
        .in_frame, .frame_captured, .frame_aborted,
        .err_line_length, .err_line_count, .err_sync, .err_timeout, .err_overflow, .err_phase_step,
        .luma_code_errors, .chroma_code_errors, .luma_codes, .chroma_codes, .line_length_errors, .frames_discarded
    );

    bvm_video_monitor u_monitor (
        .clk_ref, .rst_ref, .clk_video,
        .video_rate, .pll_video_lock, .vid_lock,
        .video_healthy, .window_count
    );

endmodule

`default_nettype wire
