// FPGA register file

`default_nettype none

module bvm_fpga_regs (
    input  wire logic        clk_core,
    input  wire logic        rst_board,

    input  wire logic        psel,
    input  wire logic        penable,
    input  wire logic        pwrite,
    input  wire logic [11:0] paddr,
    input  wire logic [31:0] pwdata,
    output logic      [31:0] prdata,
    output logic             pready,
    output logic             pslverr,

    output logic      [1:0]  mode,
    output logic      [7:0]  replay_count,
    output logic      [15:0] video_width,
    output logic      [15:0] video_height,
    output logic      [15:0] line_clocks,
    output logic      [15:0] frame_lines,
    output logic      [15:0] video_rate,
    output logic      [2:0]  soft_reset_req,
    output logic      [1:0]  hold_request,
    input  wire logic [2:0]  soft_reset_done,

    input  wire logic [5:0]  video_events,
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
    input  wire logic [31:0] scored_info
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

    localparam int unsigned CLIP_SLOTS = 20;

    logic [5:0] video_sticky;
    logic [2:0] done_last;
    logic       access, write, known, writable;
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

    // Decode the offset within 0x8000-0x80FF
    always_comb begin
        known    = paddr[11:8] == 4'h0 && paddr[1:0] == 2'b00;
        writable = 1'b0;
        prdata   = '0;
        case (offset)
            ADDR_FPGA_ID:         prdata = FPGA_ID;
            ADDR_MODE:            begin prdata = {16'h0, replay_count, 6'h0, mode}; writable = 1'b1; end
            ADDR_SOFT_RESET:      begin prdata = {29'h0, soft_reset_req};          writable = 1'b1; end
            ADDR_VIDEO_FORMAT:    begin prdata = {video_height, video_width};       writable = 1'b1; end
            ADDR_VIDEO_TIMING:    begin prdata = {frame_lines, line_clocks};        writable = 1'b1; end
            ADDR_VIDEO_RATE:      begin prdata = {16'h0, video_rate};               writable = 1'b1; end
            ADDR_VIDEO_STATUS:    begin prdata = {23'h0, video_healthy, 2'b00, video_sticky}; writable = 1'b1; end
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
    assign pready  = 1'b1;
    assign pslverr = access && (rst_board || !known || (pwrite && !writable));
    assign write   = access && pwrite && !rst_board && known && writable;

    always_ff @(posedge clk_core) begin
        if (rst_board) begin
            mode           <= 2'd0;
            replay_count   <= 8'd0;
            video_width    <= 16'd1920;
            video_height   <= 16'd1080;
            line_clocks    <= 16'd2200;
            frame_lines    <= 16'd1125;
            video_rate     <= 16'd1485;
            soft_reset_req <= 3'b000;
            hold_request   <= 2'd0;
            video_sticky   <= 6'b000000;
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

            if (write) begin
                case (offset)
                    ADDR_MODE: begin
                        mode         <= pwdata[1:0];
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
                        video_sticky <= (video_sticky & ~pwdata[5:0]) | video_events;
                    default: ;
                endcase
            end
        end
    end

endmodule

`default_nettype wire
