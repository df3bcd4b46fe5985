// Result record FIFO

`default_nettype none

module bvm_record_fifo #(
    parameter int DEPTH_LOG2 = 13
) (
    input  wire                  wr_clk,
    input  wire                  wr_rst,
    input  wire                  wr_valid,
    output wire                  wr_ready,
    input  wire [31:0]           wr_data,
    input  wire                  wr_sor,
    input  wire                  wr_eor,
    input  wire                  wr_block,
    output wire [DEPTH_LOG2-1:0] wr_space,

    input  wire                  rd_clk,
    input  wire                  rd_rst,
    output wire                  rd_valid,
    input  wire                  rd_ready,
    output wire [31:0]           rd_data,
    output wire                  rd_sor,
    output wire                  rd_eor,
    input  wire                  rd_rewind,
    input  wire                  rd_free
);

    localparam int A = DEPTH_LOG2;
    localparam int BANK_DEPTH = 2 ** (A - 1);
    localparam logic [15:0] FRAME_MARK = 16'hA55A;

    function automatic logic [A:0] gray_to_bin(input logic [A:0] gray);
        logic [A:0] bin;
        bin = gray;
        for (int shift = 1; shift <= A; shift = shift * 2)
            bin = bin ^ (bin >> shift);
        return bin;
    endfunction

    // Slots alternate between two banks, so that the frame word and the
    // first record word can be written in the same cycle.
    logic [33:0] bank0 [BANK_DEPTH];
    logic [33:0] bank1 [BANK_DEPTH];

    logic [A:0] pub_gray;
    logic [A:0] ack_gray;
    logic [A:0] rd_gray;

    // Board reset in clk_core. The read side reset is the board reset, so
    // the sequence counter and the published pointer survive a core reset.
    wire board_rst;

    bvm_reset_sync board_rst_sync (.clk(wr_clk), .arst_in(rd_rst), .rst_out(board_rst));

    // acknowledged pointer seen from the write side
    wire [A:0] wr_ack_gray;

`ifdef BVM_PLANT_RECORD_ROOM_READ
    bvm_sync #(.WIDTH(A + 1)) wr_ptr_sync (.clk(wr_clk), .rst(board_rst), .d(rd_gray), .q(wr_ack_gray));
`else
    bvm_sync #(.WIDTH(A + 1)) wr_ptr_sync (.clk(wr_clk), .rst(board_rst), .d(ack_gray), .q(wr_ack_gray));
`endif

    // write side state
    logic [A:0]  wr_ptr;
    logic [A:0]  pub_end;
    logic [A:0]  pub_ptr;
    logic [15:0] sequence_count;
    logic        in_record;

    logic [A:0] wr_ack_ptr;

    always_ff @(posedge wr_clk or posedge board_rst)
        if (board_rst)
            wr_ack_ptr <= '0;
        else
            wr_ack_ptr <= gray_to_bin(wr_ack_gray);

    wire [A:0] used = wr_ptr - wr_ack_ptr;
    wire [A:0] free = (A + 1)'(2 ** A) - used;

    // Register the core reset before the rewind uses it. wr_rst also resets
    // other logic asynchronously, and the flop keeps that net asynchronous only.
    logic core_reset;

    always_ff @(posedge wr_clk or posedge wr_rst)
        if (wr_rst)
            core_reset <= 1'b1;
        else
            core_reset <= 1'b0;

    // Register ready and space, so that the synchronized pointer never
    // reaches the block through gates. Both come from the cycle before, in
    // which a record start can take two slots, so ready keeps four slots in
    // reserve and space another two. A record that fits the space then
    // never sees ready fall.
    logic         ready_q;
    logic [A-1:0] space_q;

    always_ff @(posedge wr_clk or posedge board_rst)
        if (board_rst) begin
            ready_q <= 1'b0;
            space_q <= '0;
        end else begin
`ifdef BVM_PLANT_RECORD_NO_FULL
            ready_q <= 1'b1;
`else
            ready_q <= free >= (A + 1)'(4);
