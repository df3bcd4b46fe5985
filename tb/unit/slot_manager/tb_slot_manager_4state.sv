// Slot manager four-state check
`default_nettype none

module tb_slot_manager_4state;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        rst_board = 1'b1;
    logic [2:0]  mode = 3'd0;
    logic [7:0]  replay_count = 8'd0;
    logic        wr_start = 1'b0;
    logic        wr_done = 1'b0;
    logic        wr_abort = 1'b0;
    logic        rd_req = 1'b0;
    logic        rd_done = 1'b0;
    logic        rd_abort = 1'b0;
    logic        rb_req = 1'b0;
    logic [4:0]  rb_slot = 5'd0;
    logic        rb_slot_beyond = 1'b0;
    logic        rb_range_beyond = 1'b0;
    logic        rb_done = 1'b0;
    logic        rb_abort = 1'b0;
    logic [1:0]  hold_level = 2'd1;
    logic        hold_valid = 1'b0;

    logic        wr_decision;
    logic        wr_accept;
    logic [4:0]  wr_slot;
    logic [7:0]  wr_attempt;
    logic [15:0] wr_frame_number;
    logic        rd_grant;
    logic [4:0]  rd_slot;
    logic [7:0]  rd_attempt;
    logic [15:0] rd_frame_number;
    logic        rd_restart;
    logic [1:0]  rd_hold;
    logic        rb_decision;
    logic        rb_grant;
    logic [3:0]  rb_status;
    logic [7:0]  rb_attempt;
    logic [31:0] status;
    logic [31:0] hold_status;
    logic        frames_stored;
    logic        frames_read;

    bvm_slot_manager dut (.*);

    always #5 clk = ~clk;

    int unknown_cycles = 0;
    int cycles = 0;
    bit writing = 1'b0;
    bit reading = 1'b0;
    bit reading_back = 1'b0;
    int grants = 0;
    int holds = 0;
    bit was_held = 1'b0;

    // Check every output after each edge
    always @(posedge clk) begin
        #1;
        if (!rst) begin
            cycles++;
            if ($isunknown({wr_decision, wr_accept, wr_slot, wr_attempt, wr_frame_number, rd_grant,
                            rd_slot, rd_attempt, rd_frame_number, rd_restart, status, frames_stored,
                            frames_read}) || $isunknown({rb_decision, rb_grant, rb_status, rb_attempt})
                || $isunknown({rd_hold, hold_status})) begin
                unknown_cycles++;
                if (unknown_cycles <= 5)
                    $display("    cycle %0d: unknown output", cycles);
            end
        end
    end

    // Drive a recording with replay, then continuous mode and the memory test
    initial begin
        $display("slot manager four-state run");
        repeat (3) @(negedge clk);
        rst = 1'b0;
        rst_board = 1'b0;
        @(negedge clk);
        if ($isunknown({wr_decision, rd_grant, rb_decision, status, hold_status}))
            unknown_cycles++;
        repeat (2) @(negedge clk);
        hold_valid = 1'b1;

        mode = 3'd2;
        replay_count = 8'd1;
        for (int i = 0; i < 700; i++) begin
            @(negedge clk);
            wr_start = (i % 8 == 0) && !writing;
            wr_done  = (i % 8 == 5) && writing;
            rd_req   = !reading;
            rd_done  = reading && (i % 6 == 0);
            rb_req   = !reading_back && !rb_decision && (i % 20 < 4);
            rb_slot  = (i < 400) ? 5'(i % 20) : 5'(20 + i % 4);
            rb_done  = reading_back && (i % 20 == 15);
            if (rb_decision && rb_grant) begin
                reading_back = 1'b1;
                grants++;
            end
            if (rb_done) reading_back = 1'b0;
            if (wr_decision && wr_accept) writing = 1'b1;
            if (wr_done) writing = 1'b0;
            if (rd_grant) reading = 1'b1;
            if (rd_done) reading = 1'b0;
            if (hold_status[26] === 1'b1 && !was_held) holds++;
            was_held = hold_status[26] === 1'b1;
            if (i == 400) mode = 3'd1;
            if (i == 600) mode = 3'd4;
            if (i == 640) mode = 3'd1;
        end
        @(negedge clk);
        wr_start = 1'b0;
        wr_done  = 1'b0;
        rd_done  = 1'b0;
        rb_req   = 1'b0;
        rb_done  = 1'b0;

        $display("    %0d cycles, recorded %0d, attempt %0d, %0d read-backs granted, hold status %08h", cycles,
                 status[20:16], status[15:8], grants, hold_status);
        if (unknown_cycles == 0 && grants != 0 && holds != 0) $display("1 passed, 0 failed");
        else $display("0 passed, 1 failed");
        if (unknown_cycles != 0) $fatal(1, "unknown outputs after reset");
        if (grants == 0) $fatal(1, "no read-back granted, so its outputs went unchecked");
        if (holds == 0) $fatal(1, "no frame held, so the hold outputs went unchecked");
        $finish;
    end

endmodule

`default_nettype wire
