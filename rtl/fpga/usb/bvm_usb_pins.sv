// USB pin-side bus engine

`default_nettype none

module bvm_usb_pins (
    input  wire logic        clk_usb,
    input  wire logic        rst_usb,
    input  wire logic        rst_pins,
    input  wire logic        clock_beat,

    input  wire logic [15:0] usb_data_i,
    output logic      [15:0] usb_data_o,
    output logic      [15:0] usb_data_oe,
    output logic      [1:0]  usb_be_o,
    output logic      [1:0]  usb_be_oe,
    input  wire logic        usb_txe_n,
    input  wire logic        usb_rxf_n,
    output logic             usb_wr_n,
    output logic             usb_rd_n,
    output logic             usb_oe_n,
    output logic             usb_reset_n,

    output logic             rx_valid,
    output logic      [15:0] rx_word,
    input  wire logic        rx_pop,
    input  wire logic        rx_flush = 1'b0,
    input  wire logic        cmd_open = 1'b0,
    input  wire logic        cmd_idle = 1'b1,

    output logic             tx_room,
    input  wire logic        tx_push,
    input  wire logic [15:0] tx_word,
    input  wire logic        tx_first,
    output logic             tx_first_taken,
    output logic             tx_stuck
);

    localparam int DEPTH_LOG2 = 4;
    localparam int DEPTH      = 1 << DEPTH_LOG2;

    // Stop reading at 11 words. The room flag is one cycle old when RD# is
    // decided, and up to three more words arrive after RD# is released.
    localparam int RX_LIMIT   = DEPTH - 5;

    // Keep one slot spare, because the room flag does not see this cycle's push
    localparam int TX_LIMIT   = DEPTH - 1;

    // Register the pins in their I/O cells

    logic [15:0] data_in;
    logic        txe_in_n;
    logic        rxf_in_n;

    bvm_io_in_reg #(.WIDTH(18)) pins_in (
        .clk (clk_usb),
        .pad ({usb_data_i, usb_txe_n, usb_rxf_n}),
        .q   ({data_in, txe_in_n, rxf_in_n})
    );

    logic        wr_n_next, rd_n_next, oe_n_next, drive_next;
    logic [15:0] data_next;

    // Keep RESET# high even in reset. clk_usb comes from the FT600, so
    // resetting it would stop the clock that this logic runs on.
    bvm_io_out_reg #(.WIDTH(4), .RESET_VALUE(4'b1111)) pins_control (
        .clk (clk_usb),
        .rst (rst_pins),
        .d   ({wr_n_next, rd_n_next, oe_n_next, 1'b1}),
        .pad ({usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n})
    );

    bvm_io_out_reg #(.WIDTH(18)) pins_data (
        .clk (clk_usb),
        .rst (rst_pins),
        .d   ({2'b11, data_next}),
        .pad ({usb_be_o, usb_data_o})
    );

    bvm_io_oe_reg #(.WIDTH(18)) pins_enable (
        .clk    (clk_usb),
        .rst    (rst_pins),
        .oe     (drive_next),
        .pad_oe ({usb_be_oe, usb_data_oe})
    );

    // Keep fabric copies of the strobes
    logic wr_n_pin, rd_n_pin;
    logic wr_n_last, rd_n_last;

    always_ff @(posedge clk_usb) begin
        if (rst_usb) begin
            wr_n_pin  <= 1'b1;
            rd_n_pin  <= 1'b1;
            wr_n_last <= 1'b1;
            rd_n_last <= 1'b1;
        end else begin
            wr_n_pin  <= wr_n_next;
            rd_n_pin  <= rd_n_next;
            wr_n_last <= wr_n_pin;
            rd_n_last <= rd_n_pin;
        end
    end

    // Confirm the words moved at the pins
    //
    // clk_usb comes from the USB PLL, which runs on for a while after the
    // FT600 stops its clock, and the frozen TXE# and RXF# then look like a bus
    // that takes and gives a word in every cycle. A word therefore counts only
    // once a beat of the FT600 clock has been seen after it. A beat is 8 FT600
    // cycles after the one before and reaches clk_usb at most 4 cycles late,
    // so the second beat after a word proves an FT600 edge after that word.

    // Buffer received words

    logic [15:0]           rx_mem [DEPTH];
    logic [DEPTH_LOG2:0]   rx_wr_ptr, rx_rd_ptr, rx_rd_next;
    logic [DEPTH_LOG2:0]   rx_beat_ptr, rx_sure_ptr;
    logic [DEPTH_LOG2:0]   rx_level;
    logic                  rx_push, rx_room;

    // Discard what a reset cut
    //
    // A link or board reset can cut a command that the FT600 has only partly
    // given. The rest of it stays in the FT600 and would read as a new
    // command, so after a reset the pins read and drop words until they have
    // seen RXF# high, which means that the FT600 has no word left. A flush
    // from the command sequencer empties the receive buffer and starts the
    // same drop, while the transmit side runs on.
    logic rx_drain;
    logic rx_clear;

    assign rx_clear = rst_usb || rx_flush;

    always_ff @(posedge clk_usb) begin
        if (rx_clear)
            rx_drain <= 1'b1;
        else if (rxf_in_n)
            rx_drain <= 1'b0;
    end

    // A word sampled at the last edge was taken from the FT600 if RD# was low
    // on that edge and RXF# was still low
`ifdef BVM_PLANT_NO_DRAIN
    assign rx_push    = !rd_n_last && !rxf_in_n;
