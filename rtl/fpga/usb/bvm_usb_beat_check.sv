// FT600 beat spacing check

`default_nettype none

module bvm_usb_beat_check #(
    parameter int HOLD_BEATS = 16
) (
    input  wire logic clk_usb,
    input  wire logic rst_usb,
    input  wire logic beat_raw,
    output logic      usb_clock_beat,
    output logic      usb_clock_late
);

    // Time the gap between beats
    //
    // clk_usb and the FT600 clock have one frequency, so beats come 8 cycles
    // apart, or 7 or 9 when the synchronizer takes one toggle a cycle later
    // than the other. A gap of 10 or more means that the FT600 clock stopped
    // while the PLL ran on. The flag rises in the cycle after the ninth
    // without a beat, so the late beat itself is never passed on, and the
    // flag asserts the link reset. It falls after HOLD_BEATS beats in a row
    // that came in time, not counting the late one, and no beat is passed on
    // until then.
    //
    // A stop of one FT600 cycle gives a gap of 8 to 10 and a stop of two a
    // gap of 9 to 11, so the first is caught only when the synchronizer
    // happens to resolve late after it, and the second is missed when it
    // resolves late before it and early after it. A stop of three or more is
    // always caught.
    localparam int BEAT_WIDTH = $clog2(HOLD_BEATS);

    logic [3:0]            since_beat;
    logic [BEAT_WIDTH-1:0] beats_in_time;

    always_ff @(posedge clk_usb)
        if (rst_usb) begin
            since_beat     <= 4'd1;
            beats_in_time  <= '0;
            usb_clock_late <= 1'b1;
        end else begin
            if (beat_raw)
                since_beat <= 4'd1;
            else if (since_beat != 4'd15)
                since_beat <= since_beat + 4'd1;

            if (!beat_raw && since_beat >= 4'd9) begin
                beats_in_time  <= '0;
                usb_clock_late <= 1'b1;
            end else if (beat_raw && usb_clock_late && since_beat <= 4'd9) begin
                beats_in_time <= beats_in_time + 1'b1;
                if (beats_in_time == BEAT_WIDTH'(HOLD_BEATS - 1))
                    usb_clock_late <= 1'b0;
            end
        end

`ifdef BVM_PLANT_NO_LATE_CHECK
    assign usb_clock_beat = beat_raw;
`else
    assign usb_clock_beat = beat_raw && !usb_clock_late;
`endif

endmodule

`default_nettype wire
