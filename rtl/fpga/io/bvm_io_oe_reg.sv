// I/O output-enable register

`default_nettype none

// Map to IOLOGIC flops only in full-design synthesis, because an
// out-of-context build (BVM_OOC) has no I/O cells to put them in.
`ifdef SYNTHESIS
`ifndef BVM_OOC
`define BVM_IOLOGIC
`endif
`endif

module bvm_io_oe_reg #(
    parameter int WIDTH = 1
) (
    input  wire logic             clk,
    input  wire logic             rst,
    input  wire logic             oe,
    output logic      [WIDTH-1:0] pad_oe
);

`ifdef BVM_IOLOGIC
    // Hold the tristate level (not the enable) in the flop, because the
    // IOLOGIC TS register must drive the buffer T pin with no logic between.
    // The inversion on pad_oe cancels against the one at the BB in bvm_top.
    // Reset sets T, so the pads float while rst is asserted.
    logic [WIDTH-1:0] tristate;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        OFS1P3JX #(.GSR("DISABLED")) flop (
            .D(~oe), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(tristate[i])
        );
    end

    assign pad_oe = ~tristate;
`else
    always_ff @(posedge clk) begin
        if (rst) pad_oe <= '0;
        else     pad_oe <= {WIDTH{oe}};
    end
`endif

endmodule

`undef BVM_IOLOGIC

`default_nettype wire
