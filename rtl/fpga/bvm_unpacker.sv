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
    output logic        pix_restart
);

    localparam logic [3:0] TAG_PIXEL = 4'h0;
    localparam logic [3:0] TAG_SOF   = 4'h1;
    localparam logic [3:0] TAG_EOL   = 4'h2;
    localparam logic [3:0] TAG_EOF   = 4'h3;
    localparam logic [3:0] TAG_INFO  = 4'h4;

    logic [29:0] samples;
    logic [1:0]  remaining;
    logic        first_of_frame;
    logic        last_of_line;
    logic        abort_pending;
    logic        flush_seen;

    wire [3:0] tag = word_data[35:32];
    wire pixel_word = (tag == TAG_PIXEL) || (tag == TAG_SOF) || (tag == TAG_EOL) || (tag == TAG_EOF);
    wire pixel_taken = pix_valid && pix_ready;

    // Take the next word in the cycle that the last pixel of this one goes
    wire last_taken = (remaining == 2'd1) && pixel_taken;
    assign word_ready = ((remaining == 2'd0) || last_taken) && !abort_pending;
    wire word_taken = word_valid && word_ready;

    assign pix_valid = (remaining != 2'd0) || abort_pending;
    assign pix_abort = abort_pending;
    assign pix_code  = samples[9:0];
    assign pix_sof   = !abort_pending && first_of_frame && (remaining == 2'd3);
    assign pix_eol   = !abort_pending && last_of_line && (remaining == 2'd1);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            samples        <= '0;
            remaining      <= 2'd0;
            first_of_frame <= 1'b0;
            last_of_line   <= 1'b0;
            abort_pending  <= 1'b0;
            flush_seen     <= 1'b0;
            pix_tag        <= '0;
            pix_restart    <= 1'b1;
        end else begin
            flush_seen <= fifo_flushed;

            // Abort on a flush of the other side
            if (fifo_flushed && !flush_seen) begin
                remaining     <= 2'd0;
                abort_pending <= 1'b1;
            end else if (abort_pending) begin
                if (pixel_taken)
                    abort_pending <= 1'b0;
            end else begin
                if (pixel_taken) begin
                    samples   <= {10'd0, samples[29:10]};
                    remaining <= remaining - 2'd1;
                end

                if (word_taken) begin
                    if (pixel_word) begin
                        samples        <= word_data[29:0];
                        remaining      <= 2'd3;
                        first_of_frame <= (tag == TAG_SOF);
                        last_of_line   <= (tag == TAG_EOL) || (tag == TAG_EOF);
                    end else if (tag == TAG_INFO) begin
                        pix_tag     <= {word_data[31:24], 3'b000, word_data[20:16]};
                        pix_restart <= word_data[23];
                    end else begin
                        abort_pending <= 1'b1;
                    end
                end
            end
        end
    end

endmodule

`default_nettype wire
