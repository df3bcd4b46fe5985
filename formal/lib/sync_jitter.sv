// Flop synchronizer, formal view with resolution jitter

`default_nettype none

module bvm_sync #(
    parameter int WIDTH  = 1,
    parameter int STAGES = 2
) (
    input  wire              clk,
    input  wire              rst,
    input  wire [WIDTH-1:0]  d,
    output wire [WIDTH-1:0]  q
);

    logic [WIDTH-1:0] stage [STAGES];
    logic [WIDTH-1:0] last;

    // The solver picks each bit of late in every step. A bit whose input has
    // just changed may then resolve to its old value for one more cycle, as
    // a metastable first stage can.
    wire [WIDTH-1:0] late;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_jitter
        bvm_jitter jitter (.late(late[bit_index]));
    end

    // shift through the chain
    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            for (int i = 0; i < STAGES; i++)
                stage[i] <= '0;
        end else begin
            stage[0] <= (d & ~late) | (last & late);
            for (int i = 1; i < STAGES; i++)
                stage[i] <= stage[i-1];
        end

    // keep the input of the last edge, in reset too
    always_ff @(posedge clk)
        last <= d;

    assign q = stage[STAGES-1];

endmodule

`default_nettype wire
