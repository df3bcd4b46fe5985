// SDR SDRAM model, 4 banks x 8192 rows x 512 columns x 32 bits
//
// Commands are taken on the rising edge of clk with CKE high. The mode register
// sets the burst length (1, 2, 4 or 8, sequential) and the CAS latency (2 or 3).
// Read data are driven tAC after a clock edge and held tOH after the next, with
// unknown data between the two. Only rows that were written are stored (PAGES
// rows at most), and a read of a word that was never written returns X.
//
// Self-refresh is entered by REFRESH with CKE falling on the same edge and left
// by CKE rising, after which only NOP or DESELECT may come for tXSR. The clock
// may change its period only while the SDRAM is in self-refresh. Outside it, a
// period more than 1% from the one measured after power-up is an error.
//
// Left out: interleaved burst order, full-page bursts and burst terminate,
// auto precharge, DQM on reads, clock suspend and power-down (CKE low only blocks commands),
// the refresh interval, data loss without refresh, and the
// setup and hold checks of the inputs (the testbench's board delays set them).

`default_nettype none

module sdram_model #(
    parameter int  PAGES = 512,
    parameter real T_AC  = 5400.0,
    parameter real T_OH  = 2700.0,
    parameter real T_RCD = 20000.0,
    parameter real T_RP  = 20000.0,
    parameter real T_RAS = 45000.0,
    parameter real T_RC  = 67500.0,
    parameter real T_RRD = 15000.0,
    parameter real T_WR  = 15000.0,
    parameter real T_RFC = 70000.0,
    parameter real T_XSR = 70000.0,
    parameter real T_POWER_UP = 100000000.0
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    input  wire [31:0] dq_in,
    output reg  [31:0] dq_out = 'z,
    output reg         dq_drive = 1'b0
);

    // Stored rows
    reg  [31:0] words [0:PAGES*512-1];
    integer     page_of [0:32767];
    integer     pages_used = 0;

    // Bank state
    bit         open_row_valid [4];
    reg  [12:0] open_row [4];
    real        last_activate [4];
    real        last_precharge [4];
    real        last_write_data [4];
    real        any_activate = -1.0e12;
    real        last_refresh = -1.0e12;
    real        last_mode = -1.0e12;
    real        first_clock = -1.0;
    real        clock_period = 0.0;
    real        last_clock = 0.0;
    bit         mode_set = 1'b0;
    int         burst_length = 1;
    int         cas_latency = 3;

    // Pending column transfers, by cycle
    localparam int SLOTS = 32;
    bit         read_pending [SLOTS];
    bit         write_pending [SLOTS];
    reg  [1:0]  slot_bank [SLOTS];
    reg  [12:0] slot_row [SLOTS];
    reg  [8:0]  slot_column [SLOTS];
    longint     cycle = 0;
    bit         driving = 1'b0;

    // Counters for the testbench
    integer errors = 0;
    integer activates = 0;
    integer reads = 0;
    integer writes = 0;
    integer refreshes = 0;
    integer unwritten_reads = 0;
    integer self_refreshes = 0;
    integer clock_steps = 0;

    // Self-refresh and the clock period
    bit         in_self_refresh = 1'b0;
    bit         cke_before = 1'b0;
    real        self_refresh_exit = -1.0e12;
    real        nominal_period = 0.0;
    longint     clock_edges = 0;

    initial begin
        for (int i = 0; i < 32768; i++)
            page_of[i] = -1;
        for (int b = 0; b < 4; b++) begin
            open_row_valid[b] = 1'b0;
            last_activate[b] = -1.0e12;
            last_precharge[b] = -1.0e12;
            last_write_data[b] = -1.0e12;
        end
        for (int s = 0; s < SLOTS; s++) begin
            read_pending[s] = 1'b0;
            write_pending[s] = 1'b0;
        end
    end

    function automatic void fail(input string text);
        errors = errors + 1;
        if (errors <= 10)
            $display("sdram: ERROR at %0t ps: %s", $time, text);
    endfunction

    function automatic void after(input real since, input real limit, input string rule);
        if ($realtime - since < limit - 1.0)
            fail($sformatf("%s violated, %0.1f ns of %0.1f", rule, ($realtime - since) / 1000.0, limit / 1000.0));
    endfunction

    function automatic integer locate(input [1:0] bank, input [12:0] row, input [8:0] column, input bit allocate);
        integer page;
        page = page_of[{bank, row}];
        if (page < 0 && allocate) begin
            if (pages_used == PAGES) begin
                fail("out of model pages");
                return -1;
            end
            page = pages_used;
            page_of[{bank, row}] = page;
            pages_used = pages_used + 1;
            for (int i = 0; i < 512; i++)
                words[page * 512 + i] = 'x;
        end
        return page < 0 ? -1 : page * 512 + column;
    endfunction

    // Check that every bank is precharged and the last refresh has ended
    function automatic void check_refresh(input string command);
        for (int b = 0; b < 4; b++) begin
            if (open_row_valid[b])
                fail($sformatf("%s with a bank open", command));
            after(last_precharge[b], T_RP, $sformatf("tRP before %s", command));
        end
        after(last_refresh, T_RFC, "tRFC");
    endfunction

    // Store one word under its byte masks
    task automatic store(input [1:0] bank, input [12:0] row, input [8:0] column);
        integer index;
        reg [31:0] word;
        index = locate(bank, row, column, 1'b1);
        if (index >= 0) begin
            word = words[index];
            for (int b = 0; b < 4; b++) begin
                if ($isunknown(dqm[b]))
                    fail("unknown DQM in a write burst");
                else if (!dqm[b]) begin
                    if ($isunknown(dq_in[8*b +: 8]))
                        fail($sformatf("unknown write data %h", dq_in));
                    word[8*b +: 8] = dq_in[8*b +: 8];
                end
            end
            words[index] = word;
        end
    endtask

    // Queue the words of one burst
    task automatic queue_burst(input bit read, input [1:0] bank, input [8:0] column);
        longint first;
        int s;
        first = read ? cycle + cas_latency : cycle;
        for (longint c = cycle; c < cycle + SLOTS; c++) begin
            s = int'(c % SLOTS);
            if (c >= first)
                read_pending[s] = 1'b0;
            write_pending[s] = 1'b0;
        end
        for (int k = 0; k < burst_length; k++) begin
            s = int'((first + k) % SLOTS);
            if (read)
                read_pending[s] = 1'b1;
            else
                write_pending[s] = 1'b1;
            slot_bank[s] = bank;
            slot_row[s] = open_row[bank];
            slot_column[s] = (column & ~(burst_length - 1)) | ((column + k) & (burst_length - 1));
        end
    endtask

    always @(posedge clk) begin
        int s;
        integer index;
        reg [31:0] word;

        if (first_clock < 0.0)
            first_clock = $realtime;
        else
            clock_period = $realtime - last_clock;
        last_clock = $realtime;
        s = int'(cycle % SLOTS);

        // Clock period against the one measured at power-up
        clock_edges = clock_edges + 1;
        if (clock_edges == 64)
            nominal_period = clock_period;
        if (clock_edges > 64 && (clock_period > nominal_period * 1.01 || clock_period < nominal_period * 0.99)) begin
            if (in_self_refresh)
                clock_steps = clock_steps + 1;
            else
                fail($sformatf("clock period %0.1f ps outside self-refresh, %0.1f ps at power-up", clock_period,
                               nominal_period));
        end

        // Enter and leave self-refresh
        if (in_self_refresh) begin
            if (cke === 1'b1) begin
                in_self_refresh = 1'b0;
                self_refresh_exit = $realtime;
                $display("sdram: self-refresh left at %0t ps", $time);
            end else if (cke !== 1'b0) begin
                fail("unknown CKE in self-refresh");
            end
        end else if (cke_before && cke === 1'b0 && cs_n === 1'b0 && {ras_n, cas_n, we_n} === 3'b001) begin
            check_refresh("SELF REFRESH");
            in_self_refresh = 1'b1;
            self_refreshes = self_refreshes + 1;
            $display("sdram: self-refresh entered at %0t ps", $time);
        end
        cke_before = cke === 1'b1;
        if (cke === 1'b1 && cs_n === 1'b0 && {ras_n, cas_n, we_n} !== 3'b111)
            after(self_refresh_exit, T_XSR, "tXSR");

        // Take write data
        if (write_pending[s]) begin
            write_pending[s] = 1'b0;
            store(slot_bank[s], slot_row[s], slot_column[s]);
            last_write_data[slot_bank[s]] = $realtime;
        end

        // Decode the command
        if (cke === 1'b1 && cs_n === 1'b0) begin
            if ($isunknown(ras_n) || $isunknown(cas_n) || $isunknown(we_n))
                fail("unknown command");
            else if ({ras_n, cas_n, we_n} != 3'b111 && $realtime - first_clock < T_POWER_UP - 1.0)
                fail("command before the power-up wait");
            else begin
                case ({ras_n, cas_n, we_n})
                    3'b011: begin
                        if ($isunknown(ba) || $isunknown(a))
                            fail("ACTIVE with an unknown address");
                        else if (open_row_valid[ba])
                            fail($sformatf("ACTIVE to bank %0d with row %0d open", ba, open_row[ba]));
                        after(last_precharge[ba], T_RP, "tRP");
                        after(last_activate[ba], T_RC, "tRC");
                        after(any_activate, T_RRD, "tRRD");
                        after(last_refresh, T_RFC, "tRFC");
                        after(last_mode, 2.0 * clock_period, "tMRD");
                        open_row_valid[ba] = 1'b1;
                        open_row[ba] = a;
                        last_activate[ba] = $realtime;
                        any_activate = $realtime;
                        activates = activates + 1;
                    end
                    3'b101, 3'b100: begin
                        if (!mode_set)
                            fail("column command before the mode register set");
                        if ($isunknown(ba) || $isunknown(a[8:0]))
                            fail("column command with an unknown address");
                        else if (!open_row_valid[ba])
                            fail($sformatf("column command to closed bank %0d", ba));
                        else begin
                            after(last_activate[ba], T_RCD, "tRCD");
                            if (a[10])
                                fail("auto precharge is not modelled");
                            queue_burst(we_n, ba, a[8:0]);
                            if (we_n)
                                reads = reads + 1;
                            else
                                writes = writes + 1;
                        end
                        if (!we_n) begin
                            // The first word comes with the command
                            s = int'(cycle % SLOTS);
                            write_pending[s] = 1'b0;
                            store(ba, open_row[ba], a[8:0]);
                            last_write_data[ba] = $realtime;
                        end
                    end
                    3'b010: begin
                        for (int b = 0; b < 4; b++) begin
                            if (a[10] || b == ba) begin
                                if (open_row_valid[b]) begin
                                    after(last_activate[b], T_RAS, "tRAS");
                                    after(last_write_data[b], T_WR, "tWR");
                                end
                                open_row_valid[b] = 1'b0;
                                last_precharge[b] = $realtime;
                            end
                        end
                    end
                    3'b001: begin
                        check_refresh("REFRESH");
                        last_refresh = $realtime;
                        refreshes = refreshes + 1;
                    end
                    3'b000: begin
                        for (int b = 0; b < 4; b++)
                            if (open_row_valid[b])
                                fail("MODE REGISTER SET with a bank open");
                        if ($isunknown(a))
                            fail("MODE REGISTER SET with an unknown value");
                        else begin
                            burst_length = 1 << a[2:0];
                            cas_latency = a[6:4];
                            if (a[2:0] > 3 || a[3] || (a[6:4] != 2 && a[6:4] != 3) || a[9])
                                fail($sformatf("mode 0x%03h is not modelled", a));
                            else
                                $display("sdram: mode 0x%03h, burst length %0d, CAS latency %0d at %0t ps", a,
                                         burst_length, cas_latency, $time);
                            mode_set = 1'b1;
                        end
                        last_mode = $realtime;
                    end
                    3'b111: ;
                    default: fail($sformatf("command %b is not modelled", {ras_n, cas_n, we_n}));
                endcase
            end
        end

        // Present the word that the next edge samples
        s = int'((cycle + 1) % SLOTS);
        if (read_pending[s]) begin
            read_pending[s] = 1'b0;
            index = locate(slot_bank[s], slot_row[s], slot_column[s], 1'b0);
            word = index >= 0 ? words[index] : 'x;
            if ($isunknown(word))
                unwritten_reads = unwritten_reads + 1;
            dq_drive <= #(T_OH) 1'b1;
            dq_out <= #(T_OH) 'x;
            dq_out <= #(T_AC) word;
            driving = 1'b1;
        end else if (driving) begin
            dq_drive <= #(T_OH) 1'b0;
            dq_out <= #(T_OH) 'z;
            driving = 1'b0;
        end
        cycle = cycle + 1;
    end

endmodule

`default_nettype wire
