// Registered-ready pipeline stage

`default_nettype none

module bvm_pipe_stage #(
    parameter int WIDTH = 36
) (
    input  wire logic             clk,
    input  wire logic             rst,
    input  wire logic             flush,

    input  wire logic             in_valid,
    output logic                  in_ready,
    input  wire logic [WIDTH-1:0] in_data,

    output logic                  out_valid,
    input  wire logic             out_ready,
    output logic      [WIDTH-1:0] out_data
);

    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;

    assign in_ready = !skid_valid;

    wire in_take  = in_valid && in_ready;
    wire out_free = !out_valid || out_ready;

    // Park one word while the output stalls, so in_ready comes from a flop
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (flush) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_free) begin
            out_valid  <= skid_valid || in_take;
            skid_valid <= 1'b0;
        end else if (in_take) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (out_free)
            out_data <= skid_valid ? skid_data : in_data;
        if (!out_free && in_take)
            skid_data <= in_data;
    end

endmodule

`default_nettype wire
