// SDRAM request arbiter

`default_nettype none

module bvm_sdram_arbiter #(
    parameter int REFRESH_CYCLES = 900
) (
    input  wire logic        clk,
    input  wire logic        rst,
    input  wire logic        init_done,

    input  wire logic        write_valid,
    output logic             write_ready,
    input  wire logic [23:6] write_addr,

    input  wire logic        read_valid,
    output logic             read_ready,
    input  wire logic [23:6] read_addr,

    input  wire logic        readback_valid,
    output logic             readback_ready,
    input  wire logic [23:6] readback_addr,

    input  wire logic        engine_valid,
    output logic             engine_ready,
    input  wire logic        engine_write,
    input  wire logic [23:6] engine_addr,

    output logic             req_valid,
    input  wire logic        req_ready,
    output logic [1:0]       req_kind,
    output logic [23:6]      req_addr,
    output logic             req_engine
);

    localparam logic [1:0] KIND_READ     = 2'd0;
    localparam logic [1:0] KIND_WRITE    = 2'd1;
    localparam logic [1:0] KIND_REFRESH  = 2'd2;
    localparam logic [1:0] KIND_READBACK = 2'd3;

    logic [10:0] refresh_count;
    logic        refresh_pending;

    // Raise a refresh request every REFRESH_CYCLES
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            refresh_count   <= 11'(REFRESH_CYCLES - 1);
            refresh_pending <= 1'b0;
        end else if (init_done) begin
            refresh_count <= (refresh_count == 0) ? 11'(REFRESH_CYCLES - 1) : refresh_count - 11'd1;

            if (refresh_count == 0)
                refresh_pending <= 1'b1;
            else if (req_valid && req_ready && (req_kind == KIND_REFRESH))
                refresh_pending <= 1'b0;
        end
    end

    // Refresh first, then the writer, the reader, the read-back reader and
    // the memory test. The request is held in a register, and a waiting one
    // is replaced when a higher one arrives. A read or memory test request is
    // withdrawn when its unit drops it, so that no burst is moved for a frame,
    // read-back or test run that is abandoned. The memory test asks only
    // after every other client has ended and until the mode is left, so only
    // a refresh can replace its request, which keeps it off the clients' path.
    wire accept = req_valid && req_ready;
    logic accepted;

    // Owner of the request held, one-hot, none for a refresh
    logic hold_write, hold_read, hold_readback;

    wire outranked = (hold_readback && (refresh_pending || write_valid || read_valid || !readback_valid)) ||
                     (hold_read && (refresh_pending || write_valid || !read_valid)) ||
                     (hold_write && refresh_pending) ||
                     (req_engine && (refresh_pending || !engine_valid));

    // Grants reach the units a cycle late, so the cycle after a grant loads
    // nothing while the granted unit's request is still stale.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            accepted       <= 1'b0;
            write_ready    <= 1'b0;
            read_ready     <= 1'b0;
            readback_ready <= 1'b0;
            engine_ready   <= 1'b0;
        end else begin
            accepted       <= accept;
            write_ready    <= accept && hold_write;
            read_ready     <= accept && hold_read;
            readback_ready <= accept && hold_readback;
            engine_ready   <= accept && req_engine;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            req_valid     <= 1'b0;
            req_kind      <= KIND_READ;
            req_addr      <= '0;
            req_engine    <= 1'b0;
            hold_write    <= 1'b0;
            hold_read     <= 1'b0;
            hold_readback <= 1'b0;
        end else if (accept) begin
            req_valid <= 1'b0;
        end else if (accepted) begin
            req_valid <= 1'b0;
        end else if (!req_valid || outranked) begin
            req_valid     <= refresh_pending || write_valid || read_valid || readback_valid || engine_valid;
            hold_write    <= !refresh_pending && write_valid;
            hold_read     <= !refresh_pending && !write_valid && read_valid;
            hold_readback <= !refresh_pending && !write_valid && !read_valid && readback_valid;
            req_engine    <= !(refresh_pending || write_valid || read_valid || readback_valid);
            if (refresh_pending) begin
                req_kind <= KIND_REFRESH;
            end else if (write_valid) begin
                req_kind <= KIND_WRITE;
                req_addr <= write_addr;
            end else if (read_valid) begin
                req_kind <= KIND_READ;
                req_addr <= read_addr;
            end else if (readback_valid) begin
                req_kind <= KIND_READBACK;
                req_addr <= readback_addr;
            end else begin
                req_kind <= engine_write ? KIND_WRITE : KIND_READ;
                req_addr <= engine_addr;
            end
        end
    end

endmodule

`default_nettype wire
