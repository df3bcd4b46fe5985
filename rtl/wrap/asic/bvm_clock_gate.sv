// Latch-based clock gate, behavioural view

`default_nettype none

module bvm_clock_gate (
    input  wire clk_in,
    input  wire enable,
    input  wire test_enable,
    output wire clk_out
);

    logic enable_latched;

    // hold the enable while clk_in is high
    always_latch
        if (!clk_in)
            enable_latched = enable || test_enable;

    assign clk_out = clk_in && enable_latched;

endmodule

`default_nettype wire
