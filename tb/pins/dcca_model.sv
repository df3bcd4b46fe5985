// DCCA simulation model
//
// The clock passes while CE is high. Left out: the global network's insertion
// delay.

`default_nettype none

module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    assign CLKO = CLKI & CE;

endmodule

`default_nettype wire
