// Status snapshot crossing

`default_nettype none

module bvm_snapshot #(
    parameter int WIDTH = 32
) (
    input  wire              src_clk,
    input  wire              src_rst,
    input  wire [WIDTH-1:0]  src_data,

    input  wire              dst_clk,
    input  wire              dst_rst,
    output logic [WIDTH-1:0] dst_data
);

    logic             req;
    logic             ack;
    logic [WIDTH-1:0] held;
    wire              req_seen;
    wire              ack_seen;

    // capture on each new request
    bvm_sync req_sync (.clk(src_clk), .rst(src_rst), .d(req), .q(req_seen));

    always_ff @(posedge src_clk or posedge src_rst)
        if (src_rst)
            ack <= 1'b0;
        else
            ack <= req_seen;

    // The snapshot register has no reset, so the destination never takes a
    // half-cleared value when the source is reset during a transfer.
    always_ff @(posedge src_clk)
        if (req_seen && !ack)
            held <= src_data;

    // Request snapshots back to back. While the source is in reset its
    // acknowledge stays low, and dst_data keeps the last snapshot.
    bvm_sync ack_sync (.clk(dst_clk), .rst(dst_rst), .d(ack), .q(ack_seen));

    always_ff @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) begin
            req      <= 1'b0;
            dst_data <= '0;
        end else if (!req && !ack_seen) begin
            req <= 1'b1;
        end else if (req && ack_seen) begin
            req      <= 1'b0;
            dst_data <= held;
        end

endmodule

`default_nettype wire
