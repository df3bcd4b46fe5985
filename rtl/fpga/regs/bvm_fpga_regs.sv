// FPGA register file

`default_nettype none

module bvm_fpga_regs (
    input  wire logic        clk_core,
    input  wire logic        rst_board,
    input  wire logic        rst_core,

    input  wire logic        psel,
    input  wire logic        penable,
    input  wire logic        pwrite,
    input  wire logic [11:0] paddr,
    input  wire logic [31:0] pwdata,
    output logic      [31:0] prdata,
    output logic             pready,
    output logic             pslverr,

    output logic      [2:0]  mode,
    output logic      [7:0]  replay_count,
    output logic      [15:0] video_width,
    output logic      [15:0] video_height,
    output logic      [15:0] line_clocks,
    output logic      [15:0] frame_lines,
    output logic      [15:0] video_rate,
    output logic      [2:0]  soft_reset_req,
    output logic      [1:0]  hold_request,
    input  wire logic [2:0]  soft_reset_done,

    input  wire logic [6:0]  video_events,
    input  wire logic        video_healthy,
    input  wire logic [31:0] video_aborts,
    input  wire logic [31:0] frames_captured,
    input  wire logic [31:0] frames_stored,
    input  wire logic [31:0] frames_read,
    input  wire logic [31:0] store_status,
    input  wire logic [31:0] hold_status,
    input  wire logic [3:0]  domain_status,

    input  wire logic        crc_write,
    input  wire logic [31:0] crc_value,
    input  wire logic [31:0] crc_info,

    input  wire logic        hold_scored,
    input  wire logic [31:0] scored_crc,
    input  wire logic [31:0] scored_info,

    output logic             phase_video_write,
    output logic             phase_sdram_write,
    output logic      [5:0]  phase_target,
    input  wire logic [12:0] phase_video_state,
    input  wire logic [12:0] phase_sdram_state,

    output logic             code_window,
    output logic      [1:0]  code_window_count,
    input  wire logic [1:0]  code_window_seen,
    input  wire logic [191:0] code_counts,

    output logic             memtest_start,
    output logic      [3:0]  memtest_tests,
    output logic      [23:0] memtest_base,
    output logic      [24:0] memtest_count,
    output logic      [31:0] memtest_seed,
    input  wire logic [255:0] memtest_report
);

    localparam logic [31:0] FPGA_ID = 32'h4256_4D46;

    localparam logic [7:0] ADDR_FPGA_ID         = 8'h00;
    localparam logic [7:0] ADDR_MODE            = 8'h04;
    localparam logic [7:0] ADDR_SOFT_RESET      = 8'h08;
    localparam logic [7:0] ADDR_VIDEO_FORMAT    = 8'h0C;
    localparam logic [7:0] ADDR_VIDEO_TIMING    = 8'h10;
    localparam logic [7:0] ADDR_VIDEO_RATE      = 8'h14;
    localparam logic [7:0] ADDR_VIDEO_STATUS    = 8'h18;
    localparam logic [7:0] ADDR_VIDEO_ABORTS    = 8'h1C;
    localparam logic [7:0] ADDR_FRAMES_CAPTURED = 8'h20;
    localparam logic [7:0] ADDR_FRAMES_STORED   = 8'h24;
    localparam logic [7:0] ADDR_FRAMES_READ     = 8'h28;
    localparam logic [7:0] ADDR_STORE_STATUS    = 8'h2C;
    localparam logic [7:0] ADDR_DOMAIN_STATUS   = 8'h30;
    localparam logic [7:0] ADDR_HOLD_REQUEST    = 8'h34;
    localparam logic [7:0] ADDR_HOLD_STATUS     = 8'h38;
    localparam logic [7:0] ADDR_INPUT_CRC       = 8'h40;
    localparam logic [7:0] ADDR_HOLD_CRC        = 8'hE0;
    localparam logic [7:0] ADDR_HOLD_INFO       = 8'hE4;
    localparam logic [7:0] ADDR_PROTOCOL        = 8'h3C;
    localparam logic [7:0] ADDR_RESET_COUNTS    = 8'hE8;

    // bring-up page, 0x8200-0x82FF
    localparam logic [7:0] ADDR_PHASE_VIDEO     = 8'h00;
    localparam logic [7:0] ADDR_PHASE_SDRAM     = 8'h04;
    localparam logic [7:0] ADDR_CODE_CONTROL    = 8'h08;
    localparam logic [7:0] ADDR_CODE_COUNTS     = 8'h0C;
    localparam logic [7:0] ADDR_MEMTEST_CONTROL = 8'h40;
    localparam logic [7:0] ADDR_MEMTEST_BASE    = 8'h44;
    localparam logic [7:0] ADDR_MEMTEST_COUNT   = 8'h48;
    localparam logic [7:0] ADDR_MEMTEST_SEED    = 8'h4C;
    localparam logic [7:0] ADDR_MEMTEST_STATUS  = 8'h50;

    localparam logic [31:0] PROTOCOL_VERSION = 32'd2;
    localparam logic [2:0]  MODE_MEMTEST     = 3'd4;

    localparam int unsigned CLIP_SLOTS = 20;

    logic [6:0] video_sticky;
    logic [2:0] done_last;
    logic       access, write, known, writable;
    logic       write_bringup, write_main;
    logic [7:0] offset;

    // Last scored hold
    logic [31:0] hold_crc;
    logic [22:0] hold_info;
    logic        hold_valid;

    assign offset = paddr[7:0];
    assign access = psel && penable;

    // Input CRC table
    // The entries sit in LUT RAM, which has no reset, so a valid flop per entry
    // masks the entry until its first write after the board reset.
    logic [55:0] crc_table [CLIP_SLOTS];
    logic [CLIP_SLOTS-1:0] crc_valid;
    logic [4:0]  crc_read_slot;
    logic [55:0] crc_entry;
    logic        crc_hit;

    assign crc_read_slot = offset[7:3] - 5'd8;
    assign crc_hit = offset >= ADDR_INPUT_CRC && offset < ADDR_INPUT_CRC + 8'(8 * CLIP_SLOTS);
    assign crc_entry = crc_table[crc_read_slot];

    always_ff @(posedge clk_core)
        if (crc_write && crc_info[20:16] < 5'(CLIP_SLOTS))
            crc_table[crc_info[20:16]] <= {crc_info[31:24], crc_info[15:0], crc_value};

    // Reset counts
    // These registers have no reset, so configuration alone sets them and a
    // board reset is counted instead of clearing the count.
    logic [7:0] board_resets;
    logic [7:0] core_resets;
    logic       board_reset_last;
    logic       core_reset_last;

    initial begin
        board_resets     = 8'd0;
        core_resets      = 8'd0;
        board_reset_last = 1'b0;
        core_reset_last  = 1'b0;
    end

    always_ff @(posedge clk_core) begin
        board_reset_last <= rst_board;
        core_reset_last  <= rst_core;
        if (board_reset_last && !rst_board)
            board_resets <= board_resets + 8'd1;
        if (core_reset_last && !rst_core)
            core_resets <= core_resets + 8'd1;
    end

    // Bring-up registers
    logic [31:0] bringup_data;
    logic        bringup_known;
    logic        bringup_writable;
    logic        idle_or_memtest;
    logic        mode_refused;
    logic        phase_refused;
    logic        start_refused;
    logic [2:0]  count_index;
    logic [2:0]  report_index;

    // Judge the phase and start refusals on registered copies of the mode, so
    // that the mode's decode, which the video bundle shares at the far edge of
    // the die, stays off the register bus path. The copies lag a MODE write by
    // one cycle, and APB puts a setup cycle before the next access phase.
    logic memtest_mode;

    always_ff @(posedge clk_core) begin
        idle_or_memtest <= mode == 3'd0 || mode == MODE_MEMTEST;
        memtest_mode    <= mode == MODE_MEMTEST;
    end

    assign mode_refused    = pwdata[2] && pwdata[1:0] != 2'd0;
    // Decode the counter and report blocks by their bits, so that no adder
    // sits on the register bus path
    always_comb
        case (offset)
            ADDR_CODE_COUNTS:         count_index = 3'd0;
            ADDR_CODE_COUNTS + 8'h04: count_index = 3'd1;
            ADDR_CODE_COUNTS + 8'h08: count_index = 3'd2;
            ADDR_CODE_COUNTS + 8'h0C: count_index = 3'd3;
            ADDR_CODE_COUNTS + 8'h10: count_index = 3'd4;
            ADDR_CODE_COUNTS + 8'h14: count_index = 3'd5;
            default:                  count_index = 3'd7;
        endcase

    assign report_index = {offset[5], offset[3:2]};

    // Refuse a phase write outside idle and memory test, or out of range
    always_comb
        case (offset)
            ADDR_PHASE_VIDEO: phase_refused = !idle_or_memtest || pwdata[31:5] != '0;
            ADDR_PHASE_SDRAM: phase_refused = !idle_or_memtest || pwdata[31:6] != '0 || (pwdata[5] && pwdata[4]);
            default:          phase_refused = 1'b0;
        endcase

    assign start_refused = pwdata[8] && !memtest_mode;

    always_comb begin
        bringup_known    = 1'b1;
        bringup_writable = 1'b0;
        bringup_data     = '0;
        if (offset == ADDR_PHASE_VIDEO) begin
            bringup_data     = {15'h0, phase_video_state[12], 2'h0, phase_video_state[11:6], 2'h0, phase_video_state[5:0]};
            bringup_writable = 1'b1;
        end else if (offset == ADDR_PHASE_SDRAM) begin
            bringup_data     = {15'h0, phase_sdram_state[12], 2'h0, phase_sdram_state[11:6], 2'h0, phase_sdram_state[5:0]};
            bringup_writable = 1'b1;
        end else if (offset == ADDR_CODE_CONTROL) begin
            bringup_data     = {30'h0, code_window_seen == code_window_count, code_window};
            bringup_writable = 1'b1;
        end else if (count_index != 3'd7) begin
            bringup_data     = code_counts[32 * count_index +: 32];
        end else if (offset == ADDR_MEMTEST_CONTROL) begin
            bringup_data     = {28'h0, memtest_tests};
            bringup_writable = 1'b1;
        end else if (offset == ADDR_MEMTEST_BASE) begin
            bringup_data     = {8'h0, memtest_base};
            bringup_writable = 1'b1;
        end else if (offset == ADDR_MEMTEST_COUNT) begin
            bringup_data     = {7'h0, memtest_count};
            bringup_writable = 1'b1;
        end else if (offset == ADDR_MEMTEST_SEED) begin
            bringup_data     = memtest_seed;
            bringup_writable = 1'b1;
        end else if (offset[7:4] == ADDR_MEMTEST_STATUS[7:4] || offset[7:4] == ADDR_MEMTEST_STATUS[7:4] + 4'h1) begin
            bringup_data     = memtest_report[32 * report_index +: 32];
        end else begin
            bringup_known    = 1'b0;
        end
    end

    // Decode the offset within 0x8000-0x80FF and 0x8200-0x82FF
    always_comb begin
        known    = paddr[11:8] == 4'h0 && paddr[1:0] == 2'b00;
        writable = 1'b0;
        prdata   = '0;
        if (paddr[11:8] == 4'h2) begin
            known    = paddr[1:0] == 2'b00 && bringup_known;
            writable = bringup_writable;
            prdata   = bringup_data;
        end else case (offset)
            ADDR_FPGA_ID:         prdata = FPGA_ID;
            ADDR_PROTOCOL:        prdata = PROTOCOL_VERSION;
            ADDR_RESET_COUNTS:    prdata = {16'h0, core_resets, board_resets};
            ADDR_MODE:            begin prdata = {16'h0, replay_count, 5'h0, mode}; writable = 1'b1; end
            ADDR_SOFT_RESET:      begin prdata = {29'h0, soft_reset_req};          writable = 1'b1; end
            ADDR_VIDEO_FORMAT:    begin prdata = {video_height, video_width};       writable = 1'b1; end
            ADDR_VIDEO_TIMING:    begin prdata = {frame_lines, line_clocks};        writable = 1'b1; end
            ADDR_VIDEO_RATE:      begin prdata = {16'h0, video_rate};               writable = 1'b1; end
            ADDR_VIDEO_STATUS:    begin prdata = {23'h0, video_healthy, 1'b0, video_sticky}; writable = 1'b1; end
            ADDR_VIDEO_ABORTS:    prdata = video_aborts;
            ADDR_FRAMES_CAPTURED: prdata = frames_captured;
            ADDR_FRAMES_STORED:   prdata = frames_stored;
            ADDR_FRAMES_READ:     prdata = frames_read;
            ADDR_STORE_STATUS:    prdata = store_status;
            ADDR_DOMAIN_STATUS:   prdata = {28'h0, domain_status};
            ADDR_HOLD_REQUEST:    begin prdata = {30'h0, hold_request};             writable = 1'b1; end
            ADDR_HOLD_STATUS:     prdata = hold_status;
            ADDR_HOLD_CRC:        prdata = hold_crc;
            ADDR_HOLD_INFO:       prdata = {hold_valid, 8'h0, hold_info};
            default:
                if (!crc_hit)
                    known = 1'b0;
                else if (!crc_valid[crc_read_slot])
                    prdata = '0;
                else if (offset[2])
                    prdata = {crc_entry[55:48], 3'b100, crc_read_slot, crc_entry[47:32]};
                else
                    prdata = crc_entry[31:0];
        endcase
        if (!known)
            prdata = '0;
    end

    // Refuse everything while in reset, as the block does
    logic refused;

    always_comb
        if (paddr[11:8] == 4'h2)
            refused = phase_refused || (offset == ADDR_MEMTEST_CONTROL && start_refused);
        else
            refused = offset == ADDR_MODE && mode_refused;

    assign pready  = 1'b1;
    assign pslverr = access && (rst_board || !known || (pwrite && (!writable || refused)));
    assign write   = access && pwrite && !rst_board && known && writable && !refused;
    assign write_bringup = write && paddr[11:8] == 4'h2;
    assign write_main    = write && paddr[11:8] == 4'h0;

    assign phase_video_write = write_bringup && offset == ADDR_PHASE_VIDEO;
    assign phase_sdram_write = write_bringup && offset == ADDR_PHASE_SDRAM;
    assign phase_target      = pwdata[5:0];

    // Start one cycle after the write, so that the fields sent with it are
    // the ones that the write has just set
    always_ff @(posedge clk_core)
        if (rst_board)
            memtest_start <= 1'b0;
        else
            memtest_start <= write_bringup && offset == ADDR_MEMTEST_CONTROL && pwdata[8];

    always_ff @(posedge clk_core) begin
        if (rst_board) begin
            mode           <= 3'd0;
            code_window    <= 1'b0;
            code_window_count <= 2'd0;
            memtest_tests  <= 4'd0;
            memtest_base   <= 24'd0;
            memtest_count  <= 25'd0;
            memtest_seed   <= 32'd0;
            replay_count   <= 8'd0;
            video_width    <= 16'd1920;
            video_height   <= 16'd1080;
            line_clocks    <= 16'd2200;
            frame_lines    <= 16'd1125;
            video_rate     <= 16'd1485;
            soft_reset_req <= 3'b000;
            hold_request   <= 2'd0;
            video_sticky   <= 7'b0000000;
            done_last      <= 3'b000;
            crc_valid      <= '0;
            hold_crc       <= '0;
            hold_info      <= '0;
            hold_valid     <= 1'b0;
        end else begin
            done_last <= soft_reset_done;

            if (crc_write && crc_info[20:16] < 5'(CLIP_SLOTS))
                crc_valid[crc_info[20:16]] <= 1'b1;

            // Clear a request on the rising edge of its done flag
            soft_reset_req <= soft_reset_req & ~(soft_reset_done & ~done_last);

            // Keep the scored hold. A request written in the same cycle
            // clears the valid bit, because the entry belongs to the old number.
            if (hold_scored) begin
                hold_crc   <= scored_crc;
                hold_info  <= scored_info[22:0];
                hold_valid <= 1'b1;
            end

            // Keep events sticky, set winning over a clear in the same cycle
            video_sticky <= video_sticky | video_events;

            if (write_bringup) begin
                case (offset)
                    ADDR_CODE_CONTROL: begin
                        code_window       <= pwdata[0];
                        code_window_count <= code_window_count + 2'd1;
                    end
                    ADDR_MEMTEST_CONTROL: memtest_tests <= pwdata[3:0];
                    ADDR_MEMTEST_BASE:    memtest_base  <= pwdata[23:0];
                    ADDR_MEMTEST_COUNT:   memtest_count <= pwdata[24:0];
                    ADDR_MEMTEST_SEED:    memtest_seed  <= pwdata;
                    default: ;
                endcase
            end

            if (write_main) begin
                case (offset)
                    ADDR_MODE: begin
                        mode         <= pwdata[2:0];
                        replay_count <= pwdata[15:8];
                    end
                    ADDR_SOFT_RESET:
                        soft_reset_req <= (soft_reset_req & ~(soft_reset_done & ~done_last))
                                        | pwdata[2:0];
                    ADDR_VIDEO_FORMAT: begin
                        video_width  <= pwdata[15:0];
                        video_height <= pwdata[31:16];
                    end
                    ADDR_VIDEO_TIMING: begin
                        line_clocks <= pwdata[15:0];
                        frame_lines <= pwdata[31:16];
                    end
                    ADDR_VIDEO_RATE:
                        video_rate <= pwdata[15:0];
                    ADDR_HOLD_REQUEST: begin
                        hold_request <= pwdata[1:0];
                        hold_valid   <= 1'b0;
                    end
                    ADDR_VIDEO_STATUS:
                        video_sticky <= (video_sticky & ~pwdata[6:0]) | video_events;
                    default: ;
                endcase
            end
        end
    end

endmodule

`default_nettype wire
