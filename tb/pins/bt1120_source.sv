// BT.1120 source, progressive, embedded sync

`default_nettype none

module bt1120_source #(
    parameter real PERIOD_PS     = 1.0e6 / 148.5,
    parameter real LAUNCH_PS     = 2000.0,
    parameter int  FIRST_LINE    = 0,
    parameter int  ACTIVE_WIDTH  = 240,
    parameter int  ACTIVE_HEIGHT = 240,
    parameter int  LINE_TOTAL    = 276,
    parameter int  FRAME_LINES   = 252,
    parameter int  ACTIVE_TOP    = 6
) (
    output reg       clk = 1'b0,
    output reg [9:0] y = 10'h040,
    output reg [9:0] c = 10'h200
);

    // Position of the word sent at the next clock
    integer column = 0;
    integer line = FIRST_LINE;
    integer frame = 0;
    integer frames_started = 0;

    // Luma of one active sample, a ramp that moves with the frame
    function automatic [9:0] luma(input integer x, input integer row, input integer number);
        return 10'(64 + (x + 3 * row + 17 * number) % 876);
    endfunction

    // XYZ word with its protection bits, F = 0
    function automatic [9:0] xyz(input bit v, input bit h);
        return {1'b1, 1'b0, v, h, v ^ h, h, v, v ^ h, 2'b00};
    endfunction

    // Drive the clock from absolute edge times, so the period does not drift
    initial begin
        real rise;
        rise = 1000.0;
        forever begin
            #(rise - $realtime) clk = 1'b1;
            #(rise + PERIOD_PS / 2.0 - $realtime) clk = 1'b0;
            rise = rise + PERIOD_PS;
        end
    end

    // Launch each word after the rising edge
    always @(posedge clk) begin
        bit vblank;
        integer sav;
        reg [9:0] luma_word, chroma_word;

        vblank = line < ACTIVE_TOP || line >= ACTIVE_TOP + ACTIVE_HEIGHT;
        sav = LINE_TOTAL - ACTIVE_WIDTH - 4;
        chroma_word = 10'h200;
        if (column == 0 || column == sav)
            luma_word = 10'h3FF;
        else if (column == 1 || column == 2 || column == sav + 1 || column == sav + 2)
            luma_word = 10'h000;
        else if (column == 3)
            luma_word = xyz(vblank, 1'b1);
        else if (column == sav + 3)
            luma_word = xyz(vblank, 1'b0);
        else if (column >= sav + 4 && !vblank)
            luma_word = luma(column - sav - 4, line - ACTIVE_TOP, frame);
        else
            luma_word = 10'h040;
        if (column < 4 || (column >= sav && column < sav + 4))
            chroma_word = luma_word;
        if (column == sav + 4 && line == ACTIVE_TOP)
            frames_started = frames_started + 1;

        y <= #(LAUNCH_PS) luma_word;
        c <= #(LAUNCH_PS) chroma_word;

        if (column == LINE_TOTAL - 1) begin
            column = 0;
            if (line == FRAME_LINES - 1) begin
                line = 0;
                frame = frame + 1;
            end else begin
                line = line + 1;
            end
        end else begin
            column = column + 1;
        end
    end

endmodule

`default_nettype wire
