// Single-clock 1R1W SRAM, FPGA view

`default_nettype none

module bvm_sram_1r1w #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 1024
) (
    input  wire                     clk,
    input  wire                     ren,
    input  wire [$clog2(DEPTH)-1:0] raddr,
    output logic [WIDTH-1:0]        rdata,
    input  wire                     wen,
    input  wire [$clog2(DEPTH)-1:0] waddr,
    input  wire [WIDTH-1:0]         wdata
);

    logic [WIDTH-1:0] mem [DEPTH];

    // write port
    always_ff @(posedge clk)
        if (wen)
            mem[waddr] <= wdata;

    // Read X on a same-address read and write. Yosys takes the X as a don't
    // care and still maps the array to DP16KD, and no caller can come to
    // rely on old or new data there.
    always_ff @(posedge clk)
        if (ren) begin
            if (wen && waddr == raddr)
                rdata <= {WIDTH{1'bx}};
            else
                rdata <= mem[raddr];
        end

endmodule

`default_nettype wire
