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
    wire  [COUNT_WIDTH-1:0] next_count = count + 1'b1;

    // count clk_in cycles since reset
    always_ff @(posedge clk_in or posedge rst)
        if (rst)
            count <= '0;
        else
            count <= next_count;

    // Decode the phases of the next count into flops. Each phase enables every register of its scale
    // across the die, and a phase decoded after the counter put three LUTs in front of that net.
    always_ff @(posedge clk_in or posedge rst)
        if (rst)
            phase <= '1;
        else
            for (int s = 0; s < SCALES; s++)
                phase[s] <= (next_count & COUNT_WIDTH'((1 << s) - 1)) == '0;

    // Keep every scale on clk_in. The phases act as clock enables.
    assign clk_out = {SCALES{clk_in}};

endmodule

`default_nettype wire
