// Scale clock divider, FPGA view

`default_nettype none

module bvm_clock_divider #(
    parameter int SCALES = 5
) (
    input  wire              clk_in,
    input  wire              rst,
    output wire [SCALES-1:0] clk_out,
    output logic [SCALES-1:0] phase
);

    localparam int COUNT_WIDTH = (SCALES > 1) ? SCALES - 1 : 1;

    logic [COUNT_WIDTH-1:0] count;

    // count clk_in cycles since reset
    always_ff @(posedge clk_in or posedge rst)
        if (rst)
            count <= '0;
        else
            count <= count + 1'b1;

    // decode one phase per scale
    always_comb begin
        phase[0] = 1'b1;
        for (int s = 1; s < SCALES; s++)
            phase[s] = (count & COUNT_WIDTH'((1 << s) - 1)) == '0;
    end

    // Keep every scale on clk_in. The phases act as clock enables.
    assign clk_out = {SCALES{clk_in}};

endmodule

`default_nettype wire
