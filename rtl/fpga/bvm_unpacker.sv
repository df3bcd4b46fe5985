// Pixel word unpacker

`default_nettype none

module bvm_unpacker (
    input  logic        clk,
    input  logic        rst,

    input  logic        word_valid,
    output logic        word_ready,
    input  logic [35:0] word_data,
    input  logic        fifo_flushed,

    output logic        pix_valid,
    input  logic        pix_ready,
    output logic [9:0]  pix_code,
    output logic        pix_sof,
    output logic        pix_eol,
    output logic        pix_abort,
    output logic [15:0] pix_tag,
    output logic        pix_restart,

    output logic        crc_write,
    output logic [31:0] crc_value,
    output logic [31:0] crc_info,

    output logic        hold_write,
    output logic [31:0] hold_crc,
    output logic [31:0] hold_info
);

    localparam logic [3:0] TAG_PIXEL = 4'h0;
    localparam logic [3:0] TAG_SOF   = 4'h1;
    localparam logic [3:0] TAG_EOL   = 4'h2;
    localparam logic [3:0] TAG_EOF   = 4'h3;
    localparam logic [3:0] TAG_INFO  = 4'h4;

    localparam int unsigned CLIP_SLOTS = 20;

    logic [31:0] samples;
    logic [1:0]  remaining;
    logic        first_of_frame;
    logic        last_of_line;
    logic        last_of_frame;
    logic        abort_pending;
    logic        flush_seen;

    wire [3:0] tag = word_data[35:32];
    wire pixel_word = (tag == TAG_PIXEL) || (tag == TAG_SOF) || (tag == TAG_EOL) || (tag == TAG_EOF);
    wire pixel_taken = pix_valid && pix_ready;

    // Take the next word in the cycle that the last pixel of this one goes
    wire last_taken = (remaining == 2'd1) && pixel_taken;
    assign word_ready = !rst && ((remaining == 2'd0) || last_taken) && !abort_pending;
    wire word_taken = word_valid && word_ready;

    assign pix_valid = (remaining != 2'd0) || abort_pending;
    assign pix_abort = abort_pending;
    assign pix_code  = samples[9:0];
    assign pix_sof   = !abort_pending && first_of_frame && (remaining == 2'd3);
    assign pix_eol   = !abort_pending && last_of_line && (remaining == 2'd1);

    wire flush_start = fifo_flushed && !flush_seen;
    wire word_load   = word_taken && !flush_start;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            samples        <= '0;
            remaining      <= 2'd0;
            first_of_frame <= 1'b0;
            last_of_line   <= 1'b0;
            last_of_frame  <= 1'b0;
            abort_pending  <= 1'b0;
            flush_seen     <= 1'b0;
            pix_tag        <= '0;
            pix_restart    <= 1'b1;
        end else begin
            flush_seen <= fifo_flushed;

            // Abort on a flush of the other side
            if (flush_start) begin
                remaining     <= 2'd0;
                abort_pending <= 1'b1;
            end else if (abort_pending) begin
                if (pixel_taken)
                    abort_pending <= 1'b0;
            end else begin
                if (pixel_taken) begin
                    samples   <= {10'd0, samples[31:10]};
                    remaining <= remaining - 2'd1;
                end

                if (word_taken) begin
                    if (pixel_word) begin
                        samples        <= word_data[31:0];
                        remaining      <= 2'd3;
                        first_of_frame <= (tag == TAG_SOF);
                        last_of_line   <= (tag == TAG_EOL) || (tag == TAG_EOF);
                        last_of_frame  <= (tag == TAG_EOF);
                    end else if (tag == TAG_INFO) begin
                        pix_tag     <= {word_data[31:24], 1'b0, word_data[22:16]};
                        pix_restart <= word_data[23];
                    end else begin
                        abort_pending <= 1'b1;
                    end
                end
            end
        end
    end

    // Input CRC-32 of each frame
    logic [31:0] crc;
    logic        hash_pending;
    logic        info_fresh;
    logic        frame_open;
    logic [15:0] frame_number;

    // Advance the reflected CRC by one word, least significant bit first
    function automatic logic [31:0] crc32_word(input logic [31:0] state, input logic [31:0] data);
        logic [31:0] next;
        next = state ^ data;
        for (int bit_index = 0; bit_index < 32; bit_index++)
            next = {1'b0, next[31:1]} ^ (next[0] ? 32'hEDB8_8320 : 32'h0);
        return next;
    endfunction

    wire frame_cut  = flush_start || abort_pending;
    wire frame_done = pixel_taken && !abort_pending && (remaining == 2'd1) && last_of_frame;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            crc          <= '1;
            hash_pending <= 1'b0;
            info_fresh   <= 1'b0;
            frame_open   <= 1'b0;
            frame_number <= '0;
            crc_write    <= 1'b0;
            crc_info     <= '0;
            hold_write   <= 1'b0;
            hold_info    <= '0;
        end else begin
            hash_pending <= word_load && pixel_word;

            // Hash the word in the cycle after it is taken, before samples shifts
            if (hash_pending)
                crc <= crc32_word(first_of_frame ? 32'hFFFF_FFFF : crc, samples);

            // Write the entry once the block has the last pixel of a clip frame
            crc_write <= frame_done && frame_open && (pix_tag[4:0] < 5'(CLIP_SLOTS));
            if (frame_done)
                crc_info <= {pix_tag[15:8], 1'b1, 2'b00, pix_tag[4:0], frame_number};

            // Write a marked frame's entry at the same point, whatever its slot
            hold_write <= frame_done && frame_open && (pix_tag[6:5] != 2'd0);
            if (frame_done)
                hold_info <= {9'd0, pix_tag[6:0], frame_number};

            // Open a frame only on a start word right behind its information word
            if (frame_cut) begin
                info_fresh <= 1'b0;
                frame_open <= 1'b0;
            end else begin
                if (frame_done)
                    frame_open <= 1'b0;

                if (word_load && tag == TAG_INFO) begin
                    frame_number <= word_data[15:0];
                    info_fresh   <= 1'b1;
                    frame_open   <= 1'b0;
                end else if (word_load && pixel_word) begin
                    info_fresh <= 1'b0;
                    if (tag == TAG_SOF)
                        frame_open <= info_fresh;
                end
            end
        end
    end

    // Hold the result until the next frame's first word is hashed
    assign crc_value = ~crc;
    assign hold_crc  = ~crc;

endmodule

`default_nettype wire
