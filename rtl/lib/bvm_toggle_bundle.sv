// Quasi-static bundle crossing

`default_nettype none

module bvm_toggle_bundle #(
    parameter int WIDTH = 32
) (
    input  wire              src_clk,
    input  wire              src_rst,
    input  wire [WIDTH-1:0]  src_data,

    input  wire              dst_clk,
    input  wire              dst_rst,
    output logic [WIDTH-1:0] dst_data,
    output logic             dst_valid
);

    logic             req;
    logic             ack;
    logic             need;
    logic             resend;
    logic [WIDTH-1:0] held;
    wire              ack_low;
    wire              need_seen;
    wire              req_seen;

    // Synchronize the inverted acknowledge, so that a source leaving reset
    // reads "busy" until it has really seen the destination idle.
    bvm_sync ack_sync  (.clk(src_clk), .rst(src_rst), .d(!ack), .q(ack_low));
    bvm_sync need_sync (.clk(src_clk), .rst(src_rst), .d(need), .q(need_seen));

    wire idle    = !req && ack_low;
`ifdef BVM_PLANT_BUNDLE_NO_RESEND
    wire pending = resend || src_data != held;
`else
    wire pending = resend || need_seen || src_data != held;
`endif

    // send on change, after either reset, or when the destination asks
    always_ff @(posedge src_clk or posedge src_rst)
        if (src_rst) begin
            req    <= 1'b0;
            resend <= 1'b1;
        end else if (idle && pending) begin
            req    <= 1'b1;
            resend <= 1'b0;
        end else if (req && !ack_low) begin
            req <= 1'b0;
        end

    // The held value has no reset, so a source reset can never change it
    // while the destination samples it.
    always_ff @(posedge src_clk)
        if (idle && pending)
            held <= src_data;

    // destination side
    bvm_sync req_sync (.clk(dst_clk), .rst(dst_rst), .d(req), .q(req_seen));

    always_ff @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) begin
            ack       <= 1'b0;
            need      <= 1'b1;
            dst_data  <= '0;
            dst_valid <= 1'b0;
        end else begin
            ack <= req_seen;
            if (req_seen && !ack) begin
                dst_data  <= held;
                dst_valid <= 1'b1;
                need      <= 1'b0;
            end
        end

endmodule

`default_nettype wire
