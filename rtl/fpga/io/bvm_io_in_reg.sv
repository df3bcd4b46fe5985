// I/O input register

`default_nettype none

// Map to IOLOGIC flops only in full-design synthesis, because an
// out-of-context build (BVM_OOC) has no I/O cells to put them in.
`ifdef SYNTHESIS
`ifndef BVM_OOC
`define BVM_IOLOGIC
`endif
`endif

module bvm_io_in_reg #(
    parameter int WIDTH = 1
) (
    input  wire logic             clk,
    input  wire logic [WIDTH-1:0] pad,
    output logic      [WIDTH-1:0] q
);

`ifdef BVM_IOLOGIC
    // Use a bare TRELLIS_FF with LSR left open, so that it shares the
    // IOLOGIC of a bidirectional pad with a reset output flop. An IFS1P3
    // primitive ties LSR to a constant, which nextpnr rejects as a
    // conflicting LSR signal.
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        (* syn_useioff, ioff_dir = "input" *)
        TRELLIS_FF #(
            .GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"),
            .REGSET("RESET"), .SRMODE("LSR_OVER_CE")
        ) flop (
            .CLK(clk), .DI(pad[i]), .CE(), .M(), .LSR(), .Q(q[i])
        );
    end
`else
    always_ff @(posedge clk) q <= pad;
`endif

endmodule

`undef BVM_IOLOGIC

`default_nettype wire
