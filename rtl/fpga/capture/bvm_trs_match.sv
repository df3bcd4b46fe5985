// Timing reference match on one channel

`default_nettype none

module bvm_trs_match (
    input  wire logic       clk_video,
    input  wire logic       rst_video,
    input  wire logic [9:0] sample,
    output logic            trs,
    output logic [6:0]      xyz
);

    // Keep F, V, H and the protection bits of the word that follows the preamble
    logic [6:0] xyz_s3;

    always_ff @(posedge clk_video) begin
        xyz_s3 <= sample[8:2];
        xyz    <= xyz_s3;
    end

    // Flag reserved codes, then match 3FF 000 000 with XYZ three samples later
    logic ones_s3, ones_s4, ones_s5, ones_s6;
    logic zeros_s3, zeros_s4, zeros_s5;

    always_ff @(posedge clk_video or posedge rst_video) begin
        if (rst_video) begin
            {ones_s3, ones_s4, ones_s5, ones_s6} <= '0;
            {zeros_s3, zeros_s4, zeros_s5} <= '0;
            trs <= 1'b0;
        end else begin
            ones_s3  <= &sample;
            zeros_s3 <= ~|sample;
            ones_s4  <= ones_s3;
            zeros_s4 <= zeros_s3;
            ones_s5  <= ones_s4;
            zeros_s5 <= zeros_s4;
            ones_s6  <= ones_s5;
            trs      <= ones_s6 & zeros_s5 & zeros_s4;
        end
    end

endmodule

`default_nettype wire
