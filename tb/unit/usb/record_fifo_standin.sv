// Result FIFO stand-in

`default_nettype none

module bvm_record_fifo (
    input  wire logic        wr_clk,
    input  wire logic        wr_rst,
    input  wire logic        wr_valid,
    output logic             wr_ready,
    input  wire logic [31:0] wr_data,
    input  wire logic        wr_sor,
    input  wire logic        wr_eor,
    output logic      [12:0] wr_space,

    input  wire logic        rd_clk,
    input  wire logic        rd_rst,
    output logic             rd_valid,
    input  wire logic        rd_ready,
    output logic      [31:0] rd_data,
    output logic             rd_sor,
    output logic             rd_eor
);

    localparam int DEPTH = 4096;

    logic [33:0] memory [DEPTH];
    logic [12:0] write_ptr, record_end, published;
    logic [12:0] read_ptr;
    logic [12:0] read_seen [2];
    logic [12:0] published_seen [2];
    logic [1:0]  board_reset_seen;
    logic [15:0] sequence_number;
    logic [12:0] used;

    // Bring the pointers across as plain binary, which is safe only in simulation
    always_ff @(posedge wr_clk) begin
        read_seen[0]     <= read_ptr;
        read_seen[1]     <= read_seen[0];
        board_reset_seen <= {board_reset_seen[0], rd_rst};
    end

    always_ff @(posedge rd_clk) begin
        published_seen[0] <= published;
        published_seen[1] <= published_seen[0];
    end

    assign used     = write_ptr - read_seen[1];
    assign wr_ready = !wr_rst && !board_reset_seen[1] && used <= 13'(DEPTH - 2);
    assign wr_space = (used >= 13'(DEPTH - 1)) ? 13'd0 : 13'(DEPTH - 1) - used - 13'd1;

    // Store the frame word ahead of each record and publish at record ends
    always_ff @(posedge wr_clk) begin
        if (board_reset_seen[1]) begin
            write_ptr       <= '0;
            record_end      <= '0;
            published       <= '0;
            sequence_number <= '0;
        end else begin
            if (published != record_end)
                published <= published + 1'b1;

            if (wr_rst) begin
                write_ptr <= record_end;
            end else if (wr_valid && wr_ready) begin
                if (wr_sor) begin
                    memory[write_ptr[11:0]]        <= {2'b01, sequence_number, 16'hA55A};
                    memory[write_ptr[11:0] + 1'b1] <= {wr_eor, 1'b0, wr_data};
                    sequence_number                <= sequence_number + 1'b1;
                    write_ptr                      <= write_ptr + 13'd2;
                    if (wr_eor) record_end <= write_ptr + 13'd2;
                end else begin
                    memory[write_ptr[11:0]] <= {wr_eor, 1'b0, wr_data};
                    write_ptr               <= write_ptr + 1'b1;
                    if (wr_eor) record_end <= write_ptr + 1'b1;
                end
            end
        end
    end

    assign rd_valid = !rd_rst && read_ptr != published_seen[1];
    assign {rd_eor, rd_sor, rd_data} = memory[read_ptr[11:0]];

    always_ff @(posedge rd_clk) begin
        if (rd_rst)
            read_ptr <= '0;
        else if (rd_valid && rd_ready)
            read_ptr <= read_ptr + 1'b1;
    end

endmodule

`default_nettype wire
