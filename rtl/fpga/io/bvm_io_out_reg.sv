// I/O output register

`default_nettype none

// Map to IOLOGIC flops only in full-design synthesis, because an
// out-of-context build (BVM_OOC) has no I/O cells to put them in.
`ifdef SYNTHESIS
`ifndef BVM_OOC
`define BVM_IOLOGIC
`endif
`endif

module bvm_io_out_reg #(
    parameter int               WIDTH       = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  wire logic             clk,
    input  wire logic             rst,
    input  wire logic [WIDTH-1:0] d,
    output logic      [WIDTH-1:0] pad
);

`ifdef BVM_IOLOGIC
    // Pick a synchronous set or reset flop per bit
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        if (RESET_VALUE[i]) begin : g_set
            OFS1P3JX #(.GSR("DISABLED")) flop (
                .D(d[i]), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(pad[i])
            );
        end else begin : g_reset
            OFS1P3IX #(.GSR("DISABLED")) flop (
                .D(d[i]), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(pad[i])
            );
        end
    end
`else
    always_ff @(posedge clk) begin
        if (rst) pad <= RESET_VALUE;
        else     pad <= d;
    end
`endif

endmodule

`undef BVM_IOLOGIC

`default_nettype wire
