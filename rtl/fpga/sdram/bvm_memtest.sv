// SDRAM memory test engine

`default_nettype none

module bvm_memtest (
    input  wire logic        clk,
    input  wire logic        rst,

    input  wire logic        memtest_mode,
    input  wire logic        memtest_ready,

    input  wire logic        start,
    input  wire logic [3:0]  tests,
    input  wire logic [23:0] base,
    input  wire logic [24:0] count,
    input  wire logic [31:0] seed,

    output logic             burst_valid,
    input  wire logic        burst_ready,
    output logic             burst_write,
    output logic [23:6]      burst_addr,
    input  wire logic        wdata_req,
    output logic [31:0]      wdata,
    output logic             wdata_valid,
    output logic [3:0]       wmask,
    input  wire logic        rdata_valid,
    input  wire logic [31:0] rdata,

    output logic             reload_start,
    input  wire logic        reload_done,

    output logic [31:0]      status,
    output logic [31:0]      errors,
    output logic [23:0]      first_address,
    output logic [31:0]      first_expected,
    output logic [31:0]      first_read,
    output logic [31:0]      dq_lanes,
    output logic [23:0]      address_lanes,
    output logic [3:0]       dqm_lanes
);

    localparam logic [2:0] TEST_NONE       = 3'd0;
    localparam logic [2:0] TEST_DQ         = 3'd1;
    localparam logic [2:0] TEST_ADDRESS    = 3'd2;
    localparam logic [2:0] TEST_DQM        = 3'd3;
    localparam logic [2:0] TEST_RANDOM     = 3'd4;
    localparam logic [2:0] TEST_COMPLEMENT = 3'd5;

    localparam logic [31:0] WALK_BACKGROUND = 32'h5555_5555;
    localparam logic [31:0] LFSR_TAPS       = 32'h8020_0003;
    localparam logic [31:0] SEED_FOR_ZERO   = 32'h0000_0001;
    localparam logic [4:0]  WALK_LAST       = 5'd24;

    typedef enum logic [3:0] {
        S_IDLE, S_RANGE, S_CHECK, S_WAIT, S_RELOAD, S_NEXT, S_DECODE, S_SETUP, S_ISSUE, S_DRAIN
    } state_t;

    state_t state;

    // Run parameters, taken at the start
    logic [3:0]  run_tests;
    logic [23:0] run_base;
    logic [24:0] run_count;
    logic [31:0] run_seed;
    logic [5:0]  last_word;
    logic [17:0] random_span;
    logic [18:0] random_bursts;
    logic        random_single;
    logic        random_range;

    // Phase: a test, its step and the walk address or DQM round, with the
    // decoded flags that the data path reads
    logic [2:0]  test;
    logic [1:0]  step;
    logic [4:0]  index;
    logic        phase_write;
    logic        on_dq;
    logic        on_walk;
    logic        on_dqm;
    logic        on_random;
    logic        on_pattern;
    logic        walk_single;
    logic        walk_read_back;
    logic        dqm_masked;
    logic        dqm_read_back;
    logic        complement;
    logic [23:0] walk_written;
    logic        walk_none;
    logic        index_last;
    logic [4:0]  index_after;
    logic [4:0]  index_before;
    logic [18:0] phase_bursts;
    logic        phase_single;
    logic [23:6] phase_block;

    // Command side
    logic [4:0]  command_index;
    logic [18:0] command_left;
    logic        command_more;
    logic        command_final;
    logic [23:6] command_block;
    logic [23:0] command_walk;
    logic        command_walk_zero;

    // Data side
    logic [4:0]  data_index;
    logic [5:0]  data_word;
    logic [5:0]  data_word_after;
    logic [31:0] data_word_one;
    logic [18:0] data_left;
    logic        data_first;
    logic        data_final;
    logic        data_last;
    logic        data_done;
    logic        data_on_written;
    logic [23:6] data_block;
    logic [23:0] data_walk;
    logic        data_walk_zero;
    logic        data_outside;
    logic        data_on_walk;
    logic [31:0] lfsr;

    // Status
    logic [3:0]  runs_started;
    logic        mode_seen;
    logic        running;
    logic        done;
    logic        range_error;
    logic        aborted;
    logic        errors_seen;
    logic [2:0]  first_test;

    // Step a walk address: 0, then 2^0 to 2^23. A walk address holds one bit
    // at most, so a flag kept beside it stands for its zero test.
    function automatic logic [23:0] walk_next(input logic [22:0] address, input logic zero);
        return {address, zero};
    endfunction

    // Block of burst n of the DQ walk and the DQM test, one in each bank
    function automatic logic [23:6] bank_block(input logic dqm, input logic [1:0] n);
        return {n, 13'd0, 2'd0, dqm};
    endfunction

    // Choose the next phase
    logic [2:0] next_test;
    logic [1:0] next_step;
    logic [4:0] next_index;
    logic [2:0] following_test;
    logic [1:0] following_step;
    logic [4:0] following_index;

    function automatic logic [2:0] test_after(input logic [2:0] last, input logic [3:0] selected,
                                              input logic random_selected);
        logic before_dq, before_address, before_dqm, before_random;
        before_dq      = (last == TEST_NONE);
        before_address = before_dq || (last == TEST_DQ);
        before_dqm     = before_address || (last == TEST_ADDRESS);
        before_random  = before_dqm || (last == TEST_DQM);
        if (before_dq && selected[0])
            return TEST_DQ;
        if (before_address && selected[1])
            return TEST_ADDRESS;
        if (before_dqm && selected[2])
            return TEST_DQM;
        if (before_random && selected[3] && random_selected)
            return TEST_RANDOM;
        return TEST_NONE;
    endfunction

    // Find the next phase in two register steps. The phase changes only in
    // S_NEXT, which comes back no sooner than four cycles later.
    logic [2:0] later_test;
    logic       following_none;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            later_test      <= TEST_NONE;
            following_test  <= TEST_NONE;
            following_none  <= 1'b1;
            following_step  <= '0;
            following_index <= '0;
        end else begin
            later_test      <= test_after(test, run_tests, random_range);
            following_test  <= next_test;
            following_none  <= next_test == TEST_NONE;
            following_step  <= next_step;
            following_index <= next_index;
        end
    end

    always_comb begin
        next_test  = test;
        next_step  = step + 2'd1;
        next_index = index;
        case (test)
            TEST_DQ, TEST_RANDOM: begin
                if (step == 2'd1) begin
                    next_test = (test == TEST_RANDOM) ? TEST_COMPLEMENT : later_test;
                    next_step = 2'd0;
                end
            end
            TEST_COMPLEMENT: begin
                if (step == 2'd1)
                    next_test = TEST_NONE;
            end
            TEST_ADDRESS: begin
                if (step == 2'd3) begin
                    next_step  = 2'd1;
                    next_index = index_after;
                    if (index_last) begin
                        next_test  = later_test;
                        next_step  = 2'd0;
                        next_index = 5'd0;
                    end
                end
            end
            TEST_DQM: begin
                if (step == 2'd2) begin
                    next_step  = 2'd0;
                    next_index = 5'd1;
                    if (index[0]) begin
                        next_test  = later_test;
                        next_index = 5'd0;
                    end
                end
            end
            default: begin
                next_test  = later_test;
                next_step  = 2'd0;
                next_index = 5'd0;
            end
        endcase
    end

    // Word of the data side: value, write mask and whether a read checks it
    logic [31:0] word_value;
    logic [3:0]  word_mask;
    logic        word_checked;
    logic [31:0] word_pattern;

    wire [31:0] dqm_background = {32{index[0]}};
    wire [23:0] word_lanes     = data_on_written ? walk_written : data_walk ^ walk_written;

    // Pattern of the DQ walks, the address walk and the DQM test for a word
    // number given as its one-hot low bits and its bit 5
    function automatic logic [31:0] pattern_of(input logic [31:0] one, input logic [5:0] word,
                                               input logic on_written);
        logic [31:0] pattern;
        pattern = word[5] ? ~one : one;
        if (on_walk)
            pattern = (step == 2'd1 || (walk_read_back && on_written)) ? ~WALK_BACKGROUND : WALK_BACKGROUND;
        if (on_dqm)
            for (int lane = 0; lane < 4; lane++)
                pattern[8*lane +: 8] = (step == 2'd0 || (dqm_read_back && word[lane]))
                                       ? dqm_background[8*lane +: 8] : ~dqm_background[8*lane +: 8];
        return pattern;
    endfunction

    always_comb begin
        word_value   = on_pattern ? word_pattern : (complement ? ~lfsr : lfsr);
        word_mask    = data_outside ? 4'hF : 4'h0;
        word_checked = !data_outside;
        if (on_dq) begin
            word_mask    = 4'h0;
            word_checked = 1'b1;
        end else if (on_walk) begin
            word_checked = data_on_walk;
            word_mask    = word_checked ? 4'h0 : 4'hF;
        end else if (on_dqm) begin
            word_mask    = dqm_masked ? data_word[3:0] : 4'h0;
            word_checked = 1'b1;
        end
    end

    // Block after a given one. The next walk address above bit 5 is the
    // walk address shifted, whatever its zero flag.
    function automatic logic [23:6] block_after(input logic [23:6] block, input logic [22:5] walk,
                                                input logic [1:0] bank);
        if (on_random)
            return block + 18'd1;
        if (on_walk)
            return walk_single ? block : walk;
        return bank_block(on_dqm, bank);
    endfunction

    // Take the controller's data strobes into registers first. A write word
    // is then valued in the cycle after its request and leaves a cycle later.
    // The strobe of the phase is chosen before the register, because the
    // phase changes in S_DECODE, two cycles ahead of any data event.
    logic        write_word;
    logic        data_strobe;
    logic [31:0] read_data;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_word  <= 1'b0;
            data_strobe <= 1'b0;
        end else begin
            write_word  <= wdata_req;
            data_strobe <= phase_write ? wdata_req : rdata_valid;
        end
    end

    always_ff @(posedge clk) read_data <= rdata;

    wire data_event = (state == S_ISSUE || state == S_DRAIN) && data_strobe;
    wire burst_end  = data_event && data_last;
    wire leaving    = mode_seen && !memtest_mode;
    wire granted    = burst_ready && state == S_ISSUE;

    // Written-word flag of a phase's first burst and of the burst after this one
    logic phase_on_written;
    logic next_on_written;

    logic range_over;
    logic [25:0] range_end;
    logic [24:0] last_address;

    // Step the run
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state             <= S_IDLE;
            run_tests         <= '0;
            run_base          <= '0;
            run_count         <= '0;
            runs_started      <= '0;
            run_seed          <= SEED_FOR_ZERO;
            last_word         <= '0;
            random_span       <= '0;
            random_bursts     <= '0;
            random_single     <= 1'b0;
            random_range      <= 1'b0;
            range_end         <= '0;
            last_address      <= '0;
            range_over        <= 1'b0;
            test              <= TEST_NONE;
            step              <= '0;
            index             <= '0;
            index_last        <= 1'b0;
            index_after       <= 5'd1;
            phase_write       <= 1'b0;
            on_dq             <= 1'b0;
            on_walk           <= 1'b0;
            on_dqm            <= 1'b0;
            on_random         <= 1'b0;
            on_pattern        <= 1'b0;
            walk_single       <= 1'b0;
            walk_read_back    <= 1'b0;
            dqm_masked        <= 1'b0;
            dqm_read_back     <= 1'b0;
            complement        <= 1'b0;
            walk_written      <= '0;
            walk_none         <= 1'b1;
            phase_on_written  <= 1'b1;
            next_on_written   <= 1'b0;
            index_before      <= '1;
            phase_bursts      <= '0;
            phase_single      <= 1'b0;
            phase_block       <= '0;
            command_index     <= '0;
            command_left      <= '0;
            command_more      <= 1'b0;
            command_final     <= 1'b0;
            command_block     <= '0;
            command_walk      <= '0;
            command_walk_zero <= 1'b1;
            burst_valid       <= 1'b0;
            data_index        <= '0;
            data_word         <= '0;
            data_word_after   <= 6'd1;
            data_word_one     <= 32'd1;
            data_left         <= '0;
            data_first        <= 1'b0;
            data_final        <= 1'b0;
            data_last         <= 1'b0;
            data_done         <= 1'b1;
            data_on_written   <= 1'b0;
            data_block        <= '0;
            data_walk         <= '0;
            data_walk_zero    <= 1'b1;
            lfsr              <= SEED_FOR_ZERO;
            mode_seen         <= 1'b0;
            running           <= 1'b0;
            done              <= 1'b0;
            range_error       <= 1'b0;
            aborted           <= 1'b0;
            reload_start      <= 1'b0;
        end else begin
            mode_seen    <= memtest_mode;
            reload_start <= 1'b0;

            // Derive the random range from the parameters taken, one carry
            // chain a step. The reload after the start gives them time to settle.
            range_over    <= range_end[25] || (range_end[24] && range_end[23:0] != 24'd0);
            last_address  <= range_end[24:0] - 25'd1;
            last_word     <= last_address[5:0];
            random_span   <= last_address[23:6] - run_base[23:6];
            random_bursts <= 19'(random_span) + 19'd1;
            random_single <= random_span == 18'd0;
            random_range  <= run_count != 25'd0;

            // Sample the next burst's written-word flag. Its inputs change only
            // in S_DECODE, in S_SETUP and at a burst end, and the burst end
            // that takes it comes at least 63 data events later.
            next_on_written <= walk_single || data_index == index_before;

            // Offer a burst from the cycle after S_SETUP until the last grant
            burst_valid <= !leaving && (state == S_SETUP ||
                           (state == S_ISSUE && command_more && !(burst_ready && command_final)));

            case (state)
                S_IDLE: begin
                    if (start && memtest_mode) begin
                        run_tests   <= tests;
                        run_base    <= base;
                        run_count   <= count;
                        runs_started <= runs_started + 4'd1;
                        range_end   <= {2'b00, base} + {1'b0, count};
                        run_seed    <= (seed == 32'd0) ? SEED_FOR_ZERO : seed;
                        done        <= 1'b0;
                        aborted     <= 1'b0;
                        range_error <= 1'b0;
                        state       <= S_RANGE;
                    end
                end
                S_RANGE: begin
                    state <= S_CHECK;
                end
                S_CHECK: begin
                    if (range_over) begin
                        range_error <= 1'b1;
                        done        <= 1'b1;
                        state       <= S_IDLE;
                    end else begin
                        running <= 1'b1;
                        state   <= S_WAIT;
                    end
                end
                S_WAIT: begin
                    if (memtest_ready) begin
                        reload_start <= 1'b1;
                        test         <= TEST_NONE;
                        state        <= S_RELOAD;
                    end
                end
                S_RELOAD: begin
                    if (reload_done)
                        state <= S_NEXT;
                end
                S_NEXT: begin
                    test        <= following_test;
                    step        <= following_step;
                    index       <= following_index;
                    index_last  <= following_index == WALK_LAST;
                    index_after <= following_index + 5'd1;
                    if (following_none) begin
                        running <= 1'b0;
                        done    <= 1'b1;
                        state   <= S_IDLE;
                    end else begin
                        state <= S_DECODE;
                    end
                end
                S_DECODE: begin
                    on_dq          <= test == TEST_DQ;
                    on_walk        <= test == TEST_ADDRESS;
                    on_dqm         <= test == TEST_DQM;
                    on_random      <= test == TEST_RANDOM || test == TEST_COMPLEMENT;
                    on_pattern     <= test == TEST_DQ || test == TEST_ADDRESS || test == TEST_DQM;
                    complement     <= test == TEST_COMPLEMENT;
                    walk_single    <= test == TEST_ADDRESS && step[0];
                    walk_read_back <= step == 2'd2;
                    dqm_masked     <= step == 2'd1;
                    dqm_read_back  <= step == 2'd2;
                    phase_write    <= (test == TEST_ADDRESS || test == TEST_DQM) ? step != 2'd2 : step == 2'd0;
                    for (int bit_index = 0; bit_index < 24; bit_index++)
                        walk_written[bit_index] <= index == 5'(bit_index + 1);

                    // Walk flags of the phase's first burst
                    walk_none        <= index == 5'd0 || index > WALK_LAST;
                    phase_on_written <= (test == TEST_ADDRESS && step[0]) || index == 5'd0;
                    index_before     <= index - 5'd1;

                    // Size and first block of the phase
                    if (test == TEST_RANDOM || test == TEST_COMPLEMENT) begin
                        phase_bursts <= random_bursts;
                        phase_single <= random_single;
                        phase_block  <= run_base[23:6];
                    end else if (test == TEST_ADDRESS) begin
                        phase_bursts <= step[0] ? 19'd1 : 19'(WALK_LAST) + 19'd1;
                        phase_single <= step[0];
                        for (int bit_index = 6; bit_index < 24; bit_index++)
                            phase_block[bit_index] <= step[0] && index == 5'(bit_index + 1);
                    end else begin
                        phase_bursts <= 19'd4;
                        phase_single <= 1'b0;
                        phase_block  <= bank_block(test == TEST_DQM, 2'd0);
                    end
                    state <= S_SETUP;
                end
                S_SETUP: begin
                    command_index     <= '0;
                    command_left      <= phase_bursts;
                    command_more      <= 1'b1;
                    command_final     <= phase_single;
                    command_walk      <= walk_single ? walk_written : 24'd0;
                    command_walk_zero <= !walk_single || walk_none;
                    command_block     <= phase_block;
                    data_index        <= '0;
                    data_word         <= '0;
                    data_word_after   <= 6'd1;
                    data_word_one     <= 32'd1;
                    data_left         <= phase_bursts;
                    data_first        <= 1'b1;
                    data_final        <= phase_single;
                    data_last         <= 1'b0;
                    data_done         <= phase_bursts == 19'd0;
                    data_on_written   <= phase_on_written;
                    data_walk         <= 24'd0;
                    data_walk_zero    <= 1'b1;
                    data_block        <= phase_block;
                    lfsr              <= run_seed;
                    state             <= S_ISSUE;
                end
                S_ISSUE: begin
                    if (!command_more)
                        state <= S_DRAIN;
                end
                default: begin
                    if (data_done)
                        state <= S_NEXT;
                end
            endcase

            // Move the command side on at each grant
            if (granted) begin
                command_index <= command_index + 5'd1;
                command_left  <= command_left - 19'd1;
                command_more  <= !command_final;
                command_final <= command_left == 19'd2;
                if (!walk_single) begin
                    command_walk      <= walk_next(command_walk[22:0], command_walk_zero);
                    command_walk_zero <= command_walk[23];
                end
                command_block <= block_after(command_block, command_walk[22:5], command_index[1:0] + 2'd1);
            end

            // Move the data side on at each word. The word number, its one-hot
            // form and the flags of the word are set a word ahead, from the
            // word number that follows.
            if (data_event) begin
                data_word       <= data_word_after;
                data_word_after <= data_word_after + 6'd1;
                data_word_one   <= {data_word_one[30:0], data_word_one[31]};
                data_last       <= data_word == 6'd62;
                lfsr            <= (lfsr >> 1) ^ (lfsr[0] ? LFSR_TAPS : 32'd0);
            end
            if (burst_end) begin
                data_index      <= data_index + 5'd1;
                data_left       <= data_left - 19'd1;
                data_first      <= 1'b0;
                data_final      <= data_left == 19'd2;
                data_done       <= data_final;
                data_on_written <= next_on_written;
                if (!walk_single) begin
                    data_walk      <= walk_next(data_walk[22:0], data_walk_zero);
                    data_walk_zero <= data_walk[23];
                end
                data_block <= block_after(data_block, data_walk[22:5], data_index[1:0] + 2'd1);
            end

            // Abandon the run when the mode is left, and reload the mode
            // register before the frame writer can start again
            if (leaving) begin
                reload_start <= 1'b1;
                state        <= S_IDLE;
                if (running) begin
                    running <= 1'b0;
                    aborted <= 1'b1;
                end
            end
        end
    end

    // Set the pattern and the flags of the word a word ahead. Only a data
    // event moves them on outside S_SETUP, so the choice between the next
    // word and the next burst's first word takes data_last alone and stays
    // off the strobe's path.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            word_pattern <= 32'd1;
            data_outside <= 1'b0;
            data_on_walk <= 1'b1;
        end else if (state == S_SETUP) begin
            word_pattern <= pattern_of(32'd1, 6'd0, phase_on_written);
            data_outside <= run_base[5:0] != 6'd0;
            data_on_walk <= !walk_single || walk_written[5:0] == 6'd0;
        end else if (data_event) begin
            if (data_last) begin
                word_pattern <= pattern_of(32'd1, 6'd0, next_on_written);
                data_outside <= 1'b0;
                data_on_walk <= walk_single ? walk_written[5:0] == 6'd0
                                            : data_walk[4:0] == 5'd0 && !data_walk_zero;
            end else begin
                word_pattern <= pattern_of({data_word_one[30:0], data_word_one[31]}, data_word_after,
                                           data_on_written);
                data_outside <= (data_first && data_word_after < run_base[5:0]) ||
                                (data_final && data_word_after > last_word);
                data_on_walk <= data_word_after == (walk_single ? walk_written[5:0] : data_walk[5:0]);
            end
        end
    end

    wire unused_data = &{1'b0, last_address[24], command_index[4:2]};

    // Issue the phase's bursts, converted to the controller's row-bank-column order
    assign burst_write = phase_write;
    assign burst_addr  = {command_block[21:9], command_block[23:22], command_block[8:6]};

    // Present the mask one cycle and the data two cycles after the request.
    // A write outside a write phase comes only from a run that was abandoned,
    // and is masked whole.
    assign wmask = !write_word ? 4'h0 : (data_event && phase_write) ? word_mask : 4'hF;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            wdata_valid <= 1'b0;
        else
            wdata_valid <= write_word;
    end

    always_ff @(posedge clk) wdata <= word_value;

    // Compare a read word, reduce the difference a cycle later, and count
    // and record it in the cycle after that
    logic        check_valid;
    logic [31:0] check_diff;
    logic [31:0] check_read;
    logic [23:0] check_address;
    logic [23:0] check_lanes;
    logic [2:0]  check_test;

    logic        fail_valid;
    logic        fail_swapped;
    logic [3:0]  fail_bytes;
    logic [31:0] fail_diff;
    logic [31:0] fail_read;
    logic [23:0] fail_address;
    logic [23:0] fail_lanes;
    logic [2:0]  fail_test;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            check_valid <= 1'b0;
            fail_valid  <= 1'b0;
        end else begin
            check_valid <= data_event && !phase_write && word_checked && running;
            fail_valid  <= check_valid && (check_diff != 32'd0);
        end
    end

    always_ff @(posedge clk) begin
        check_diff     <= word_value ^ read_data;
        check_read     <= read_data;
        check_address  <= {data_block, data_word};
        check_lanes    <= word_lanes;
        check_test     <= test;

        fail_swapped  <= (check_diff == 32'hFFFF_FFFF);
        for (int lane = 0; lane < 4; lane++)
            fail_bytes[lane] <= (check_diff[8*lane +: 8] != 8'd0);
        fail_diff     <= check_diff;
        fail_read     <= check_read;
        fail_address  <= check_address;
        fail_lanes    <= check_lanes;
        fail_test     <= check_test;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            errors         <= '0;
            errors_seen    <= 1'b0;
            first_test     <= TEST_NONE;
            first_address  <= '0;
            first_expected <= '0;
            first_read     <= '0;
            dq_lanes       <= '0;
            address_lanes  <= '0;
            dqm_lanes      <= '0;
        end else if (state == S_IDLE && start && memtest_mode) begin
            errors         <= '0;
            errors_seen    <= 1'b0;
            first_test     <= TEST_NONE;
            first_address  <= '0;
            first_expected <= '0;
            first_read     <= '0;
            dq_lanes       <= '0;
            address_lanes  <= '0;
            dqm_lanes      <= '0;
        end else if (fail_valid) begin
            if (errors != 32'hFFFF_FFFF)
                errors <= errors + 32'd1;
            errors_seen <= 1'b1;
            if (!errors_seen) begin
                first_test     <= fail_test;
                first_address  <= fail_address;
                first_expected <= fail_read ^ fail_diff;
                first_read     <= fail_read;
            end
            dq_lanes <= dq_lanes | fail_diff;

            // Name address bits only for a word that reads as the other
            // pattern of the walk, so that a DQ fault names none
            if (fail_test == TEST_ADDRESS && fail_swapped)
                address_lanes <= address_lanes | fail_lanes;
            if (fail_test == TEST_DQM)
                dqm_lanes <= dqm_lanes | fail_bytes;
        end
    end

    // Pack MEMTEST_STATUS. The last check of a run is recorded three cycles
    // after its last word is counted, in the same cycle in which done rises.
    wire        passed     = done && !range_error && !errors_seen;
    wire [2:0]  test_shown = running ? test : (done && !passed) ? first_test : TEST_NONE;

    assign status = {16'd0, runs_started, 1'b0, test_shown, 1'b0, aborted, range_error, passed, done, running,
                     memtest_mode && memtest_ready, memtest_mode && !memtest_ready};

endmodule

`default_nettype wire
