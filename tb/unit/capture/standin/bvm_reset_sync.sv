// Reset synchronizer stand-in for unit tests

`default_nettype none

module bvm_reset_sync (
    input  wire logic clk,
    input  wire logic arst_in,
    output logic      rst_out
);

    logic held;

    always_ff @(posedge clk or posedge arst_in) begin
        if (arst_in) begin
            held    <= 1'b1;
            rst_out <= 1'b1;
        end else begin
            held    <= 1'b0;
            rst_out <= held;
        end
    end

endmodule

`default_nettype wire
