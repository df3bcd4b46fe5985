// Single-clock true dual-port SRAM, FPGA view

`default_nettype none

module bvm_sram_2p #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 1024
) (
    input  wire                     clk,
    input  wire                     a_en,
    input  wire                     a_we,
    input  wire [$clog2(DEPTH)-1:0] a_addr,
    input  wire [WIDTH-1:0]         a_wdata,
    output logic [WIDTH-1:0]        a_rdata,
    input  wire                     b_en,
    input  wire                     b_we,
    input  wire [$clog2(DEPTH)-1:0] b_addr,
    input  wire [WIDTH-1:0]         b_wdata,
    output logic [WIDTH-1:0]        b_rdata
);

    logic [WIDTH-1:0] mem [DEPTH];

    wire same_address = a_en && b_en && (a_addr == b_addr);

    // A read that meets a write from the other port returns X. Without the
    // X, Yosys must keep old-data order across the ports, which DP16KD does
    // not offer, and falls back to flops.
    always_ff @(posedge clk) begin
        if (a_en) begin
            if (a_we)
                mem[a_addr] <= a_wdata;
            else if (same_address && b_we)
                a_rdata <= {WIDTH{1'bx}};
            else
                a_rdata <= mem[a_addr];
        end

        if (b_en) begin
            if (b_we)
                mem[b_addr] <= b_wdata;
            else if (same_address && a_we)
                b_rdata <= {WIDTH{1'bx}};
            else
                b_rdata <= mem[b_addr];
        end

`ifndef SYNTHESIS
        // store X when both ports write one address
        if (same_address && a_we && b_we)
            mem[a_addr] <= {WIDTH{1'bx}};
`endif
    end

endmodule

`default_nettype wire
