// FT600 clock pause formal harness

`default_nettype none

module usb_pause_formal #(
    parameter int MIN_PAUSE  = 3,
    parameter int HOLD_BEATS = 16
) (
    input wire clk_usb,
    input wire pause,
    input wire slow,
    input wire txe_in_n,
    input wire rxf_in_n,
    input wire rx_pop_in,
    input wire tx_push_in,
    input wire tx_first_in,
    input wire cmd_open_in,
    input wire cmd_idle_in
);

    // Hold the board reset for three cycles
    logic [1:0] start = '0;
    logic       rst;

    always_ff @(posedge clk_usb)
        if (start != 2'd3) start <= start + 2'd1;

    assign rst = start != 2'd3;

    // Pause the FT600 clock
    //
    // The FT600 has one edge in every clk_usb cycle while it runs, and the
    // PLL keeps its lock and phase through a pause. A pause can start at any
    // cycle and last for good, but once it ends it must have lasted
    // MIN_PAUSE cycles.
    logic       running;
    logic [2:0] paused_for = '0;

    assign running = !pause;

    always_ff @(posedge clk_usb)
        if (running)                paused_for <= '0;
        else if (paused_for != 3'd7) paused_for <= paused_for + 3'd1;

    always_comb
        if (running && paused_for != 3'd0) assume (paused_for >= 3'(MIN_PAUSE));

    // Divide the FT600 clock and carry each toggle to a beat
    //
    // The divider's top bit toggles on every eighth FT600 edge, and the
    // synchronizer hands the toggle on 2 or 3 cycles later, chosen afresh for
    // each toggle.
    logic [2:0] divider;
    logic [2:0] toggle_delay, slow_delay;

    always_ff @(posedge clk_usb) begin
        if (rst) begin
            divider      <= '0;
            toggle_delay <= '0;
        end else begin
            if (running)
                divider <= divider + 3'd1;
            toggle_delay <= {toggle_delay[1:0], running && divider == 3'd7};
        end
        slow_delay <= {slow_delay[1:0], slow};
    end

    wire beat_raw = (toggle_delay[1] && !slow_delay[1]) || (toggle_delay[2] && slow_delay[2]);

    // Check the beat spacing and reset the link as the reset control does
    logic beat, clock_late, link_rst;

    bvm_usb_beat_check #(.HOLD_BEATS(HOLD_BEATS)) check (
        .clk_usb        (clk_usb),
        .rst_usb        (rst),
        .beat_raw       (beat_raw),
        .usb_clock_beat (beat),
        .usb_clock_late (clock_late)
    );

    logic link_request;

`ifdef BVM_PLANT_NO_LATE_RESET
    assign link_request = rst;
`else
    assign link_request = rst || clock_late;
`endif

    bvm_reset_sync link_sync (
        .clk     (clk_usb),
        .arst_in (link_request),
        .rst_out (link_rst)
    );

    // Prove each direction with the other one idle, which keeps the state small.
    // The turnaround rules need both directions, and the command sequencer's
    // hints to the pin engine then take any value.
`ifdef USB_TURN_RULES
    wire rxf_n    = rxf_in_n;
    wire push_in  = tx_push_in;
    wire cmd_open = cmd_open_in;
    wire cmd_idle = cmd_idle_in;
`elsif USB_CONFIRM_RX
    wire rxf_n    = rxf_in_n;
    wire push_in  = 1'b0;
    wire cmd_open = 1'b0;
    wire cmd_idle = 1'b1;
