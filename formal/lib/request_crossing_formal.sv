// Request crossing formal harness

`default_nettype none

module request_crossing_formal (
    input wire       src_clk,
    input wire       dst_clk,
    input wire       src_arst,
    input wire       dst_arst,
    input wire       send_in,
    input wire [1:0] data_in
);

    // Hold both sides in reset as a board reset would, until each clock has
    // had four edges after the other had its first four. The unreset
    // synchronizers and their jitter flops then carry the reset state.
    logic [2:0] src_edges = 3'd0;
    logic [2:0] dst_edges = 3'd0;

    always_ff @(posedge src_clk)
        if (src_edges < 3'd4 || src_edges != 3'd7 && dst_edges >= 3'd4)
            src_edges <= src_edges + 1'b1;

    always_ff @(posedge dst_clk)
        if (dst_edges < 3'd4 || dst_edges != 3'd7 && src_edges >= 3'd4)
            dst_edges <= dst_edges + 1'b1;

    wire start = src_edges != 3'd7 || dst_edges != 3'd7;

    // A side is reset again only after its previous exchange has finished,
    // as the FIFO requires. Resets of the two sides may overlap in any order.
    logic src_allow;
    logic dst_allow;

    always_ff @(posedge src_clk)
        src_allow <= (src_arst && src_allow) || (!fifo.rd_req && !fifo.rd_echo);

    always_ff @(posedge dst_clk)
        dst_allow <= (dst_arst && dst_allow) || (!fifo.wr_req && !fifo.wr_echo);

    wire src_rst;
    wire dst_rst;

    bvm_reset_sync src_reset (.clk(src_clk), .arst_in(start || src_arst && src_allow), .rst_out(src_rst));
    bvm_reset_sync dst_reset (.clk(dst_clk), .arst_in(start || dst_arst && dst_allow), .rst_out(dst_rst));

    // read-back FIFO, written in the destination clock
    wire src_open;
    wire dst_open;

    bvm_async_fifo #(.WIDTH(1), .DEPTH_LOG2(2)) fifo (
        .wr_clk            (dst_clk),
        .wr_rst            (dst_rst),
        .wr_flush_req      (1'b0),
        .wr_valid          (1'b0),
        .wr_ready          (),
        .wr_data           (1'b0),
        .wr_level          (),
        .wr_other_in_reset (),
        .wr_open           (dst_open),
        .rd_clk            (src_clk),
        .rd_rst            (src_rst),
        .rd_flush_req      (1'b0),
        .rd_valid          (),
        .rd_ready          (1'b0),
        .rd_data           (),
        .rd_level          (),
        .rd_other_in_reset (),
        .rd_open           (src_open)
    );

    wire       dst_valid;
    wire [1:0] dst_data;

    bvm_request_crossing #(.WIDTH(2)) crossing (
        .src_clk   (src_clk),
        .src_rst   (src_rst),
        .src_open  (src_open),
        .src_send  (send_in),
        .src_data  (data_in),
        .dst_clk   (dst_clk),
        .dst_rst   (dst_rst),
        .dst_open  (dst_open),
        .dst_valid (dst_valid),
        .dst_data  (dst_data)
    );

    // The monitor below samples every solver step. The flow turns the flops
    // clocked by step into flops of the global formal clock.
    wire step;

    logic       started = 1'b0;
    logic       src_clk_last;
    logic       dst_clk_last;
    logic       send_last;
    logic       src_open_last;
    logic [1:0] data_last;
    logic [1:0] held_last;
    logic [1:0] taken_last;

    always_ff @(posedge step) begin
        started       <= 1'b1;
        src_clk_last  <= src_clk;
        dst_clk_last  <= dst_clk;
        send_last     <= send_in;
        src_open_last <= src_open;
        data_last     <= data_in;
        held_last     <= crossing.held;
        taken_last    <= dst_data;
    end

    // A flop takes its inputs of the step before its clock edge, so a send
    // is taken at a source edge after a step with send_in and src_open.
    wire src_rise  = started && src_clk && !src_clk_last;
    wire dst_rise  = started && dst_clk && !dst_clk_last;
    wire sent      = src_rise && send_last && src_open_last && !src_rst;
    wire delivered = dst_rise && dst_valid;

    // A request is lost once the destination is in an exchange of its own
    // or has seen the request of the source's exchange. Until then it may
    // still be taken after a source reset.
    wire lost = dst_rst || fifo.wr_req || fifo.wr_ack;

    // A send must be delivered unless a reset follows it or the destination
    // has already started an exchange of its own that the source has not
    // seen yet. A destination that is only finishing the source's exchange
    // must take it.
    wire must_deliver = sent && !fifo.wr_req && !dst_rst;
    wire reset_seen   = src_rst || dst_rst;

    // With BVM_FORMAL_CLOCK_RATIO, keep the source clock slower than the destination clock, but by less
    // than half, as clk_usb (10 ns) is against clk_sdram (7.5 ns) with 5%
    // drift each: a destination edge comes strictly between every two source
    // edges, and no more than two destination edges fall in the closed
    // interval from one source edge to the next.
    logic       src_seen = 1'b0;
    logic       dst_with_src;
    logic [1:0] dst_after_src;

    always_ff @(posedge step)
        if (src_rise) begin
            src_seen      <= 1'b1;
            dst_with_src  <= dst_rise;
            dst_after_src <= 2'd0;
        end else if (dst_rise && dst_after_src != 2'd3) begin
            dst_after_src <= dst_after_src + 1'b1;
        end

`ifdef BVM_FORMAL_CLOCK_RATIO
    always_comb
        if (src_rise && src_seen)
            assume (dst_after_src != 2'd0 && 3'(dst_with_src) + 3'(dst_after_src) + 3'(dst_rise) <= 3'd2);
`endif

    // request state
    logic       pending = 1'b0;
    logic       live = 1'b0;
    logic       may_send = 1'b1;
    logic [1:0] sent_data;
    logic [2:0] age;
    logic [2:0] held_age = 3'd0;

    // The bridge sends only while open and after the previous request was
    // delivered or cleared by a reset exchange
    always_comb
        if (send_in)
            assume (src_open && may_send && !sent);

    always_ff @(posedge step) begin
        if (sent) begin
            sent_data <= data_last;
            age       <= 3'd0;
        end else if (dst_rise && age != 3'd7) begin
            age <= age + 1'b1;
        end
        pending  <= (pending || sent) && !delivered && !lost;
        live     <= (live || must_deliver) && !delivered && !reset_seen;
        may_send <= (may_send && !sent) || delivered || !src_open;
        if (crossing.held != held_last)
            held_age <= 3'd0;
        else if (dst_rise && held_age != 3'd7)
            held_age <= held_age + 1'b1;
    end

    always_comb begin
        // no request without a send, none twice, none once it is lost
        if (delivered)
            assert (pending);

        // the fields that were sent, kept until the next request
        if (delivered)
            assert (dst_data == sent_data);
        if (started && !delivered && !dst_rst)
            assert (dst_data == taken_last);

        // held fields stable from the send until they are taken, and for at
        // least four destination cycles before that
        if (pending && !sent)
            assert (crossing.held == held_last);
        if (delivered)
            assert (held_age >= 3'd4);

        // Deliver by the sixth destination edge after the send. The sixth
        // allows for the jitter of the toggle's synchronizer.
        if (live && !reset_seen && dst_rise && age == 3'd5)
            assert (dst_valid);
    end

    // reach a delivery after a reset of each side
    logic src_was_open = 1'b0;
    logic dst_was_open = 1'b0;
    logic src_again = 1'b0;
    logic dst_again = 1'b0;

    always_ff @(posedge step) begin
        src_was_open <= src_was_open || src_open;
        dst_was_open <= dst_was_open || dst_open;
        src_again    <= src_again || src_was_open && src_rst;
        dst_again    <= dst_again || dst_was_open && dst_rst;
    end

    always_comb begin
        cover (delivered);
        cover (delivered && src_again);
        cover (delivered && dst_again);
    end

endmodule

`default_nettype wire
