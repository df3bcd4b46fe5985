// Register bus decoder

`default_nettype none

module bvm_apb_decoder (
    input  wire logic        psel,
    input  wire logic        penable,
    input  wire logic [15:0] paddr,
    output logic      [31:0] prdata,
    output logic             pready,
    output logic             pslverr,

    output logic             block_psel,
    input  wire logic [31:0] block_prdata,
    input  wire logic        block_pready,
    input  wire logic        block_pslverr,

    output logic             fpga_psel,
    input  wire logic [31:0] fpga_prdata,
    input  wire logic        fpga_pready,
    input  wire logic        fpga_pslverr,

    output logic             trace_psel,
    input  wire logic [31:0] trace_prdata,
    input  wire logic        trace_pready,
    input  wire logic        trace_pslverr
);

    logic aligned, hit_block, hit_trace, hit_fpga;

    assign aligned   = paddr[1:0] == 2'b00;
    assign hit_block = aligned && paddr[15:12] == 4'h0;
    assign hit_trace = aligned && paddr[15:8] == 8'h81;
    assign hit_fpga  = aligned && paddr[15:12] == 4'h8 && !hit_trace;

    assign block_psel = psel && hit_block;
    assign trace_psel = psel && hit_trace;
    assign fpga_psel  = psel && hit_fpga;

    // Answer every other address at once with an error
    always_comb begin
        if (hit_block) begin
            prdata  = block_prdata;
            pready  = block_pready;
            pslverr = block_pslverr;
        end else if (hit_trace) begin
            prdata  = trace_prdata;
            pready  = trace_pready;
            pslverr = trace_pslverr;
        end else if (hit_fpga) begin
            prdata  = fpga_prdata;
            pready  = fpga_pready;
            pslverr = fpga_pslverr;
        end else begin
            prdata  = '0;
            pready  = 1'b1;
            pslverr = psel && penable;
        end
    end

endmodule

`default_nettype wire
