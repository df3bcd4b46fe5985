// Hold scoring monitor

`default_nettype none

module bvm_hold_monitor (
    input  wire logic        clk,
    input  wire logic        rst,

    input  wire logic        hold_write,
    input  wire logic [31:0] hold_crc,
    input  wire logic [31:0] hold_info,

    input  wire logic        res_valid,
    input  wire logic        res_ready,
    input  wire logic [31:0] res_data,
    input  wire logic        res_sor,
    input  wire logic        res_eor,

    output logic             hold_scored,
    output logic [31:0]      scored_crc,
    output logic [31:0]      scored_info
);

    localparam logic [3:0] RECORD_FRAME = 4'd1;

    // Entry of the last marked frame whose record has not ended
    logic        pending;
    logic [31:0] pending_crc;
    logic [31:0] pending_info;

    // Position in the record on the result port
    logic [1:0]  record_word;
    logic        record_frame;
    logic [1:0]  record_hold;

    wire beat       = res_valid && res_ready;
    wire [1:0] hold = pending_info[22:21];

    // A frame record ends with the pending number in w2 bits 14:13. The
    // record must be longer than three words, as every frame record is.
    assign hold_scored = beat && res_eor && !res_sor && record_word == 2'd3 && record_frame
                         && pending && hold != 2'd0 && record_hold == hold;
    assign scored_crc  = pending_crc;
    assign scored_info = pending_info;

    wire unused_data = &{1'b0, res_data[31:20], res_data[15], res_data[12:0]};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pending      <= 1'b0;
            pending_crc  <= '0;
            pending_info <= '0;
            record_word  <= '0;
            record_frame <= 1'b0;
            record_hold  <= '0;
        end else begin
            // Follow the record words
            if (beat && res_sor) begin
                record_word  <= 2'd1;
                record_frame <= res_data[19:16] == RECORD_FRAME;
            end else if (beat && record_word != 2'd3) begin
                record_word <= record_word + 2'd1;
                if (record_word == 2'd2)
                    record_hold <= res_data[14:13];
            end

            // Clear the entry at the end of its record, unless a newer one comes
            if (hold_write) begin
                pending      <= 1'b1;
                pending_crc  <= hold_crc;
                pending_info <= hold_info;
            end else if (hold_scored) begin
                pending <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
