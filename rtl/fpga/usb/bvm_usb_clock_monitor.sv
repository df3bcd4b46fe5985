// FT600 clock monitor

`default_nettype none

module bvm_usb_clock_monitor #(
    parameter int TIMEOUT_CYCLES = 8,
    parameter int HOLD_CYCLES    = 2500,
    parameter int HOLD_BEATS     = 16
) (
    input  wire logic usb_clk,

    input  wire logic clk_ref,
    input  wire logic rst_ref,
    output logic      usb_clock_running,

    input  wire logic clk_usb,
    input  wire logic rst_usb,
    output logic      usb_clock_beat,
    output logic      usb_clock_late
);

    // Divide the FT600 clock by 16
    //
    // The board reset is released without a synchronizer here, because it can
    // only move the phase of the divider.
    logic [3:0] divider;

    always_ff @(posedge usb_clk or posedge rst_ref)
        if (rst_ref) divider <= '0;
        else         divider <= divider + 4'd1;

    // Time the beat in clk_ref

    logic [1:0] beat_ref;
    logic       beat_ref_last;

    bvm_sync #(.WIDTH(1), .STAGES(2)) u_ref_sync (
        .clk (clk_ref),
        .rst (rst_ref),
        .d   (divider[3]),
        .q   (beat_ref[0])
    );

    assign beat_ref[1] = beat_ref[0] ^ beat_ref_last;

    localparam int GAP_WIDTH  = $clog2(TIMEOUT_CYCLES + 1);
    localparam int HOLD_WIDTH = $clog2(HOLD_CYCLES + 1);

    logic [GAP_WIDTH-1:0]  gap;
    logic [HOLD_WIDTH-1:0] held;
    logic                  lost;

    always_ff @(posedge clk_ref or posedge rst_ref)
        if (rst_ref) begin
            beat_ref_last     <= 1'b0;
            gap               <= '0;
            lost              <= 1'b1;
            held              <= '0;
            usb_clock_running <= 1'b0;
        end else begin
            beat_ref_last <= beat_ref[0];

            if (beat_ref[1])
                gap <= '0;
            else if (!lost)
                gap <= gap + 1'b1;

            lost <= beat_ref[1] ? 1'b0 : lost || gap == GAP_WIDTH'(TIMEOUT_CYCLES - 1);

            if (lost)
                held <= '0;
            else if (held != HOLD_WIDTH'(HOLD_CYCLES))
                held <= held + 1'b1;

            usb_clock_running <= !lost && held == HOLD_WIDTH'(HOLD_CYCLES);
        end

    // Mark each beat in clk_usb

    logic beat_usb, beat_usb_last, beat_raw;

    bvm_sync #(.WIDTH(1), .STAGES(2)) u_usb_sync (
        .clk (clk_usb),
        .rst (rst_usb),
        .d   (divider[3]),
        .q   (beat_usb)
    );

    always_ff @(posedge clk_usb)
        if (rst_usb) beat_usb_last <= 1'b0;
        else         beat_usb_last <= beat_usb;

    assign beat_raw = beat_usb ^ beat_usb_last;

    // Catch a short stop in clk_usb
    bvm_usb_beat_check #(.HOLD_BEATS(HOLD_BEATS)) u_beat_check (
        .clk_usb        (clk_usb),
        .rst_usb        (rst_usb),
        .beat_raw       (beat_raw),
        .usb_clock_beat (usb_clock_beat),
        .usb_clock_late (usb_clock_late)
    );

endmodule

`default_nettype wire