`else
    assign rx_push    = !rd_n_last && !rxf_in_n && !rx_drain;
`endif
    assign rx_level   = rx_wr_ptr - rx_rd_ptr;
    assign rx_word    = rx_mem[rx_rd_ptr[DEPTH_LOG2-1:0]];

    always_ff @(posedge clk_usb) begin
        if (rx_push)
            rx_mem[rx_wr_ptr[DEPTH_LOG2-1:0]] <= data_in;
    end

    // Register the level decisions. rx_valid shows confirmed words only and
    // ignores this cycle's confirmation, so it can only be late. rx_room is
    // one cycle old, which RX_LIMIT allows for.
    always_ff @(posedge clk_usb) begin
        if (rx_clear) begin
            rx_wr_ptr   <= '0;
            rx_rd_ptr   <= '0;
            rx_rd_next  <= (DEPTH_LOG2 + 1)'(1);
            rx_beat_ptr <= '0;
            rx_sure_ptr <= '0;
            rx_valid    <= 1'b0;
            rx_room     <= 1'b0;
        end else begin
            if (rx_push) rx_wr_ptr <= rx_wr_ptr + 1'b1;
            if (rx_pop) begin
                rx_rd_ptr  <= rx_rd_next;
                rx_rd_next <= rx_rd_next + 1'b1;
            end
            if (clock_beat) begin
                rx_beat_ptr <= rx_wr_ptr;
`ifdef BVM_PLANT_RX_ONE_BEAT
                rx_sure_ptr <= rx_wr_ptr;
`else
                rx_sure_ptr <= rx_beat_ptr;
`endif
            end
            rx_valid <= rx_pop ? rx_sure_ptr != rx_rd_next : rx_sure_ptr != rx_rd_ptr;
            rx_room  <= rx_level < (DEPTH_LOG2 + 1)'(RX_LIMIT);
        end
    end

    // Buffer response words
    //
    // A word stays in the FIFO until the FT600 has taken it. send_ptr runs
    // ahead of commit_ptr by the words still in the pin pipeline, and falls
    // back to commit_ptr when a word is refused.

    logic [16:0]           tx_mem [DEPTH];
    logic [DEPTH_LOG2:0]   tx_wr_ptr, tx_wr_last, tx_send_ptr, tx_commit_ptr, tx_send_next;
    logic                  tx_unsent, unsent_if_ready, unsent_if_busy;
    logic                  tx_present, tx_accepted, tx_refused;
    logic                  write_mode, read_mode, oe_mode;

    assign tx_send_next = tx_send_ptr + 1'b1;
    assign tx_accepted  = !wr_n_last && !txe_in_n;
    assign tx_refused   = !wr_n_last && txe_in_n;
    assign tx_present   = write_mode && tx_unsent && !txe_in_n;

    always_ff @(posedge clk_usb) begin
        if (tx_push)
            tx_mem[tx_wr_ptr[DEPTH_LOG2-1:0]] <= {tx_first, tx_word};
    end

    logic first_next, first_pin, first_last;

    assign {first_next, data_next} = tx_mem[tx_send_ptr[DEPTH_LOG2-1:0]];

    // Follow the marked word through the pins beside WR#
    always_ff @(posedge clk_usb) begin
        if (rst_usb) begin
            first_pin  <= 1'b0;
            first_last <= 1'b0;
        end else begin
            first_pin  <= first_next;
            first_last <= first_pin;
        end
    end

    // Confirm a marked word that the FT600 took. Only one is ever waiting,
    // because the bridge sends the next record's first word only after it has
    // heard of this one.
    logic first_waiting, first_beat;

    always_ff @(posedge clk_usb) begin
        if (rst_usb) begin
            first_waiting <= 1'b0;
            first_beat    <= 1'b0;
        end else if (tx_first_taken) begin
            first_waiting <= 1'b0;
            first_beat    <= 1'b0;
        end else begin
            if (tx_accepted && first_last)
                first_waiting <= 1'b1;
            if (clock_beat)
                first_beat <= first_waiting;
        end
    end

`ifdef BVM_PLANT_TX_ONE_BEAT
    assign tx_first_taken = clock_beat && (first_beat || first_waiting);