`endif
`ifdef BVM_PLANT_RECORD_SHORT_SPACE
            space_q <= free >= (A + 1)'(1) ? A'(free - (A + 1)'(1)) : '0;
`else
            space_q <= free >= (A + 1)'(6) ? A'(free - (A + 1)'(6)) : '0;
`endif
        end

    // core_reset is set at once by wr_rst, so it also closes the port in reset.
    // wr_block comes from a flop that rises cycles before wr_rst asserts, so
    // no write enable of the pointers, the count or the banks can change as
    // the reset arrives between two edges.
    assign wr_ready = ready_q && !core_reset && !wr_block;
    assign wr_space = (core_reset || wr_block) ? '0 : space_q;

    wire wr_take  = wr_valid && wr_ready;
    wire start    = wr_take && wr_sor;
    wire continue_record = wr_take && !wr_sor && in_record;

    // A new record always starts at the last published end, which also
    // drops a record left open by a missing end of record.
    wire [A-1:0] frame_slot = pub_end[A-1:0];
    wire [A:0] data_slot  = start ? pub_end + 1'b1 : wr_ptr;
    wire [A:0] after_data = data_slot + 1'b1;
    wire       write_data = start || continue_record;

    // record pointers
    always_ff @(posedge wr_clk or posedge board_rst)
        if (board_rst) begin
            wr_ptr         <= '0;
            pub_end        <= '0;
            sequence_count <= '0;
            in_record      <= 1'b0;
        end else if (core_reset) begin
            wr_ptr    <= pub_end;
            in_record <= 1'b0;
        end else begin
            if (write_data)
                wr_ptr <= after_data;
            if (start)
                sequence_count <= sequence_count + 1'b1;
`ifdef BVM_PLANT_RECORD_EARLY_PUBLISH
            if (write_data)
                pub_end <= after_data;
`endif
            if (write_data && wr_eor) begin
                pub_end   <= after_data;
                in_record <= 1'b0;
            end else if (start) begin
                in_record <= 1'b1;
            end
        end

    // bank writes
    wire [33:0] frame_entry = {1'b0, 1'b1, sequence_count, FRAME_MARK};
    wire [33:0] data_entry  = {wr_eor, 1'b0, wr_data};
    wire        bank0_write = (start && !frame_slot[0]) || (write_data && !data_slot[0]);
    wire        bank1_write = (start && frame_slot[0]) || (write_data && data_slot[0]);
    wire [A-2:0] bank0_addr = (start && !frame_slot[0]) ? frame_slot[A-1:1] : data_slot[A-1:1];
    wire [A-2:0] bank1_addr = (start && frame_slot[0]) ? frame_slot[A-1:1] : data_slot[A-1:1];
    wire [33:0] bank0_entry = (start && !frame_slot[0]) ? frame_entry : data_entry;
    wire [33:0] bank1_entry = (start && frame_slot[0]) ? frame_entry : data_entry;

    always_ff @(posedge wr_clk) begin
        if (bank0_write)
            bank0[bank0_addr] <= bank0_entry;
        if (bank1_write)
            bank1[bank1_addr] <= bank1_entry;
    end

    // Step the published pointer one slot per cycle up to the last record
    // end, so that its Gray code never changes more than one bit. Only the
    // board reset stops it.
`ifdef BVM_PLANT_RECORD_JUMP
    wire [A:0] pub_next = pub_end;
`else
    wire [A:0] pub_next = (pub_ptr != pub_end) ? pub_ptr + 1'b1 : pub_ptr;
`endif

    always_ff @(posedge wr_clk or posedge board_rst)
        if (board_rst) begin
            pub_ptr  <= '0;
            pub_gray <= '0;
        end else begin
            pub_ptr  <= pub_next;
            pub_gray <= pub_next ^ (pub_next >> 1);
        end

`ifndef SYNTHESIS
    // check the published Gray pointer
    // Name the step, because Icarus evaluates the inline expression wrongly
    // in the first cycles after reset
    wire [A:0] pub_gray_step = pub_gray ^ (pub_next ^ (pub_next >> 1));

    always @(posedge wr_clk)
        if ($countones(pub_gray_step) > 1)
            $error("bvm_record_fifo: published Gray pointer changes %0d bits", $countones(pub_gray_step));
`endif

    // read side
    wire [A:0] rd_pub_gray;

    bvm_sync #(.WIDTH(A + 1)) rd_ptr_sync (.clk(rd_clk), .rst(rd_rst), .d(pub_gray), .q(rd_pub_gray));

    logic [A:0]  rd_ptr;
    logic [A:0]  rd_taken;
    logic [A:0]  ack_end;
    logic [A:0]  ack_ptr;
    logic        ram_valid;
    logic        ram_bank;
    logic        stage_valid;
    logic        stage_bank;
    logic        skid_valid;
    logic [33:0] bank0_q;
    logic [33:0] bank1_q;
    logic [33:0] bank0_stage;
    logic [33:0] bank1_stage;
    logic [33:0] skid_entry;

    wire [A:0] rd_ptr_next = rd_ptr + 1'b1;
`ifdef BVM_PLANT_RECORD_READ_EMPTY
    wire rd_empty = 1'b0;
`else
    wire rd_empty = rd_gray == rd_pub_gray;
`endif

    // Read in three stages: the RAM's read register, a register per bank
    // beside the RAMs, and a skid register that takes the staged word when
    // the reader does not. The first two advance on the skid register's
    // flag alone, so that rd_ready never reaches the RAM enables. The first
    // word after a rewind is offered in the third cycle, which the USB
    // bridge relies on, so add no stage here.
`ifdef BVM_PLANT_RECORD_STAGE_OVERRUN
    wire rd_advance = 1'b1;
`else
    wire rd_advance = !skid_valid;
`endif
`ifdef BVM_PLANT_RECORD_SLOW_READ
    wire rd_fetch = !rd_rewind && !rd_empty && !ram_valid;
`else
    wire rd_fetch = !rd_rewind && !rd_empty && (!ram_valid || rd_advance);
`endif
    wire out_valid = skid_valid || stage_valid;
    wire rd_take   = !rd_rewind && out_valid && rd_ready;
    wire skid_load = !rd_rewind && !skid_valid && stage_valid && !rd_ready;

    // Free every word taken before this cycle, and rewind to the new end if
    // both come together
    wire [A:0] ack_end_next = rd_free ? rd_taken : ack_end;

    always_ff @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            rd_ptr      <= '0;
            rd_gray     <= '0;
            rd_taken    <= '0;
            ack_end     <= '0;
            ram_valid   <= 1'b0;
            ram_bank    <= 1'b0;
            stage_valid <= 1'b0;
            stage_bank  <= 1'b0;
            skid_valid  <= 1'b0;
        end else begin
            ack_end <= ack_end_next;

            // The words in every stage are dropped and fetched again later
            if (rd_rewind) begin
                rd_ptr   <= ack_end_next;
                rd_gray  <= ack_end_next ^ (ack_end_next >> 1);
                rd_taken <= ack_end_next;
            end else begin
                if (rd_fetch) begin
                    rd_ptr   <= rd_ptr_next;
                    rd_gray  <= rd_ptr_next ^ (rd_ptr_next >> 1);
                    ram_bank <= rd_ptr[0];
                end
                if (rd_advance)
                    stage_bank <= ram_bank;
                if (rd_take)
                    rd_taken <= rd_taken + 1'b1;
            end

            if (rd_rewind)
                ram_valid <= 1'b0;
            else if (rd_fetch)
                ram_valid <= 1'b1;
            else if (rd_advance)
                ram_valid <= 1'b0;

            if (rd_rewind)
                stage_valid <= 1'b0;
            else if (rd_advance)
                stage_valid <= ram_valid;

            if (rd_rewind)
                skid_valid <= 1'b0;
            else if (skid_load)
                skid_valid <= 1'b1;
            else if (rd_ready)
                skid_valid <= 1'b0;
        end

    // Step the acknowledged pointer one slot per cycle up to the freed end,
    // so that its Gray code never changes more than one bit
    wire [A:0] ack_next = (ack_ptr != ack_end) ? ack_ptr + 1'b1 : ack_ptr;

    always_ff @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            ack_ptr  <= '0;
            ack_gray <= '0;
        end else begin
            ack_ptr  <= ack_next;
`ifdef BVM_PLANT_RECORD_ACK_BINARY
            ack_gray <= ack_next;
`else
            ack_gray <= ack_next ^ (ack_next >> 1);
`endif
        end

`ifndef SYNTHESIS
    // check the acknowledged Gray pointer
    wire [A:0] ack_gray_step = ack_gray ^ (ack_next ^ (ack_next >> 1));

    always @(posedge rd_clk)
        if ($countones(ack_gray_step) > 1)
            $error("bvm_record_fifo: acknowledged Gray pointer changes %0d bits", $countones(ack_gray_step));
`endif

    always_ff @(posedge rd_clk) begin
        if (rd_fetch && !rd_ptr[0])
            bank0_q <= bank0[rd_ptr[A-1:1]];
        if (rd_fetch && rd_ptr[0])
            bank1_q <= bank1[rd_ptr[A-1:1]];
    end

    // Register each bank's read data beside its RAMs before any logic uses
    // it. A read without the RAM's output register takes 4.26 ns from the
    // clock, and the two banks can be placed rows apart, so the bank select
    // comes after these flops.
    always_ff @(posedge rd_clk)
        if (rd_advance) begin
            bank0_stage <= bank0_q;
            bank1_stage <= bank1_q;
        end

    wire [33:0] stage_entry = stage_bank ? bank1_stage : bank0_stage;

    always_ff @(posedge rd_clk)
        if (skid_load)
            skid_entry <= stage_entry;

    wire [33:0] out_entry = skid_valid ? skid_entry : stage_entry;

    assign rd_valid = out_valid;
    assign rd_data  = out_entry[31:0];
    assign rd_sor   = out_entry[32];
    assign rd_eor   = out_entry[33];

`ifdef FORMAL
    // formal checks: Gray steps of both crossing pointers, no write over a
    // slot not yet freed, no read beyond the published pointer or of a freed
    // slot, every slot read belongs to a record that was completed, and every
    // word fetched and not yet taken is held in one of the three read stages
    localparam int SLOTS = 2 ** A;

    logic [A:0]       f_pub_gray_prev;
    logic [A:0]       f_ack_gray_prev;
    logic             f_wr_prev_valid;
    logic             f_rd_prev_valid;
    logic [A-1:0]     f_record_start;
    logic [SLOTS-1:0] f_complete;

    always_ff @(posedge wr_clk or posedge board_rst)
        if (board_rst) begin
            f_wr_prev_valid <= 1'b0;
            f_complete      <= '0;
            f_record_start  <= '0;
        end else begin
            f_wr_prev_valid <= 1'b1;
            f_pub_gray_prev <= pub_gray;
            if (start)
                f_record_start <= frame_slot;
            for (int i = 0; i < SLOTS; i++) begin
                logic [A-1:0] first;
                logic [A-1:0] offset;
                logic [A-1:0] last;
                first  = start ? frame_slot : f_record_start;
                offset = A'(i) - first;
                last   = data_slot[A-1:0] - first;
                if (write_data && wr_eor && offset <= last)
                    f_complete[i] <= 1'b1;
                else if ((start && A'(i) == frame_slot) || (write_data && A'(i) == data_slot[A-1:0]))
                    f_complete[i] <= 1'b0;
            end
        end

    always_ff @(posedge rd_clk or posedge rd_rst)
        if (rd_rst) begin
            f_rd_prev_valid <= 1'b0;
        end else begin
            f_rd_prev_valid <= 1'b1;
            f_ack_gray_prev <= ack_gray;
        end

    wire [A:0] f_published = pub_ptr - rd_ptr;
    wire [A:0] f_written   = after_data - ack_ptr;
    wire [A:0] f_unfreed   = rd_ptr - ack_ptr;
    wire [A:0] f_freed     = ack_end - ack_ptr;
    wire [A:0] f_taken     = rd_taken - ack_ptr;
    wire [A:0] f_in_flight = rd_ptr - rd_taken;

    always_comb begin
        if (f_wr_prev_valid)
            assert ($countones(pub_gray ^ f_pub_gray_prev) <= 1);
        if (f_rd_prev_valid)
            assert ($countones(ack_gray ^ f_ack_gray_prev) <= 1);
        if (!board_rst && !rd_rst && write_data)
            assert (f_written <= (A + 1)'(SLOTS));
        if (!rd_rst)
            assert (f_freed <= f_taken && f_taken <= f_unfreed && f_unfreed <= (A + 1)'(SLOTS));
        if (!rd_rst)
            assert (f_in_flight == (A + 1)'(ram_valid) + (A + 1)'(stage_valid) + (A + 1)'(skid_valid));
        if (rd_fetch) begin
            assert (f_published >= 1 && f_published <= (A + 1)'(SLOTS));
            assert (f_unfreed < (A + 1)'(SLOTS));
            assert (f_complete[rd_ptr[A-1:0]]);
        end
    end
`endif

endmodule

`default_nettype wire
