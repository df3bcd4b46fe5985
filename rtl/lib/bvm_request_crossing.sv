// Request crossing with held fields

`default_nettype none

module bvm_request_crossing #(
    parameter int WIDTH = 55
) (
    input  wire              src_clk,
    input  wire              src_rst,
    input  wire              src_open,
    input  wire              src_send,
    input  wire [WIDTH-1:0]  src_data,

    input  wire              dst_clk,
    input  wire              dst_rst,
    input  wire              dst_open,
    output logic             dst_valid,
    output logic [WIDTH-1:0] dst_data
);

    // Flip the toggle on a send. Only the source's own reset clears it. The
    // destination copies the toggle for as long as either side's exchange
    // runs, so the two ends agree when the exchange has ended, whatever the
    // ratio of the two clocks. Clearing the toggle again on a closed source
    // would put a late edge in flight when clk_usb runs faster than clk_sdram.
    logic toggle;

    always_ff @(posedge src_clk or posedge src_rst)
        if (src_rst)
            toggle <= 1'b0;
        else if (src_send && src_open)
            toggle <= !toggle;

    // The held fields have no reset, so that a source reset cannot change
    // them while the destination may still sample a request in flight.
    logic [WIDTH-1:0] held;

    always_ff @(posedge src_clk)
        if (src_send && src_open)
            held <= src_data;

    // synchronize the toggle
    wire toggle_seen;

    bvm_sync toggle_sync (.clk(dst_clk), .rst(1'b0), .d(toggle), .q(toggle_seen));

    // Delay the toggle by two more registers. The open flag comes from the
    // FIFO's own synchronizer and one register, so a reset exchange always
    // closes the destination before the toggle that the reset cleared can
    // arrive, even when the two synchronizers resolve a cycle apart.
    logic [1:0] toggle_delay;
    logic       mirror;

`ifdef BVM_PLANT_REQUEST_NO_DELAY
    wire toggle_late = toggle_seen;
`elsif BVM_PLANT_REQUEST_ONE_DELAY
    wire toggle_late = toggle_delay[0];
`else
    wire toggle_late = toggle_delay[1];
`endif

    always_ff @(posedge dst_clk)
        toggle_delay <= {toggle_delay[0], toggle_seen};

    wire take = dst_open && toggle_late != mirror;

    // The mirror follows the delayed toggle in every cycle, so an edge that
    // arrives while the destination is closed or in reset is dropped.
    always_ff @(posedge dst_clk)
`ifdef BVM_PLANT_REQUEST_NO_COPY
        if (take)
`endif
            mirror <= toggle_late;

    // take the held fields
    always_ff @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) begin
            dst_valid <= 1'b0;
            dst_data  <= '0;
        end else begin
            dst_valid <= take;
            if (take)
                dst_data <= held;
        end

endmodule

`default_nettype wire
