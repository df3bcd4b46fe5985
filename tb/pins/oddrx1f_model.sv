// ODDRX1F simulation model
//
// D0 is driven while SCLK is high and D1 while it is low, each taken on the
// rising edge. The flops start at 0, as after configuration. Left out: the
// cell's own clock-to-pad delay (the board model of the testbench adds it) and
// GSR.

`default_nettype none

module ODDRX1F (
    input  wire D0,
    input  wire D1,
    input  wire SCLK,
    input  wire RST,
    output wire Q
);

    reg first = 1'b0;
    reg second = 1'b0;
    reg second_low = 1'b0;

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= D0;
            second <= D1;
        end
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST)
            second_low <= 1'b0;
        else
            second_low <= second;
    end

    assign Q = SCLK ? first : second_low;

endmodule

`default_nettype wire
