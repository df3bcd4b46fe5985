// Flop synchronizer, behavioural view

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

    // shift through the chain
    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            for (int i = 0; i < STAGES; i++)
                stage[i] <= '0;
        end else begin
            stage[0] <= d;
            for (int i = 1; i < STAGES; i++)
                stage[i] <= stage[i-1];
        end

    assign q = stage[STAGES-1];

endmodule

`default_nettype wire