`else
    assign tx_first_taken = clock_beat && first_beat;
`endif

    // Work out the next unsent flag for either TXE# level, so that the late
    // TXE# input only selects between two results. tx_wr_ptr is compared one
    // cycle old, which delays a new word by one cycle, and tx_wr_last
    // (tx_wr_ptr - 1) keeps an incrementer out of the compare.
    assign unsent_if_ready = (write_mode && tx_unsent) ? tx_wr_last != tx_send_ptr
                                                       : tx_wr_ptr != tx_send_ptr;
    assign unsent_if_busy  = !wr_n_last ? tx_wr_ptr != tx_commit_ptr
                                        : tx_wr_ptr != tx_send_ptr;

    always_ff @(posedge clk_usb) begin
        if (rst_usb) begin
            tx_wr_ptr     <= '0;
            tx_wr_last    <= '1;
            tx_send_ptr   <= '0;
            tx_commit_ptr <= '0;
            tx_unsent     <= 1'b0;
            tx_room       <= 1'b0;
        end else begin
            if (tx_push) begin
                tx_wr_ptr  <= tx_wr_ptr + 1'b1;
                tx_wr_last <= tx_wr_ptr;
            end

            if (tx_accepted)
                tx_commit_ptr <= tx_commit_ptr + 1'b1;

            if (tx_refused)
                tx_send_ptr <= tx_commit_ptr;
            else if (tx_present)
                tx_send_ptr <= tx_send_next;

            tx_unsent <= txe_in_n ? unsent_if_busy : unsent_if_ready;
            tx_room   <= tx_wr_ptr - tx_commit_ptr < (DEPTH_LOG2 + 1)'(TX_LIMIT);
        end
    end

    // Flag a cycle in which words wait and the FT600 took none, for the
    // bridge's wait bound
    always_ff @(posedge clk_usb) begin
        if (rst_usb)
            tx_stuck <= 1'b0;
        else
            tx_stuck <= tx_wr_ptr != tx_commit_ptr && !tx_accepted;
    end

    // Prove that the FT600 has seen each change of OE#
    //
    // The FT600 drives usb_data from the cycle after an edge of its own clock
    // that saw OE# low, and releases it only in the cycle after an edge that
    // saw OE# high. While the FT600 clock stops and the PLL runs on, those
    // edges do not come, so a turnaround counted in clk_usb cycles could drive
    // usb_data against the FT600, or give RD# before the FT600 has seen OE#
    // low. The engine therefore waits for two beats after OE# changes at the
    // pin. The first beat may come from a divider step before the change, but
    // the second comes from a step 8 FT600 cycles later, and a beat reaches
    // clk_usb at most 4 cycles late, so at least 5 FT600 edges followed the
    // change. A beat in the cycle of the change does not count.
    logic       oe_n_pin;
    logic [1:0] oe_beats;
    logic       oe_low_seen, oe_high_seen;

    always_ff @(posedge clk_usb) begin
        if (rst_usb) begin
            oe_n_pin <= 1'b1;
            oe_beats <= 2'd0;
        end else begin
            oe_n_pin <= oe_n_next;
`ifdef BVM_PLANT_TURN_IN_CYCLES
            oe_beats <= 2'd2;
`else
            if (oe_n_next != oe_n_pin)
                oe_beats <= 2'd0;
            else if (clock_beat && !oe_beats[1])
                oe_beats <= oe_beats + 2'd1;
