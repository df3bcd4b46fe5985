// Reset synchronizer

`default_nettype none

module bvm_reset_sync (
    input  wire clk,
    input  wire arst_in,
    output wire rst_out
);

    logic [1:0] stage;

    // assert at once, release on the second clock edge
    always_ff @(posedge clk or posedge arst_in)
        if (arst_in)
            stage <= 2'b11;
        else
            stage <= {stage[0], 1'b0};

    assign rst_out = stage[1];

endmodule

`default_nettype wire
