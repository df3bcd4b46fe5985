// SDR SDRAM controller

`default_nettype none

module bvm_sdram_ctrl #(
    parameter int INIT_CYCLES  = 26667,
    parameter int CAPTURE_EDGE = 4
) (
    input  wire logic        clk,
    input  wire logic        rst,

    input  wire logic        req_valid,
    output logic             req_ready,
    input  wire logic [1:0]  req_kind,
    input  wire logic [23:6] req_addr,
    input  wire logic        req_engine,
    output logic             init_done,

    input  wire logic        sleep_req,
    output logic             sleep_ack,
    input  wire logic        reload_start,
    output logic             reload_done,

    output logic             wdata_req,
    output logic             wdata_req_engine,
    input  wire logic [31:0] wdata,
    input  wire logic [3:0]  wmask,
    output logic             rdata_valid,
    output logic             rdata_readback,
    output logic             rdata_engine,
    output logic [31:0]      rdata,

    output logic             sdr_cke,
    output logic             sdr_cs_n,
    output logic             sdr_ras_n,
    output logic             sdr_cas_n,
    output logic             sdr_we_n,
    output logic [1:0]       sdr_ba,
    output logic [12:0]      sdr_a,
    output logic [3:0]       sdr_dqm,
    output logic [31:0]      sdr_dq_o,
    output logic [31:0]      sdr_dq_oe,
    input  wire logic [31:0] sdr_dq_i
);

    localparam logic [1:0] KIND_READ     = 2'd0;
    localparam logic [1:0] KIND_WRITE    = 2'd1;
    localparam logic [1:0] KIND_REFRESH  = 2'd2;
    localparam logic [1:0] KIND_READBACK = 2'd3;

    // Timing in clk_sdram cycles (7.5 ns)
    localparam int T_RCD = 3;
    localparam int T_RP  = 3;
    localparam int T_RAS = 6;
    localparam int T_RC  = 9;
    localparam int T_RRD = 2;
    localparam int T_WR  = 2;
    localparam int T_RFC = 10;
    localparam int T_MRD = 2;
    localparam int CL    = 3;
    localparam int BL    = 8;
    localparam int T_XSR = 10;

    // Self-refresh hold before the acknowledgement, and the CKE-low wait
    // after the request falls, both counted at the command stage
    localparam int SLEEP_HOLD = 12;
    localparam int WAKE_LOW   = 16;

    // The acknowledgement falls once the mode register set has reached the
    // pins through the three command stages and tMRD has passed
    localparam int WAKE_DONE = 3 + 1 + T_MRD;

    // Keep CKE low for 2.25 us after every reset. A PHASESTEP pulse that the
    // reset cut can still move the pin clock for 280 ns, and the part must
    // see a settled clock before CKE rises at a self-refresh exit.
    localparam int CKE_LOW_CYCLES = 300;

    // Command encodings {cs_n, ras_n, cas_n, we_n}
    localparam logic [3:0] CMD_NOP   = 4'b0111;
    localparam logic [3:0] CMD_ACT   = 4'b0011;
    localparam logic [3:0] CMD_READ  = 4'b0101;
    localparam logic [3:0] CMD_WRITE = 4'b0100;
    localparam logic [3:0] CMD_PRE   = 4'b0010;
    localparam logic [3:0] CMD_REF   = 4'b0001;
    localparam logic [3:0] CMD_MRS   = 4'b0000;

    // Burst length 8, sequential, CAS latency 3, burst writes
    localparam logic [12:0] MODE_WORD = 13'h0033;

    // Read data reaches the input register CAPTURE_EDGE edges after the
    // output register takes the READ, behind three command stages.
    localparam int READ_DELAY = 3 + CAPTURE_EDGE;

    typedef enum logic [2:0] {
        INIT_CKE_LOW, INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH1, INIT_REFRESH2, INIT_MODE, RUN
    } init_state_t;

    init_state_t  init_state;
    logic [15:0]  init_count;
    logic         cke_released;

    // Self-refresh and mode register reload, taken between transfers
    typedef enum logic [2:0] {
        MAINT_RUN, MAINT_CLOSE, MAINT_ENTER, MAINT_ASLEEP, MAINT_WAKE, MAINT_PRECHARGE, MAINT_MODE
    } maint_state_t;

    maint_state_t maint;
    logic [4:0]   maint_count;
    logic [2:0]   ack_count;
    logic         sleep_want;
    logic         reload_pending;
    logic         take_ok;
    logic         fire_close;
    logic         fire_quiet;

    // Bank state, updated from the registered command
    logic [3:0]  bank_open;
    logic [12:0] bank_row [4];
    logic [3:0]  act_wait [4];
    logic [3:0]  col_wait [4];
    logic [3:0]  pre_wait [4];
    logic [3:0]  rrd_wait;
    logic [3:0]  read_wait;
    logic [3:0]  write_wait;

    // Current transfer
    logic        cur_valid;
    logic [1:0]  cur_kind;
    logic        cur_engine;
    logic [1:0]  cur_bank;
    logic [12:0] cur_row;
    logic [2:0]  cur_col;
    logic        cur_started;
    logic [2:0]  beat;
    logic [2:0]  beat_timer;

    // Next request, one cycle behind the arbiter, and the target of the
    // look-ahead flags one cycle later
    logic        look_valid;
    logic [1:0]  look_bank;
    logic [12:0] look_row;
    logic [1:0]  fire_look_bank;
    logic [12:0] fire_look_row;

    // Issue conditions, per bank and then per transfer
    logic [3:0] open_a, cur_match_a, look_match_a, act_ok_a, col_ok_a, pre_ok_a;
    logic       rrd_ok_a, read_ok_a, write_ok_a;
    logic fire_first, fire_pre, fire_act, fire_all, fire_refresh, fire_look_pre, fire_look_act;

    // Command chosen this cycle and the one before
    logic [3:0]  cmd;
    logic [1:0]  cmd_bank;
    logic [12:0] cmd_addr;
    logic        issue_beat;
    logic [3:0]  cmd_q;
    logic [1:0]  ba_q;
    logic [12:0] a_q;

    // Initialization command, one cycle ahead
    logic [3:0]  init_cmd;
    logic [12:0] init_addr;

    logic beat_due;
    logic issued;
    logic issued_before;
    logic accepted;
    logic accepted_before;

    wire [1:0]  req_bank    = req_addr[10:9];
    wire [12:0] req_row     = req_addr[23:11];
    wire        cur_write   = (cur_kind == KIND_WRITE);
    wire        cur_burst   = cur_valid && (cur_kind != KIND_REFRESH);
    wire        cur_refresh = cur_valid && (cur_kind == KIND_REFRESH);
    wire        accept      = req_valid && req_ready;

    // The issue conditions see a command or a new transfer three cycles
    // later, so only a scheduled beat may go out in the two cycles after
    // either.
    wire guard = issued || issued_before || accepted || accepted_before;

    wire look_allowed = look_valid && take_ok &&
                        (!cur_valid || ((cur_kind != KIND_REFRESH) && (look_bank != cur_bank)));

    assign req_ready = take_ok &&
                       (!cur_valid || ((cur_kind != KIND_REFRESH) && beat_due && (beat == 3'd7)));

    // Pick one command per cycle
    always_comb begin
        cmd        = CMD_NOP;
        cmd_bank   = '0;
        cmd_addr   = '0;
        issue_beat = 1'b0;

        if (!init_done) begin
            cmd      = init_cmd;
            cmd_addr = init_addr;
        end else if (beat_due) begin
            cmd        = cur_write ? CMD_WRITE : CMD_READ;
            cmd_bank   = cur_bank;
            cmd_addr   = {4'b0, cur_col, beat, 3'b000};
            issue_beat = 1'b1;
        end else if (guard) begin
            cmd = CMD_NOP;
        end else if (fire_first) begin
            cmd        = cur_write ? CMD_WRITE : CMD_READ;
            cmd_bank   = cur_bank;
            cmd_addr   = {4'b0, cur_col, 3'b000, 3'b000};
            issue_beat = 1'b1;
        end else if (fire_pre) begin
            cmd      = CMD_PRE;
            cmd_bank = cur_bank;
        end else if (fire_act) begin
            cmd      = CMD_ACT;
            cmd_bank = cur_bank;
            cmd_addr = cur_row;
        end else if (fire_all) begin
            cmd          = CMD_PRE;
            cmd_addr[10] = 1'b1;
        end else if (fire_refresh) begin
            cmd = CMD_REF;
        end else if (fire_close) begin
            cmd          = CMD_PRE;
            cmd_addr[10] = 1'b1;
        end else if (fire_quiet) begin
            cmd      = (maint == MAINT_MODE) ? CMD_MRS : CMD_REF;
            cmd_addr = (maint == MAINT_MODE) ? MODE_WORD : 13'd0;
        end else if (fire_look_pre) begin
            cmd      = CMD_PRE;
            cmd_bank = fire_look_bank;
        end else if (fire_look_act) begin
            cmd      = CMD_ACT;
            cmd_bank = fire_look_bank;
            cmd_addr = fire_look_row;
        end
    end

    // Run the initialization sequence
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            init_state   <= INIT_CKE_LOW;
            init_count   <= 16'(CKE_LOW_CYCLES);
            init_done    <= 1'b0;
            init_cmd     <= CMD_NOP;
            init_addr    <= '0;
            cke_released <= 1'b0;
        end else begin
            init_cmd  <= CMD_NOP;
            init_addr <= '0;
            if (init_state == RUN) begin
                init_done <= 1'b1;
            end else if (init_count != 0) begin
                init_count <= init_count - 16'd1;
            end else begin
                case (init_state)
                    INIT_CKE_LOW: begin
                        cke_released <= 1'b1;
                        init_state   <= INIT_WAIT;
                        init_count   <= 16'(INIT_CYCLES);
                    end
                    INIT_WAIT: begin
                        init_state <= INIT_PRECHARGE;
                    end
                    INIT_PRECHARGE: begin
                        init_cmd   <= CMD_PRE;
                        init_addr  <= 13'h0400;
                        init_state <= INIT_REFRESH1;
                        init_count <= 16'(T_RP - 1);
                    end
                    INIT_REFRESH1: begin
                        init_cmd   <= CMD_REF;
                        init_state <= INIT_REFRESH2;
                        init_count <= 16'(T_RFC - 1);
                    end
                    INIT_REFRESH2: begin
                        init_cmd   <= CMD_REF;
                        init_state <= INIT_MODE;
                        init_count <= 16'(T_RFC - 1);
                    end
                    default: begin
                        init_cmd   <= CMD_MRS;
                        init_addr  <= MODE_WORD;
                        init_state <= RUN;
                    end
                endcase
            end
        end
    end

    // Stop taking transfers a cycle after a sleep or reload is wanted. The
    // state leaves MAINT_RUN only in a cycle with no transfer current or taken.
    wire stop_now = sleep_want || reload_pending || (maint != MAINT_RUN);

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            take_ok <= 1'b0;
        else
            take_ok <= init_done && !stop_now;
    end

    // Sleep and reload between transfers. A self-refresh exit always ends
    // with PRE all and the mode register set, which also serves a reload.
    // fire_close and fire_quiet are set only with no transfer in the cycle
    // before, so no other command flag is set beside them and each issues
    // whenever the guard lets it.
    wire maint_command = init_done && !guard;
    wire mode_loaded   = maint_command && fire_quiet && (maint == MAINT_MODE);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            maint          <= MAINT_RUN;
            maint_count    <= '0;
            ack_count      <= '0;
            sleep_want     <= 1'b0;
            sleep_ack      <= 1'b0;
            reload_pending <= 1'b0;
            reload_done    <= 1'b0;
        end else begin
            sleep_want     <= sleep_req && init_done;
            reload_pending <= reload_start || (reload_pending && !mode_loaded);
            reload_done    <= mode_loaded && reload_pending && !reload_start;
            if (maint_count != 0)
                maint_count <= maint_count - 5'd1;
            if (ack_count != 0)
                ack_count <= ack_count - 3'd1;
            if (ack_count == 3'd1)
                sleep_ack <= 1'b0;

            case (maint)
                MAINT_RUN: begin
                    if (stop_now && !cur_valid && !accept && sleep_want)
                        maint <= MAINT_CLOSE;
                    else if (stop_now && !cur_valid && !accept)
                        maint <= MAINT_PRECHARGE;
                end
                MAINT_CLOSE: begin
                    if (maint_command && fire_close)
                        maint <= MAINT_ENTER;
                end
                MAINT_ENTER: begin
                    if (maint_command && fire_quiet) begin
                        maint       <= MAINT_ASLEEP;
                        maint_count <= 5'(SLEEP_HOLD);
                    end
                end
                MAINT_ASLEEP: begin
                    if (maint_count == 0)
                        sleep_ack <= 1'b1;
                    if (sleep_ack && !sleep_want) begin
                        maint       <= MAINT_WAKE;
                        maint_count <= 5'(WAKE_LOW + T_XSR);
                    end
                end
                MAINT_WAKE: begin
                    if (maint_count == 0)
                        maint <= MAINT_PRECHARGE;
                end
                MAINT_PRECHARGE: begin
                    if (maint_command && fire_close)
                        maint <= MAINT_MODE;
                end
                default: begin
                    if (mode_loaded) begin
                        maint <= MAINT_RUN;
                        if (sleep_ack)
                            ack_count <= 3'(WAKE_DONE);
                    end
                end
            endcase
        end
    end

    // Hold CKE low from the self-refresh command until WAKE_LOW cycles after
    // the request falls, so that the pin clock has settled before CKE rises
    wire sleep_entry = (maint == MAINT_ENTER) && maint_command && fire_quiet;
    wire cke_now     = cke_released && !(sleep_entry || (maint == MAINT_ASLEEP) ||
                         ((maint == MAINT_WAKE) && (maint_count > 5'(T_XSR))));

    // Register the issue conditions and beat timing
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fire_first    <= 1'b0;
            fire_pre      <= 1'b0;
            fire_act      <= 1'b0;
            fire_all      <= 1'b0;
            fire_refresh  <= 1'b0;
            fire_close    <= 1'b0;
            fire_quiet    <= 1'b0;
            fire_look_pre <= 1'b0;
            fire_look_act <= 1'b0;
            beat_due      <= 1'b0;
            issued        <= 1'b0;
            issued_before <= 1'b0;
            accepted      <= 1'b0;
            accepted_before <= 1'b0;
        end else begin
            fire_first    <= cur_burst && !cur_started && open_a[cur_bank] && cur_match_a[cur_bank] &&
                             col_ok_a[cur_bank] && (cur_write ? write_ok_a : read_ok_a);
            fire_pre      <= cur_burst && !cur_started && open_a[cur_bank] && !cur_match_a[cur_bank] &&
                             pre_ok_a[cur_bank];
            fire_act      <= cur_burst && !cur_started && !open_a[cur_bank] && act_ok_a[cur_bank] && rrd_ok_a;
            fire_all      <= cur_refresh && (open_a != 4'b0) && (pre_ok_a == 4'b1111);
            fire_refresh  <= cur_refresh && (open_a == 4'b0) && (act_ok_a == 4'b1111);
            fire_close    <= !cur_valid && (maint == MAINT_CLOSE || maint == MAINT_PRECHARGE) &&
                             (pre_ok_a == 4'b1111);
            fire_quiet    <= !cur_valid && (maint == MAINT_ENTER || maint == MAINT_MODE) &&
                             (open_a == 4'b0) && (act_ok_a == 4'b1111);
            fire_look_pre <= look_allowed && open_a[look_bank] && !look_match_a[look_bank] && pre_ok_a[look_bank];
            fire_look_act <= look_allowed && !open_a[look_bank] && act_ok_a[look_bank] && rrd_ok_a;
            beat_due      <= cur_valid && cur_started && (beat_timer == 3'd1) && !accept;
            issued        <= (cmd != CMD_NOP);
            issued_before <= issued;
            accepted      <= accept;
            accepted_before <= accepted;
        end
    end

    // Track the current transfer
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            cur_valid   <= 1'b0;
            cur_kind    <= KIND_READ;
            cur_engine  <= 1'b0;
            cur_bank    <= '0;
            cur_row     <= '0;
            cur_col     <= '0;
            cur_started <= 1'b0;
            beat        <= '0;
            beat_timer  <= '0;
            look_valid  <= 1'b0;
            look_bank   <= '0;
            look_row    <= '0;
            fire_look_bank <= '0;
            fire_look_row  <= '0;
        end else begin
            if (beat_timer != 0)
                beat_timer <= beat_timer - 3'd1;

            if (issue_beat) begin
                cur_started <= 1'b1;
                beat        <= beat + 3'd1;
                beat_timer  <= 3'(BL - 1);
            end

            if (cur_valid && (cur_kind == KIND_REFRESH) && (cmd == CMD_REF))
                cur_valid <= 1'b0;
            else if (issue_beat && (beat == 3'd7))
                cur_valid <= 1'b0;

            if (accept) begin
                cur_valid   <= 1'b1;
                cur_kind    <= req_kind;
                cur_engine  <= req_engine;
                cur_bank    <= req_bank;
                cur_row     <= req_row;
                cur_col     <= req_addr[8:6];
                cur_started <= 1'b0;
                beat        <= '0;
            end

            look_valid <= req_valid && (req_kind != KIND_REFRESH);
            look_bank  <= req_bank;
            look_row   <= req_row;

            // The arbiter can replace a waiting request in any cycle, so a
            // look-ahead command goes to the bank and row that its flag was
            // computed for, never to the request that has just replaced it
            fire_look_bank <= look_bank;
            fire_look_row  <= look_row;
        end
    end

    // Timer load for a spacing in cycles. A command reaches the timers one
    // cycle late and the issue conditions two more cycles later.
    function automatic logic [3:0] late(input int spacing);
        return (spacing > 3) ? 4'(spacing - 3) : 4'd0;
    endfunction

    function automatic logic [3:0] hold_max(input logic [3:0] count, input logic [3:0] load);
        logic [3:0] next = (count != 0) ? count - 4'd1 : 4'd0;
        return (load > next) ? load : next;
    endfunction

    function automatic logic [3:0] count_down(input logic [3:0] count);
        return (count != 0) ? count - 4'd1 : 4'd0;
    endfunction

    // Whether a timer reads zero next cycle, without building its next value
    function automatic logic clear_next(input logic [3:0] count, input logic load, input logic [3:0] value);
        return (count <= 4'd1) && !(load && (value != 0));
    endfunction

    // Apply last cycle's command to the bank state
    logic [3:0]  open_next;
    logic [12:0] row_next [4];
    logic [3:0]  act_next [4];
    logic [3:0]  col_next [4];
    logic [3:0]  pre_next [4];
    logic [3:0]  rrd_next;
    logic [3:0]  read_next;
    logic [3:0]  write_next;
    logic [3:0]  act_clear, col_clear, pre_clear;
    logic        rrd_clear, read_clear, write_clear;

    // Decode last cycle's command into registers
    logic       q_act, q_read, q_write, q_ref, q_mrs;
    logic [3:0] activated, precharged, written, read_from;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            q_act      <= 1'b0;
            q_read     <= 1'b0;
            q_write    <= 1'b0;
            q_ref      <= 1'b0;
            q_mrs      <= 1'b0;
            activated  <= '0;
            precharged <= '0;
            written    <= '0;
            read_from  <= '0;
        end else begin
            q_act   <= (cmd == CMD_ACT);
            q_read  <= (cmd == CMD_READ);
            q_write <= (cmd == CMD_WRITE);
            q_ref   <= (cmd == CMD_REF);
            q_mrs   <= (cmd == CMD_MRS);
            for (int b = 0; b < 4; b++) begin
                activated[b]  <= (cmd == CMD_ACT) && (cmd_bank == 2'(b));
                precharged[b] <= (cmd == CMD_PRE) && (cmd_addr[10] || (cmd_bank == 2'(b)));
                written[b]    <= (cmd == CMD_WRITE) && (cmd_bank == 2'(b));
                read_from[b]  <= (cmd == CMD_READ) && (cmd_bank == 2'(b));
            end
        end
    end

    // Compare rows against the stored and the just-activated row in parallel
    wire new_row_req = (a_q == req_row);
    wire new_row_cur = (a_q == cur_row);

    always_comb begin
        rrd_clear   = clear_next(rrd_wait, q_act, late(T_RRD));
        read_clear  = clear_next(read_wait, q_read || q_write, late(BL));
        write_clear = clear_next(write_wait, q_read || q_write, late(BL));
        for (int b = 0; b < 4; b++) begin
            act_clear[b] = clear_next(act_wait[b], q_ref, late(T_RFC)) &&
                           clear_next(act_wait[b], activated[b], late(T_RC));
            col_clear[b] = clear_next(col_wait[b], activated[b], late(T_RCD));
            pre_clear[b] = clear_next(pre_wait[b], activated[b] || written[b] || read_from[b], 4'd1);
        end
    end

    always_comb begin
        rrd_next   = q_act ? late(T_RRD) : count_down(rrd_wait);
        read_next  = (q_read || q_write) ? hold_max(read_wait, late(BL)) : count_down(read_wait);
        write_next = q_read  ? hold_max(write_wait, late(CL + BL + 1))
                   : q_write ? hold_max(write_wait, late(BL))
                   : count_down(write_wait);

        for (int b = 0; b < 4; b++) begin
            open_next[b] = bank_open[b];
            row_next[b]  = bank_row[b];
            act_next[b]  = count_down(act_wait[b]);
            col_next[b]  = count_down(col_wait[b]);
            pre_next[b]  = count_down(pre_wait[b]);

            if (q_ref)
                act_next[b] = hold_max(act_wait[b], late(T_RFC));
            if (q_mrs)
                act_next[b] = hold_max(act_wait[b], late(T_MRD));
            if (precharged[b]) begin
                open_next[b] = 1'b0;
                act_next[b]  = hold_max(act_wait[b], late(T_RP));
            end
            if (activated[b]) begin
                open_next[b] = 1'b1;
                row_next[b]  = a_q;
                col_next[b]  = late(T_RCD);
                pre_next[b]  = hold_max(pre_wait[b], late(T_RAS));
                act_next[b]  = hold_max(act_wait[b], late(T_RC));
            end
            if (written[b])
                pre_next[b] = hold_max(pre_wait[b], late(BL + T_WR));
            if (read_from[b])
                pre_next[b] = hold_max(pre_wait[b], late(BL));
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bank_open   <= '0;
            rrd_wait    <= '0;
            read_wait   <= '0;
            write_wait  <= '0;
            for (int b = 0; b < 4; b++) begin
                bank_row[b] <= '0;
                act_wait[b] <= '0;
                col_wait[b] <= '0;
                pre_wait[b] <= '0;
            end
            open_a       <= '0;
            cur_match_a  <= '0;
            look_match_a <= '0;
            act_ok_a     <= '0;
            col_ok_a     <= '0;
            pre_ok_a     <= '0;
            rrd_ok_a     <= 1'b0;
            read_ok_a    <= 1'b0;
            write_ok_a   <= 1'b0;
        end else begin
            bank_open  <= open_next;
            rrd_wait   <= rrd_next;
            read_wait  <= read_next;
            write_wait <= write_next;
            for (int b = 0; b < 4; b++) begin
                bank_row[b] <= row_next[b];
                act_wait[b] <= act_next[b];
                col_wait[b] <= col_next[b];
                pre_wait[b] <= pre_next[b];
            end

            open_a     <= open_next;
            rrd_ok_a   <= rrd_clear;
            read_ok_a  <= read_clear;
            write_ok_a <= write_clear;
            for (int b = 0; b < 4; b++) begin
                cur_match_a[b]  <= activated[b] ? new_row_cur : (bank_row[b] == cur_row);
                look_match_a[b] <= activated[b] ? new_row_req : (bank_row[b] == req_row);
                act_ok_a[b]     <= act_clear[b];
                col_ok_a[b]     <= col_clear[b];
                pre_ok_a[b]     <= pre_clear[b];
            end
        end
    end

    // Count data words of each column command, and mark the read-back's and
    // the memory test's. A column command is a scheduled beat, so the marks
    // are taken from issue_beat and the direction rather than from cmd, and
    // the write data requests come from registers.
    logic [3:0] write_words;
    logic [3:0] read_words;
    logic       readback_words;
    logic       engine_reads;
    logic       engine_writes;
    logic [READ_DELAY-1:0] read_pipe;
    logic [READ_DELAY-1:0] readback_pipe;
    logic [READ_DELAY-1:0] engine_pipe;

    wire read_command  = issue_beat && !cur_write;
    wire write_command = issue_beat && cur_write;
    wire writes_next   = write_command || (write_words > 4'd1);
    wire engine_next   = write_command ? cur_engine : engine_writes;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_words      <= '0;
            read_words       <= '0;
            readback_words   <= 1'b0;
            engine_reads     <= 1'b0;
            engine_writes    <= 1'b0;
            wdata_req        <= 1'b0;
            wdata_req_engine <= 1'b0;
            read_pipe        <= '0;
            readback_pipe    <= '0;
            engine_pipe      <= '0;
        end else begin
            write_words <= (cmd == CMD_WRITE) ? 4'(BL) : count_down(write_words);
            read_words  <= (cmd == CMD_READ)  ? 4'(BL) : count_down(read_words);
            if (read_command) begin
                readback_words <= (cur_kind == KIND_READBACK);
                engine_reads   <= cur_engine;
            end
            engine_writes    <= engine_next;
            wdata_req        <= writes_next && !engine_next;
            wdata_req_engine <= writes_next && engine_next;
            read_pipe     <= {read_pipe[READ_DELAY-2:0], read_words != 0};
            readback_pipe <= {readback_pipe[READ_DELAY-2:0], readback_words};
            engine_pipe   <= {engine_pipe[READ_DELAY-2:0], engine_reads};
        end
    end

    // Delay the command to meet the write data
    logic [3:0]  cmd_p1, cmd_p2;
    logic [1:0]  ba_p1,  ba_p2;
    logic [12:0] a_p1,   a_p2;
    logic        oe_p1,  oe_p2;
    logic        cke_q,  cke_p1, cke_p2;
    logic [3:0]  dqm_q;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            cmd_q  <= 4'b1111;
            cmd_p1 <= 4'b1111;
            cmd_p2 <= 4'b1111;
            oe_p1  <= 1'b0;
            oe_p2  <= 1'b0;
            cke_q  <= 1'b0;
            cke_p1 <= 1'b0;
            cke_p2 <= 1'b0;
            dqm_q  <= 4'hF;
        end else begin
            cmd_q  <= cmd;
            cmd_p1 <= cmd_q;
            cmd_p2 <= cmd_p1;
            oe_p1  <= wdata_req || wdata_req_engine;
            oe_p2  <= oe_p1;
            cke_q  <= cke_now;
            cke_p1 <= cke_q;
            cke_p2 <= cke_p1;
            dqm_q  <= init_done ? wmask : 4'hF;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ba_q  <= '0;
            a_q   <= '0;
            ba_p1 <= '0;
            a_p1  <= '0;
            ba_p2 <= '0;
            a_p2  <= '0;
        end else begin
            ba_q  <= cmd_bank;
            a_q   <= cmd_addr;
            ba_p1 <= ba_q;
            a_p1  <= a_q;
            ba_p2 <= ba_p1;
            a_p2  <= a_p1;
        end
    end

    // Register the pins in the I/O cells
    bvm_io_out_reg #(.WIDTH(5), .RESET_VALUE(5'b01111)) u_cmd_pins (
        .clk (clk),
        .rst (rst),
        .d   ({cke_p2, cmd_p2}),
        .pad ({sdr_cke, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n})
    );

    bvm_io_out_reg #(.WIDTH(15), .RESET_VALUE('0)) u_addr_pins (
        .clk (clk),
        .rst (rst),
        .d   ({ba_p2, a_p2}),
        .pad ({sdr_ba, sdr_a})
    );

    bvm_io_out_reg #(.WIDTH(4), .RESET_VALUE(4'hF)) u_dqm_pins (
        .clk (clk),
        .rst (rst),
        .d   (dqm_q),
        .pad (sdr_dqm)
    );

    bvm_io_out_reg #(.WIDTH(32), .RESET_VALUE('0)) u_dq_pins (
        .clk (clk),
        .rst (rst),
        .d   (wdata),
        .pad (sdr_dq_o)
    );

    bvm_io_oe_reg #(.WIDTH(32)) u_dq_enable (
        .clk    (clk),
        .rst    (rst),
        .oe     (oe_p2),
        .pad_oe (sdr_dq_oe)
    );

    logic [31:0] dq_in;

    bvm_io_in_reg #(.WIDTH(32)) u_dq_in (
        .clk (clk),
        .pad (sdr_dq_i),
        .q   (dq_in)
    );

    // Pass read data to the reader that asked for it
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rdata_valid    <= 1'b0;
            rdata_readback <= 1'b0;
            rdata_engine   <= 1'b0;
        end else begin
            rdata_valid    <= read_pipe[READ_DELAY-1] && !readback_pipe[READ_DELAY-1] &&
                              !engine_pipe[READ_DELAY-1];
            rdata_readback <= read_pipe[READ_DELAY-1] && readback_pipe[READ_DELAY-1];
            rdata_engine   <= read_pipe[READ_DELAY-1] && engine_pipe[READ_DELAY-1];
        end
    end

    always_ff @(posedge clk) rdata <= dq_in;

endmodule

`default_nettype wire
