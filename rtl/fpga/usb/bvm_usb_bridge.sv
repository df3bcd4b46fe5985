// USB host bridge

`default_nettype none

module bvm_usb_bridge (
    input  wire logic        clk_usb,
    input  wire logic        rst_usb,

    input  wire logic [15:0] usb_data_i,
    output logic      [15:0] usb_data_o,
    output logic      [15:0] usb_data_oe,
    input  wire logic [1:0]  usb_be_i,
    output logic      [1:0]  usb_be_o,
    output logic      [1:0]  usb_be_oe,
    input  wire logic        usb_txe_n,
    input  wire logic        usb_rxf_n,
    output logic             usb_wr_n,
    output logic             usb_rd_n,
    output logic             usb_oe_n,
    output logic             usb_reset_n,
    input  wire logic        usb_wakeup_n,
    input  wire logic [1:0]  usb_gpio,

    input  wire logic        core_bus_in_reset,
    output logic             reg_req,
    output logic      [15:0] reg_addr,
    output logic      [31:0] reg_wdata,
    output logic             reg_write,
    input  wire logic        reg_ack,
    input  wire logic [31:0] reg_rdata,
    input  wire logic        reg_err,

    input  wire logic        fifo_valid,
    output logic             fifo_ready,
    input  wire logic [31:0] fifo_data,
    input  wire logic        fifo_sor,
    input  wire logic        fifo_eor
);

    localparam logic [3:0]  OP_REG_READ        = 4'd1;
    localparam logic [3:0]  OP_REG_WRITE       = 4'd2;
    localparam logic [3:0]  OP_RESULT_READ     = 4'd3;
    localparam logic [3:0]  OP_REG_READ_REPEAT = 4'd4;

    localparam logic [3:0]  STATUS_OK          = 4'd0;
    localparam logic [3:0]  STATUS_SLAVE_ERROR = 4'd1;
    localparam logic [3:0]  STATUS_IN_RESET    = 4'd2;
    localparam logic [3:0]  STATUS_UNKNOWN_OP  = 4'd3;

    localparam logic [15:0] END_WORD           = 16'h5AA5;

    // Leave room for three words in flight between a RD# decision and the push
    localparam int RX_DEPTH_LOG2 = 4;
    localparam int RX_DEPTH      = 1 << RX_DEPTH_LOG2;
    localparam int RX_LIMIT      = RX_DEPTH - 4;
    localparam int TX_DEPTH_LOG2 = 4;
    localparam int TX_DEPTH      = 1 << TX_DEPTH_LOG2;

    // Pin registers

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
        .rst (rst_usb),
        .d   ({wr_n_next, rd_n_next, oe_n_next, 1'b1}),
        .pad ({usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n})
    );

    bvm_io_out_reg #(.WIDTH(18)) pins_data (
        .clk (clk_usb),
        .rst (rst_usb),
        .d   ({2'b11, data_next}),
        .pad ({usb_be_o, usb_data_o})
    );

    bvm_io_oe_reg #(.WIDTH(18)) pins_enable (
        .clk    (clk_usb),
        .rst    (rst_usb),
        .oe     (drive_next),
        .pad_oe ({usb_be_oe, usb_data_oe})
    );

    // Fabric copies of the pin state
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

    // Receive FIFO

    logic [15:0]              rx_mem [RX_DEPTH];
    logic [RX_DEPTH_LOG2:0]   rx_wr_ptr, rx_rd_ptr;
    logic [RX_DEPTH_LOG2:0]   rx_level;
    logic                     rx_push, rx_pop, rx_avail, rx_room;
    logic [15:0]              rx_word;

    // A word sampled at the last edge was taken from the FT600 if RD# was low
    // on that edge and RXF# was still low
    assign rx_push  = !rd_n_last && !rxf_in_n;
    assign rx_level = rx_wr_ptr - rx_rd_ptr;
    assign rx_avail = rx_wr_ptr != rx_rd_ptr;
    assign rx_room  = rx_level <= (RX_DEPTH_LOG2 + 1)'(RX_LIMIT);
    assign rx_word  = rx_mem[rx_rd_ptr[RX_DEPTH_LOG2-1:0]];

    always_ff @(posedge clk_usb) begin
        if (rx_push)
            rx_mem[rx_wr_ptr[RX_DEPTH_LOG2-1:0]] <= data_in;
    end

    always_ff @(posedge clk_usb) begin
        if (rst_usb) begin
            rx_wr_ptr <= '0;
            rx_rd_ptr <= '0;
        end else begin
            if (rx_push) rx_wr_ptr <= rx_wr_ptr + 1'b1;
            if (rx_pop)  rx_rd_ptr <= rx_rd_ptr + 1'b1;
        end
    end

    // Transmit FIFO
    //
    // A word stays in the FIFO until the FT600 has taken it. send_ptr runs
    // ahead of commit_ptr by the words still in the pin pipeline, and falls
    // back to commit_ptr when a word is refused.

    logic [15:0]              tx_mem [TX_DEPTH];
    logic [TX_DEPTH_LOG2:0]   tx_wr_ptr, tx_send_ptr, tx_commit_ptr;
    logic                     tx_push, tx_room, tx_unsent;
    logic [15:0]              tx_push_word;
    logic                     tx_accepted, tx_refused, tx_present;

    assign tx_room   = (tx_wr_ptr - tx_commit_ptr) != (TX_DEPTH_LOG2 + 1)'(TX_DEPTH);
    assign tx_unsent = tx_send_ptr != tx_wr_ptr;

    assign tx_accepted = !wr_n_last && !txe_in_n;
    assign tx_refused  = !wr_n_last && txe_in_n;

    always_ff @(posedge clk_usb) begin
        if (tx_push)
            tx_mem[tx_wr_ptr[TX_DEPTH_LOG2-1:0]] <= tx_push_word;
    end

    assign data_next = tx_mem[tx_send_ptr[TX_DEPTH_LOG2-1:0]];

    always_ff @(posedge clk_usb) begin
        if (rst_usb) begin
            tx_wr_ptr     <= '0;
            tx_send_ptr   <= '0;
            tx_commit_ptr <= '0;
        end else begin
            if (tx_push)
                tx_wr_ptr <= tx_wr_ptr + 1'b1;

            if (tx_accepted)
                tx_commit_ptr <= tx_commit_ptr + 1'b1;

            if (tx_refused)
                tx_send_ptr <= tx_commit_ptr;
            else if (tx_present)
                tx_send_ptr <= tx_send_ptr + 1'b1;
        end
    end

    // Bus direction

    typedef enum logic [2:0] {
        BUS_IDLE, BUS_TURN, BUS_READ_OE, BUS_READ, BUS_WRITE
    } bus_state_t;

    bus_state_t bus_state, bus_state_next;
    logic       want_write, want_read, write_quiet;

    assign want_write  = tx_unsent && !txe_in_n;
    assign want_read   = !rxf_in_n && rx_room;
    assign write_quiet = wr_n_pin && wr_n_last;

    always_comb begin
        bus_state_next = bus_state;
        case (bus_state)
            BUS_IDLE:
                if (want_write)     bus_state_next = BUS_WRITE;
                else if (want_read) bus_state_next = BUS_READ_OE;
            BUS_TURN:
                bus_state_next = BUS_IDLE;
            BUS_READ_OE:
                bus_state_next = BUS_READ;
            BUS_READ:
                if (want_write)     bus_state_next = BUS_TURN;
            BUS_WRITE:
                if (write_quiet && want_read && (!tx_unsent || txe_in_n))
                    bus_state_next = BUS_IDLE;
            default:
                bus_state_next = BUS_IDLE;
        endcase
    end

    // A refused word shows TXE# high, so no word is presented in the cycle
    // that rewinds send_ptr
    assign tx_present = bus_state_next == BUS_WRITE && want_write;

    assign drive_next = bus_state_next == BUS_WRITE;
    assign wr_n_next  = !tx_present;
    assign oe_n_next  = !(bus_state_next == BUS_READ_OE || bus_state_next == BUS_READ);
    assign rd_n_next  = !(bus_state_next == BUS_READ && want_read);

    always_ff @(posedge clk_usb) begin
        if (rst_usb) bus_state <= BUS_IDLE;
        else         bus_state <= bus_state_next;
    end

    // Synchronizers from clk_core

    logic core_running, core_in_reset;
    logic ack_seen;

    // Carry the core state inverted, so that the synchronizer's reset value
    // reads as "core in reset" until the real state has come through
    bvm_sync #(.WIDTH(2)) core_status_sync (
        .clk (clk_usb),
        .rst (rst_usb),
        .d   ({!core_bus_in_reset, reg_ack}),
        .q   ({core_running, ack_seen})
    );

    assign core_in_reset = !core_running;

    // Result lookahead
    //
    // The frame word and the record header are held here, so that the
    // record length is known before the record is committed to a response.

    logic [31:0] held_frame, held_header;
    logic        held_frame_valid, held_header_valid;
    logic        streaming;
    logic        body_pop;
    logic        prefetch_pop;
    logic        take_record;

    // Take nothing from the FIFO while this side is in reset
    assign prefetch_pop = !rst_usb && !streaming && fifo_valid && !(held_frame_valid && held_header_valid);
    assign fifo_ready   = prefetch_pop || body_pop;

    always_ff @(posedge clk_usb) begin
        if (rst_usb) begin
            held_frame_valid  <= 1'b0;
            held_header_valid <= 1'b0;
        end else if (take_record) begin
            held_frame_valid  <= 1'b0;
            held_header_valid <= 1'b0;
        end else if (prefetch_pop) begin
            if (fifo_sor) begin
                held_frame        <= fifo_data;
                held_frame_valid  <= 1'b1;
                held_header_valid <= 1'b0;
            end else if (held_frame_valid) begin
                held_header       <= fifo_data;
                held_header_valid <= 1'b1;
            end
        end
    end

    // Command sequencer

    typedef enum logic [3:0] {
        CMD_OPCODE, CMD_ARGUMENT, CMD_EXECUTE, CMD_REQUEST, CMD_WAIT_ACK,
        CMD_ACCESS_DONE, CMD_SEND, CMD_ZERO_FILL, CMD_RESULT, CMD_RESULT_FIT,
        CMD_BODY_LOW, CMD_BODY_HIGH, CMD_END
    } cmd_state_t;

    cmd_state_t  state, after_send;
    logic [3:0]  op;
    logic [7:0]  tag;
    logic [15:0] argument [3];
    logic [1:0]  argument_index, argument_last;
    logic [3:0]  access_status;
    logic [31:0] access_data;
    logic        repeat_first;
    logic [15:0] repeat_left;
    logic [16:0] zero_left;
    logic [16:0] budget;
    logic [11:0] body_left;
    logic [15:0] body_high;
    logic [15:0] out_word [4];
    logic [2:0]  out_count;

    logic [11:0] record_length;
    logic [13:0] record_words;
    logic        record_fits;

    assign record_length = held_header[11:0];
    assign record_words  = {1'b0, record_length, 1'b0} + 14'd2;

    function automatic logic [15:0] header_word(input logic [3:0] status);
        return {op, status, tag};
    endfunction

    assign rx_pop = (state == CMD_OPCODE || state == CMD_ARGUMENT) && rx_avail;

    assign take_record = state == CMD_RESULT_FIT && record_fits;

    // Compare one cycle ahead of the decision to keep the adder off the
    // enables of the response registers
    always_ff @(posedge clk_usb)
        record_fits <= {3'b000, record_words} <= budget;

    assign body_pop = !rst_usb && state == CMD_BODY_LOW && fifo_valid && tx_room && body_left != '0;

    always_comb begin
        tx_push      = 1'b0;
        tx_push_word = out_word[0];
        case (state)
            CMD_SEND: begin
                tx_push = tx_room;
            end
            CMD_ZERO_FILL: begin
                tx_push      = tx_room;
                tx_push_word = 16'h0000;
            end
            CMD_BODY_LOW: begin
                tx_push      = body_pop;
                tx_push_word = fifo_data[15:0];
            end
            CMD_BODY_HIGH: begin
                tx_push      = tx_room;
                tx_push_word = body_high;
            end
            CMD_END: begin
                tx_push      = tx_room;
                tx_push_word = END_WORD;
            end
            default: ;
        endcase
    end

    always_ff @(posedge clk_usb) begin
        if (rst_usb) begin
            state          <= CMD_OPCODE;
            after_send     <= CMD_OPCODE;
            reg_req        <= 1'b0;
            streaming      <= 1'b0;
            out_count      <= '0;
            argument_index <= '0;
        end else begin
            case (state)

                // Decode the command word
                CMD_OPCODE:
                    if (rx_avail) begin
                        op             <= rx_word[15:12];
                        tag            <= rx_word[7:0];
                        argument_index <= '0;
                        case (rx_word[15:12])
                            OP_REG_READ:        begin argument_last <= 2'd0; state <= CMD_ARGUMENT; end
                            OP_REG_WRITE:       begin argument_last <= 2'd2; state <= CMD_ARGUMENT; end
                            OP_RESULT_READ:     begin argument_last <= 2'd0; state <= CMD_ARGUMENT; end
                            OP_REG_READ_REPEAT: begin argument_last <= 2'd1; state <= CMD_ARGUMENT; end
                            default: begin
                                out_word[0] <= {rx_word[15:12], STATUS_UNKNOWN_OP, rx_word[7:0]};
                                out_count   <= 3'd1;
                                after_send  <= CMD_OPCODE;
                                state       <= CMD_SEND;
                            end
                        endcase
                    end

                // Collect the argument words
                CMD_ARGUMENT:
                    if (rx_avail) begin
                        argument[argument_index] <= rx_word;
                        argument_index           <= argument_index + 1'b1;
                        if (argument_index == argument_last)
                            state <= CMD_EXECUTE;
                    end

                CMD_EXECUTE: begin
                    reg_addr      <= argument[0];
                    reg_wdata     <= {argument[2], argument[1]};
                    reg_write     <= op == OP_REG_WRITE;
                    repeat_left   <= argument[1];
                    repeat_first  <= 1'b1;
                    after_send    <= CMD_OPCODE;
                    case (op)
                        OP_RESULT_READ: begin
                            budget      <= (argument[0] < 16'd2) ? 17'd0 : {1'b0, argument[0]} - 17'd2;
                            out_word[0] <= header_word(STATUS_OK);
                            out_count   <= 3'd1;
                            after_send  <= CMD_RESULT;
                            state       <= CMD_SEND;
                        end
                        OP_REG_READ_REPEAT:
                            if (argument[1] == '0) begin
                                out_word[0] <= header_word(core_in_reset ? STATUS_IN_RESET : STATUS_OK);
                                out_count   <= 3'd1;
                                state       <= CMD_SEND;
                            end else if (core_in_reset) begin
                                out_word[0] <= header_word(STATUS_IN_RESET);
                                out_count   <= 3'd1;
                                zero_left   <= {argument[1], 1'b0};
                                after_send  <= CMD_ZERO_FILL;
                                state       <= CMD_SEND;
                            end else begin
                                state <= CMD_REQUEST;
                            end
                        default:
                            if (core_in_reset) begin
                                access_status <= STATUS_IN_RESET;
                                access_data   <= '0;
                                state         <= CMD_ACCESS_DONE;
                            end else begin
                                state <= CMD_REQUEST;
                            end
                    endcase
                end

                // Start the four-phase handshake once the last one has closed
                CMD_REQUEST:
                    if (core_in_reset) begin
                        access_status <= STATUS_IN_RESET;
                        access_data   <= '0;
                        state         <= CMD_ACCESS_DONE;
                    end else if (!ack_seen) begin
                        reg_req <= 1'b1;
                        state   <= CMD_WAIT_ACK;
                    end

                // Give up at once if the core bus goes into reset while waiting
                CMD_WAIT_ACK:
                    if (ack_seen) begin
                        reg_req       <= 1'b0;
                        access_status <= reg_err ? STATUS_SLAVE_ERROR : STATUS_OK;
                        access_data   <= reg_err ? 32'h0 : reg_rdata;
                        state         <= CMD_ACCESS_DONE;
                    end else if (core_in_reset) begin
                        reg_req       <= 1'b0;
                        access_status <= STATUS_IN_RESET;
                        access_data   <= '0;
                        state         <= CMD_ACCESS_DONE;
                    end

                CMD_ACCESS_DONE: begin
                    state <= CMD_SEND;
                    case (op)
                        OP_REG_READ: begin
                            out_word[0] <= header_word(access_status);
                            out_word[1] <= access_data[15:0];
                            out_word[2] <= access_data[31:16];
                            out_count   <= 3'd3;
                        end
                        OP_REG_WRITE: begin
                            out_word[0] <= header_word(access_status);
                            out_count   <= 3'd1;
                        end
                        default: begin
                            // Later reads of a failed burst are not attempted
                            repeat_left  <= repeat_left - 1'b1;
                            repeat_first <= 1'b0;
                            if (repeat_first) begin
                                out_word[0] <= header_word(access_status);
                                out_word[1] <= access_data[15:0];
                                out_word[2] <= access_data[31:16];
                                out_count   <= 3'd3;
                            end else begin
                                out_word[0] <= access_data[15:0];
                                out_word[1] <= access_data[31:16];
                                out_count   <= 3'd2;
                            end
                            if (repeat_left == 16'd1) begin
                                after_send <= CMD_OPCODE;
                            end else if (access_status != STATUS_OK) begin
                                zero_left  <= {repeat_left - 1'b1, 1'b0};
                                after_send <= CMD_ZERO_FILL;
                            end else begin
                                after_send <= CMD_REQUEST;
                            end
                        end
                    endcase
                end

                // Push the queued response words
                CMD_SEND:
                    if (tx_room) begin
                        out_word[0] <= out_word[1];
                        out_word[1] <= out_word[2];
                        out_word[2] <= out_word[3];
                        out_count   <= out_count - 1'b1;
                        if (out_count == 3'd1)
                            state <= after_send;
                    end

                CMD_ZERO_FILL:
                    if (tx_room) begin
                        zero_left <= zero_left - 1'b1;
                        if (zero_left == 17'd1)
                            state <= CMD_OPCODE;
                    end

                // Wait for a held record, or stop when none is waiting
                CMD_RESULT:
                    if (held_frame_valid && held_header_valid)
                        state <= CMD_RESULT_FIT;
                    else if (!held_frame_valid && !fifo_valid)
                        state <= CMD_END;

                // Send the held record if it and the end word fit the budget
                CMD_RESULT_FIT:
                    if (take_record) begin
                        budget      <= budget - {3'b000, record_words};
                        out_word[0] <= held_frame[15:0];
                        out_word[1] <= held_frame[31:16];
                        out_word[2] <= held_header[15:0];
                        out_word[3] <= held_header[31:16];
                        out_count   <= 3'd4;
                        body_left   <= (record_length == '0) ? 12'd0 : record_length - 1'b1;
                        streaming   <= 1'b1;
                        after_send  <= CMD_BODY_LOW;
                        state       <= CMD_SEND;
                    end else begin
                        state <= CMD_END;
                    end

                CMD_BODY_LOW:
                    if (body_left == '0) begin
                        streaming <= 1'b0;
                        state     <= CMD_RESULT;
                    end else if (body_pop) begin
                        body_high <= fifo_data[31:16];
                        state     <= CMD_BODY_HIGH;
                    end

                CMD_BODY_HIGH:
                    if (tx_room) begin
                        body_left <= body_left - 1'b1;
                        state     <= CMD_BODY_LOW;
                    end

                CMD_END:
                    if (tx_room)
                        state <= CMD_OPCODE;

                default:
                    state <= CMD_OPCODE;
            endcase
        end
    end

endmodule

`default_nettype wire
