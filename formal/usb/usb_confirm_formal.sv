// FT600 word confirmation formal harness

`default_nettype none

module usb_confirm_formal (
    input wire clk_usb,
    input wire stop,
    input wire late,
    input wire txe_in_n,
    input wire rxf_in_n,
    input wire rx_pop_in,
    input wire tx_push_in,
    input wire tx_first_in
);

    // Model the FT600 clock in clk_usb cycles
    //
    // The FT600 clock and clk_usb have one frequency, so the FT600 has one
    // edge in every clk_usb cycle until it stops for good. The monitor's
    // divider toggles its top bit on every eighth FT600 edge, and the beat
    // reaches the pins 2 or 3 cycles later, as the synchronizer's first stage
    // takes the toggle on the next clk_usb edge or, at an unlucky phase or
    // after metastability, on the one after.
    logic [1:0] start = '0;
    logic       rst;

    always_ff @(posedge clk_usb)
        if (start != 2'd3) start <= start + 2'd1;

    assign rst = start != 2'd3;

    logic       stopped = 1'b0;
    logic [2:0] divider;
    logic [2:0] toggle_delay, late_delay;
    logic       running;

    assign running = !stopped && !stop;

    always_ff @(posedge clk_usb) begin
        stopped <= stopped || stop;
        if (rst) begin
            divider      <= '0;
            toggle_delay <= '0;
        end else begin
            if (running)
                divider <= divider + 3'd1;
            toggle_delay <= {toggle_delay[1:0], running && divider == 3'd7};
        end
        late_delay <= {late_delay[1:0], late};
    end

    wire beat = (toggle_delay[1] && !late_delay[1]) || (toggle_delay[2] && late_delay[2]);

    // Prove each direction with the other one idle, which keeps the state small
`ifdef USB_CONFIRM_RX
    wire rxf_n   = rxf_in_n;
    wire push_in = 1'b0;
`else
    wire rxf_n   = 1'b1;
    wire push_in = tx_push_in;
`endif

    // Freeze the FT600 outputs when its clock stops. TXE# stays high for at
    // least two edges once it rises, as the pin engine assumes of the FT600.
    logic ft_txe_n = 1'b1, ft_rxf_n = 1'b1, ft_txe_last_n = 1'b1;

    always_ff @(posedge clk_usb)
        if (running) begin
            ft_txe_n      <= txe_in_n;
            ft_txe_last_n <= ft_txe_n;
            ft_rxf_n      <= rxf_n;
        end

    always_comb
        if (ft_txe_n && !ft_txe_last_n) assume (txe_in_n);

    // Design under proof
    logic rx_valid, tx_room, tx_first_taken;
    logic in_flight = 1'b0;
    wire  tx_push  = push_in && tx_room && !rst;
    wire  tx_first = tx_first_in && !in_flight;

    bvm_usb_pins pins (
        .clk_usb        (clk_usb),
        .rst_usb        (rst),
        .rst_pins       (rst),
        .clock_beat     (beat),
        .usb_data_i     (16'd0),
        .usb_data_o     (),
        .usb_data_oe    (),
        .usb_be_o       (),
        .usb_be_oe      (),
        .usb_txe_n      (ft_txe_n),
        .usb_rxf_n      (ft_rxf_n),
        .usb_wr_n       (),
        .usb_rd_n       (),
        .usb_oe_n       (),
        .usb_reset_n    (),
        .rx_valid       (rx_valid),
        .rx_word        (),
        .rx_pop         (rx_pop_in && rx_valid && !rst),
        .tx_room        (tx_room),
        .tx_push        (tx_push),
        .tx_word        (16'd0),
        .tx_first       (tx_first),
        .tx_first_taken (tx_first_taken)
    );

    // Send the next first word only after the last one was confirmed, as the bridge does
    always_ff @(posedge clk_usb)
        if (rst)                      in_flight <= 1'b0;
        else if (tx_push && tx_first) in_flight <= 1'b1;
        else if (tx_first_taken)      in_flight <= 1'b0;

    // Follow the words that an FT600 edge has followed
    //
    // A word that the pins sampled on the clk_usb edge that opened this cycle
    // is real if the FT600 has an edge in this cycle. Only one first word is
    // ever waiting, so one flag follows it.
    logic [4:0] real_received;
    logic       first_unreal;
    logic [1:0] first_accepted, first_confirmed;

    wire       first_accept = pins.tx_accepted && pins.first_last;
    wire [4:0] sampled      = pins.rx_wr_ptr + 5'(pins.rx_push);

    always_ff @(posedge clk_usb)
        if (rst) begin
            real_received   <= '0;
            first_unreal    <= 1'b0;
            first_accepted  <= '0;
            first_confirmed <= '0;
        end else begin
            if (running)
                real_received <= sampled;
            first_unreal <= running ? 1'b0 : first_unreal || first_accept;
            if (first_accept)   first_accepted  <= first_accepted + 2'd1;
            if (tx_first_taken) first_confirmed <= first_confirmed + 2'd1;
        end

    // Check that only real words count
    always_comb
        if (!rst) begin
            assert (5'(sampled - pins.rx_sure_ptr) >= 5'(sampled - real_received));
            assert (!tx_first_taken || !first_unreal);
        end

    // Give the unbounded proof its lemmas
    //
    // A toggle travels alone, because the next one is eight FT600 edges
    // behind. After a beat, the next one needs the clock to run again, and by
    // then every word sampled before that beat is real.
    logic ran_since_beat;

    always_ff @(posedge clk_usb)
        if (rst)         ran_since_beat <= 1'b1;
        else if (beat)   ran_since_beat <= 1'b0;
        else if (running) ran_since_beat <= 1'b1;

    wire beat_ahead = toggle_delay[0] || toggle_delay[1] || (toggle_delay[2] && late_delay[2]);

    always_comb
        if (!rst) begin
            assert ((toggle_delay & (toggle_delay - 3'd1)) == 3'd0);
            assert (!toggle_delay[0] || divider <= 3'd0);
            assert (!toggle_delay[1] || divider <= 3'd1);
            assert (!toggle_delay[2] || divider <= 3'd2);
            assert (ran_since_beat || !beat_ahead);
            assert (!ran_since_beat || 5'(sampled - pins.rx_beat_ptr) >= 5'(sampled - real_received));
            assert (5'(sampled - pins.rx_sure_ptr) >= 5'(sampled - pins.rx_beat_ptr));
            assert (5'(sampled - pins.rx_sure_ptr) <= 5'(sampled - pins.rx_rd_ptr));
            assert (5'(sampled - pins.rx_rd_ptr) <= 5'd17);
            assert (!first_unreal || stopped);
            assert (!pins.first_beat || pins.first_waiting);
            assert (!(first_unreal && pins.first_beat) || !beat_ahead);
        end

    // Show that words do count while the clock runs
    always_comb
        if (!rst) begin
`ifdef USB_CONFIRM_RX
            cover (!stopped && pins.rx_sure_ptr == 5'd3);
            cover (stopped && 5'(pins.rx_wr_ptr - pins.rx_sure_ptr) == 5'd8);
`else
            cover (!stopped && first_confirmed == 2'd2);
            cover (stopped && first_unreal && in_flight);
`endif
        end

endmodule

`default_nettype wire
