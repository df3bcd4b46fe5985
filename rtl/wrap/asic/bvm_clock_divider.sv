// Scale clock divider, behavioural view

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

    // Gate clk_in with the phase rather than take the scale clock from a
    // flop on clk_in. A flop output rises after the clk_in flops have
    // updated, in Verilator and in event simulators alike, so scale
    // registers would take the next cycle's data.
`ifdef BVM_PLANT_DIVIDER_FLOP
    logic [SCALES-1:0] divided;

    always_ff @(posedge clk_in)
        divided <= phase;

    assign clk_out = divided;
`else
    for (genvar s = 0; s < SCALES; s++) begin : gen_scale
        bvm_clock_gate gate (
            .clk_in      (clk_in),
            .enable      (phase[s]),
            .test_enable (1'b0),
            .clk_out     (clk_out[s])
        );
    end
`endif

endmodule

`default_nettype wire