`endif
        end
    end

    assign oe_low_seen  = oe_beats[1] && !oe_n_pin;
    assign oe_high_seen = oe_beats[1] && oe_n_pin;

    // Count how long TXE# and RXF# have stayed high
    //
    // A turnaround takes 10 to 17 cycles each way, so the engine turns only
    // on conditions that last, never on a single-cycle TXE# stall or RXF#
    // gap. With words still to send, it stops writing to read only while the
    // command sequencer reads the rest of a started command (cmd_open) and
    // RXF# has not stayed high for LONG_CYCLES, or while the sequencer waits
    // for a new command (cmd_idle) and TXE# has stayed high that long. While
    // the sequencer waits for transmit room, reading could not help it.
    localparam int LONG_CYCLES = 16;

    logic [4:0] txe_high_cycles, rxf_high_cycles;
    logic       txe_long, rxf_long;

    always_ff @(posedge clk_usb) begin
        if (rst_usb) begin
            txe_high_cycles <= '0;
            rxf_high_cycles <= '0;
            txe_long        <= 1'b0;
            rxf_long        <= 1'b0;
        end else begin
            if (!txe_in_n)
                txe_high_cycles <= '0;
            else if (!txe_long)
                txe_high_cycles <= txe_high_cycles + 5'd1;
            if (!rxf_in_n)
                rxf_high_cycles <= '0;
            else if (!rxf_long)
                rxf_high_cycles <= rxf_high_cycles + 5'd1;
            txe_long <= txe_in_n && (txe_long || txe_high_cycles == 5'(LONG_CYCLES - 1));
            rxf_long <= rxf_in_n && (rxf_long || rxf_high_cycles == 5'(LONG_CYCLES - 1));
        end
    end

    // Choose the bus direction
    //
    // The strobes follow the registered mode and the sampled TXE# and RXF#
    // only, so every pin decision is one LUT deep. A mode change therefore
    // reaches the pins one cycle after it is decided. Each mode has its own
    // flop to keep the next-state logic shallow.
    //
    // Reading comes first while the command sequencer reads a started
    // command and RXF# has not stayed high long. Otherwise words to send come
    // first, unless the sequencer waits for a new command and TXE# has stayed
    // high long. To write, the
    // bus waits in idle, OE# high, until the FT600 has seen OE# high. It
    // leaves writing once no word is in flight, a word waits to be read and
    // writing no longer comes first. To read, it waits in bus_read_oe, OE#
    // low, until the FT600 has seen OE# low, and only then lets RD# fall. It
    // leaves reading as soon as a word can be written and reading does not
    // come first. A turnaround once begun is always finished.

    logic bus_idle, bus_turn, bus_read_oe;
    logic want_write, want_read, read_first, write_pending, write_now, leave_write;

    assign want_read     = !rxf_in_n && rx_room;
    assign read_first    = cmd_open && !rxf_long;
    assign want_write    = tx_unsent && !txe_in_n;
    assign write_now     = want_write && !read_first;
    assign write_pending = tx_unsent && !(txe_long && cmd_idle) && !read_first;
    assign leave_write   = wr_n_pin && wr_n_last && want_read && !write_pending;

    always_ff @(posedge clk_usb) begin
        if (rst_usb) begin
            bus_idle    <= 1'b1;
            bus_turn    <= 1'b0;
            bus_read_oe <= 1'b0;
            read_mode   <= 1'b0;
            write_mode  <= 1'b0;
            oe_mode     <= 1'b0;
        end else begin
            bus_idle    <= (bus_idle && (write_pending ? !oe_high_seen : !want_read)) || bus_turn
                           || (write_mode && leave_write);
            bus_turn    <= read_mode && write_now;
            bus_read_oe <= (bus_idle && !write_pending && want_read) || (bus_read_oe && !oe_low_seen);
            read_mode   <= (bus_read_oe && oe_low_seen) || (read_mode && !write_now);
            write_mode  <= (bus_idle && write_pending && oe_high_seen) || (write_mode && !leave_write);
            oe_mode     <= (bus_idle && !write_pending && want_read) || bus_read_oe || (read_mode && !write_now);
        end
    end

    // Drive the strobes. A refused word shows TXE# high, so no word is
    // presented in the cycle that rewinds send_ptr.
    assign drive_next = write_mode;
    assign wr_n_next  = !tx_present;
    assign oe_n_next  = !oe_mode;
    assign rd_n_next  = !(read_mode && want_read);

endmodule

`default_nettype wire
