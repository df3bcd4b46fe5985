// Trace buffer

`default_nettype none

module bvm_trace (
    input  wire logic        clk_core,
    input  wire logic        rst_core_board,

    input  wire logic [63:0] dbg_probe,
    input  wire logic [4:0]  dbg_phase,
    input  wire logic [2:0]  dbg_mark,

    input  wire logic        psel,
    input  wire logic        penable,
    input  wire logic        pwrite,
    input  wire logic [7:0]  paddr,
    input  wire logic [31:0] pwdata,
    output logic      [31:0] prdata,
    output logic             pready,
    output logic             pslverr
);

    localparam logic [7:0] ADDR_CONTROL      = 8'h00;
    localparam logic [7:0] ADDR_STATUS       = 8'h04;
    localparam logic [7:0] ADDR_PRETRIGGER   = 8'h08;
    localparam logic [7:0] ADDR_READ_POINTER = 8'h0C;
    localparam logic [7:0] ADDR_MATCH_LOW    = 8'h10;
    localparam logic [7:0] ADDR_MATCH_HIGH   = 8'h14;
    localparam logic [7:0] ADDR_MASK_LOW     = 8'h18;
    localparam logic [7:0] ADDR_MASK_HIGH    = 8'h1C;
    localparam logic [7:0] ADDR_DATA         = 8'h20;

    // Host settings
    logic        edge_mode;
    logic [10:0] pretrigger;
    logic [63:0] match_value;
    logic [63:0] match_mask;

    // Capture state
    logic        armed;
    logic        triggered;
    logic        done;
    logic        done_last;
    logic        software_triggered;
    logic        software_pending;
    logic [10:0] pre_limit;
    logic [10:0] pre_count;
    logic [10:0] remaining;
    logic [10:0] trigger_index;
    logic [10:0] write_address;

    // Readout state
    logic [10:0] read_pointer;
    logic [1:0]  word_select;
    logic [10:0] read_address;
    logic [71:0] read_data;

    // Sample pipeline
    logic [71:0] sample_in;
    logic [71:0] sample;
    logic        match;
    logic        match_last;
    logic        hit;

    always_ff @(posedge clk_core) begin
        sample_in <= {dbg_mark, dbg_phase, dbg_probe};
        sample    <= sample_in;
    end

    always_ff @(posedge clk_core or posedge rst_core_board) begin
        if (rst_core_board) begin
            match      <= 1'b0;
            match_last <= 1'b0;
        end else begin
            match      <= ((sample_in[63:0] ^ match_value) & match_mask) == 64'd0;
            match_last <= match;
        end
    end

    assign hit = software_pending || (edge_mode ? match && !match_last : match);

    // Trace memory, 8 DP16KD in 2048 x 9
    // Leave out the same-address bypass that Yosys would otherwise build, because
    // a data read is refused until the last sample write is a cycle old.
    (* no_rw_check *)
    logic [71:0] memory [2048];

    always_ff @(posedge clk_core) begin
        if (armed)
            memory[write_address] <= sample;
    end

    assign read_address = write_address + read_pointer;

    always_ff @(posedge clk_core)
        read_data <= memory[read_address];

    // Register decode
    logic        access;
    logic        known;
    logic        writable;
    logic        data_ready;
    logic        refused;
    logic        write;
    logic        data_read;
    logic        arm_write;
    logic        trigger_write;

    assign access = psel && penable;

    // Refuse the data port until the capture has been done for a cycle, because
    // the setup cycle's memory read must not meet the last sample write
    assign data_ready = done && done_last;

    always_comb begin
        known    = 1'b1;
        writable = 1'b0;
        prdata   = '0;
        case (paddr)
            ADDR_CONTROL:      begin prdata = {29'd0, edge_mode, 2'b00};                 writable = 1'b1; end
            ADDR_STATUS:       prdata = {5'd0, trigger_index, 12'd0,
                                         software_triggered, done, triggered, armed};
            ADDR_PRETRIGGER:   begin prdata = {21'd0, pretrigger};                       writable = 1'b1; end
            ADDR_READ_POINTER: begin prdata = {14'd0, word_select, 5'd0, read_pointer};  writable = 1'b1; end
            ADDR_MATCH_LOW:    begin prdata = match_value[31:0];                         writable = 1'b1; end
            ADDR_MATCH_HIGH:   begin prdata = match_value[63:32];                        writable = 1'b1; end
            ADDR_MASK_LOW:     begin prdata = match_mask[31:0];                          writable = 1'b1; end
            ADDR_MASK_HIGH:    begin prdata = match_mask[63:32];                         writable = 1'b1; end
            ADDR_DATA:
                case (word_select)
                    2'd0:    prdata = read_data[31:0];
                    2'd1:    prdata = read_data[63:32];
                    default: prdata = {24'd0, read_data[71:64]};
                endcase
            default:           known = 1'b0;
        endcase
        if (!known || (paddr == ADDR_DATA && !data_ready))
            prdata = '0;
    end

    assign refused = rst_core_board || !known || (pwrite && !writable)
                   || (!pwrite && paddr == ADDR_DATA && !data_ready);

    assign pready        = 1'b1;
    assign pslverr       = access && refused;
    assign write         = access && pwrite && !refused;
    assign data_read     = access && !pwrite && !refused && paddr == ADDR_DATA;
    assign arm_write     = write && paddr == ADDR_CONTROL && pwdata[0];
    assign trigger_write = write && paddr == ADDR_CONTROL && pwdata[1];

    // Host settings
    always_ff @(posedge clk_core or posedge rst_core_board) begin
        if (rst_core_board) begin
            edge_mode   <= 1'b0;
            pretrigger  <= '0;
            match_value <= '0;
            match_mask  <= '0;
        end else if (write) begin
            case (paddr)
                ADDR_CONTROL:    edge_mode          <= pwdata[2];
                ADDR_PRETRIGGER: pretrigger         <= pwdata[10:0];
                ADDR_MATCH_LOW:  match_value[31:0]  <= pwdata;
                ADDR_MATCH_HIGH: match_value[63:32] <= pwdata;
                ADDR_MASK_LOW:   match_mask[31:0]   <= pwdata;
                ADDR_MASK_HIGH:  match_mask[63:32]  <= pwdata;
                default: ;
            endcase
        end
    end

    // Capture control
    always_ff @(posedge clk_core or posedge rst_core_board) begin
        if (rst_core_board) begin
            armed              <= 1'b0;
            triggered          <= 1'b0;
            done               <= 1'b0;
            done_last          <= 1'b0;
            software_triggered <= 1'b0;
            software_pending   <= 1'b0;
            pre_limit          <= '0;
            pre_count          <= '0;
            remaining          <= '0;
            trigger_index      <= '0;
            write_address      <= '0;
        end else begin
            done_last <= done;

            if (arm_write) begin
                armed              <= 1'b1;
                triggered          <= 1'b0;
                done               <= 1'b0;
                software_triggered <= 1'b0;
                software_pending   <= trigger_write;
                pre_limit          <= pretrigger;
                pre_count          <= '0;
                trigger_index      <= '0;
                write_address      <= '0;
            end else if (armed) begin
                write_address <= write_address + 11'd1;

                if (!triggered) begin
                    if (trigger_write)
                        software_pending <= 1'b1;

                    // Keep 2047 samples after the trigger less those already kept before it
                    if (hit) begin
                        triggered          <= 1'b1;
                        software_triggered <= software_pending;
                        software_pending   <= 1'b0;
                        trigger_index      <= pre_count;
                        remaining          <= ~pre_count;
                        if (pre_count == 11'd2047) begin
                            armed <= 1'b0;
                            done  <= 1'b1;
                        end
                    end else if (pre_count != pre_limit) begin
                        pre_count <= pre_count + 11'd1;
                    end
                end else begin
                    remaining <= remaining - 11'd1;
                    if (remaining == 11'd1) begin
                        armed <= 1'b0;
                        done  <= 1'b1;
                    end
                end
            end
        end
    end

    // Readout position
    always_ff @(posedge clk_core or posedge rst_core_board) begin
        if (rst_core_board) begin
            read_pointer <= '0;
            word_select  <= '0;
        end else if (arm_write) begin
            read_pointer <= '0;
            word_select  <= '0;
        end else if (write && paddr == ADDR_READ_POINTER) begin
            read_pointer <= pwdata[10:0];
            word_select  <= '0;
        end else if (data_read) begin
            if (word_select == 2'd2) begin
                read_pointer <= read_pointer + 11'd1;
                word_select  <= '0;
            end else begin
                word_select <= word_select + 2'd1;
            end
        end
    end

endmodule

`default_nettype wire