`else
    wire cmd_open = 1'b0;
    wire cmd_idle = 1'b1;
    wire rxf_n   = 1'b1;
    wire push_in = tx_push_in;
`endif

    // Freeze the FT600 outputs while its clock is paused. TXE# stays high for
    // at least two edges once it rises, as the pin engine assumes of the FT600.
    logic ft_txe_n = 1'b1, ft_rxf_n = 1'b1, ft_txe_last_n = 1'b1;

    always_ff @(posedge clk_usb)
        if (running) begin
            ft_txe_n      <= txe_in_n;
            ft_txe_last_n <= ft_txe_n;
            ft_rxf_n      <= rxf_n;
        end

    always_comb
        if (ft_txe_n && !ft_txe_last_n) assume (txe_in_n);

    // Design under proof, reset by the link reset as in the bridge
    logic rx_valid, tx_room, tx_first_taken;
    logic in_flight = 1'b0;
    logic [15:0] data_oe;
    logic        wr_n, rd_n, oe_n;
    wire  tx_push  = push_in && tx_room && !link_rst;
    wire  tx_first = tx_first_in && !in_flight;

    bvm_usb_pins pins (
        .clk_usb        (clk_usb),
        .rst_usb        (link_rst),
        .rst_pins       (link_rst),
        .clock_beat     (beat),
        .usb_data_i     (16'd0),
        .usb_data_o     (),
        .usb_data_oe    (data_oe),
        .usb_be_o       (),
        .usb_be_oe      (),
        .usb_txe_n      (ft_txe_n),
        .usb_rxf_n      (ft_rxf_n),
        .usb_wr_n       (wr_n),
        .usb_rd_n       (rd_n),
        .usb_oe_n       (oe_n),
        .usb_reset_n    (),
        .rx_valid       (rx_valid),
        .rx_word        (),
        .rx_pop         (rx_pop_in && rx_valid && !link_rst),
        .cmd_open       (cmd_open),
        .cmd_idle       (cmd_idle),
        .tx_room        (tx_room),
        .tx_push        (tx_push),
        .tx_word        (16'd0),
        .tx_first       (tx_first),
        .tx_first_taken (tx_first_taken)
    );

    // Send the next first word only after the last one was confirmed, as the bridge does
    always_ff @(posedge clk_usb)
        if (link_rst)                 in_flight <= 1'b0;
        else if (tx_push && tx_first) in_flight <= 1'b1;
        else if (tx_first_taken)      in_flight <= 1'b0;

    // Mark the words moved in a paused cycle
    //
    // A word that the pins take in a cycle without an FT600 edge is a copy of
    // a frozen word, or one that the frozen TXE# only appears to take. The
    // first such received word is kept, because the receive pointers only
    // move forward, and only one first word is ever waiting.
    logic       copy_held, first_copy;
    logic [4:0] copy_ptr;

    wire       first_accept = pins.tx_accepted && pins.first_last;
    wire [4:0] sampled      = pins.rx_wr_ptr + 5'(pins.rx_push);

    always_ff @(posedge clk_usb)
        if (link_rst) begin
            copy_held  <= 1'b0;
            copy_ptr   <= '0;
            first_copy <= 1'b0;
        end else begin
            if (pins.rx_push && !running && !copy_held) begin
                copy_held <= 1'b1;
                copy_ptr  <= pins.rx_wr_ptr;
            end
            if (first_accept && !running)
                first_copy <= 1'b1;
        end

    // Follow RXF# as the pins sample it, from the end of each link reset
    logic rxf_sampled_n, rxf_seen_high;

    always_ff @(posedge clk_usb) begin
        rxf_sampled_n <= ft_rxf_n;
        if (link_rst)           rxf_seen_high <= 1'b0;
        else if (rxf_sampled_n) rxf_seen_high <= 1'b1;
    end

`ifdef USB_TURN_RULES
    // Check the turnaround against the FT600's view of OE#
    //
    // The FT600 drives usb_data in the cycle after an edge that saw OE# low
    // and releases it only in the cycle after an edge that saw OE# high, and
    // it takes a word on an edge that sees RD# low only if its edge before
    // saw OE# low. An edge comes at the end of every cycle in which its clock
    // runs. The FT600 is taken to have driven the bus before the first edge.
    logic ft_oe_last_n = 1'b0, ft_oe_before_n = 1'b0;

    always_ff @(posedge clk_usb)
        if (running) begin
            ft_oe_before_n <= ft_oe_last_n;
            ft_oe_last_n   <= oe_n;
        end

    always_comb
        if (!rst) begin
            assert (data_oe == '0 || (ft_oe_last_n && ft_oe_before_n));
            assert (rd_n || (!oe_n && !ft_oe_last_n));
        end

    // Show both turnarounds made
    logic wrote_once, read_once;

    always_ff @(posedge clk_usb)
        if (rst) begin
            wrote_once <= 1'b0;
            read_once  <= 1'b0;
        end else begin
            if (!wr_n && running && !ft_txe_n) wrote_once <= 1'b1;
            if (!rd_n && running && !ft_rxf_n) read_once  <= 1'b1;
        end

    always_comb
        if (!rst) begin
            cover (read_once && !wr_n && running && !ft_txe_n);
            cover (wrote_once && !rd_n && running && !ft_rxf_n);
        end
`elsif USB_BEAT_RULES
    // Check the beat check against its stated rules
    //
    // The flag rises in the cycle after the ninth without a beat and only
    // then, falls after HOLD_BEATS beats in a row that came in time (a gap of
    // 9 cycles or less), and no beat is passed on while it is up.
    logic [3:0] quiet;
    logic [4:0] in_time;
    logic       late_last;

    always_ff @(posedge clk_usb)
        if (rst) begin
            quiet     <= '0;
            in_time   <= '0;
            late_last <= 1'b1;
        end else begin
            late_last <= clock_late;
            if (beat_raw)           quiet <= '0;
            else if (quiet != 4'd15) quiet <= quiet + 4'd1;
            if (beat_raw && quiet <= 4'd8 && in_time != 5'd31)
                in_time <= in_time + 5'd1;
            else if (beat_raw || quiet >= 4'd8)
                in_time <= '0;
        end

    always_comb
        if (!rst) begin
            assert (quiet < 4'd9 || clock_late);
            assert (late_last || !clock_late || quiet >= 4'd9);
            assert (!late_last || clock_late || in_time >= 5'(HOLD_BEATS));
            assert (in_time < 5'(HOLD_BEATS) || !clock_late);
            assert (!beat || (beat_raw && !clock_late));
        end
`else
    // Check that no copy counts and that the drain holds
    always_comb
        if (!rst) begin
            assert (!copy_held || 5'(sampled - pins.rx_sure_ptr) >= 5'(sampled - copy_ptr));
            assert (!first_copy || !tx_first_taken);
            assert (!pins.rx_push || rxf_seen_high);
        end
`endif

    // Show a pause caught and the link counting again
    logic link_up_once, caught_copy;
    logic [1:0] counted_after;

    always_ff @(posedge clk_usb)
        if (rst) begin
            link_up_once  <= 1'b0;
            caught_copy   <= 1'b0;
            counted_after <= '0;
        end else begin
            if (!link_rst)
                link_up_once <= 1'b1;
            if (clock_late && (copy_held || first_copy))
                caught_copy <= 1'b1;
            if (caught_copy && !link_rst && tx_first_taken && counted_after != 2'd3)
                counted_after <= counted_after + 2'd1;
        end

`ifndef USB_TURN_RULES
    always_comb
        if (!rst) begin
`ifdef USB_CONFIRM_RX
            cover (link_up_once && clock_late && copy_held);
            cover (caught_copy && !link_rst && pins.rx_sure_ptr == 5'd2);
`else
            cover (link_up_once && clock_late && first_copy);
            cover (caught_copy && counted_after == 2'd1);
`endif
        end
`endif

endmodule

`default_nettype wire
