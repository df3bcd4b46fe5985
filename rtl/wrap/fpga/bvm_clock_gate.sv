// Clock gate, FPGA view

`default_nettype none

module bvm_clock_gate (
    input  wire clk_in,
    input  wire enable,
    input  wire test_enable,
    output wire clk_out
);

    // Pass the clock through. Every register behind the gate also takes the
    // enable, so gating here would only add a skewed clock for nextpnr.
    assign clk_out = clk_in;

    wire unused = &{1'b0, enable, test_enable};

endmodule

`default_nettype wire
