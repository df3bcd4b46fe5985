// Technology wrapper testbench

`default_nettype none

module wrap_tb;

    int passed = 0;
    int failed = 0;
    int errors = 0;

    task automatic check(input bit ok, input string what);
        if (!ok) begin
            if (errors < 8)
                $display("  FAIL %s at %0t", what, $time);
            errors++;
        end
    endtask

    task automatic finish_case(input string name);
        if (errors == 0) begin
            passed++;
            $display("  pass %s", name);
        end else begin
            failed++;
            $display("  FAIL %s (%0d errors)", name, errors);
        end
        errors = 0;
    endtask

    logic clk = 0;
    always #5 clk = !clk;

    // 1R1W SRAM
    logic        r_ren = 0, r_wen = 0;
    logic [4:0]  r_raddr = 0, r_waddr = 0;
    logic [15:0] r_wdata = 0;
    wire  [15:0] r_rdata;
    logic [15:0] r_model [32];

    bvm_sram_1r1w #(.WIDTH(16), .DEPTH(32)) sram_1r1w (
        .clk(clk), .ren(r_ren), .raddr(r_raddr), .rdata(r_rdata),
        .wen(r_wen), .waddr(r_waddr), .wdata(r_wdata)
    );

    // dual-port SRAM
    logic        a_en = 0, a_we = 0, b_en = 0, b_we = 0;
    logic [4:0]  a_addr = 0, b_addr = 0;
    logic [15:0] a_wdata = 0, b_wdata = 0;
    wire  [15:0] a_rdata, b_rdata;

    bvm_sram_2p #(.WIDTH(16), .DEPTH(32)) sram_2p (
        .clk(clk),
        .a_en(a_en), .a_we(a_we), .a_addr(a_addr), .a_wdata(a_wdata), .a_rdata(a_rdata),
        .b_en(b_en), .b_we(b_we), .b_addr(b_addr), .b_wdata(b_wdata), .b_rdata(b_rdata)
    );

    // synchronizer
    logic       s_rst = 1;
    logic [3:0] s_d = 0;
    wire  [3:0] s_q;

    bvm_sync #(.WIDTH(4), .STAGES(3)) sync3 (.clk(clk), .rst(s_rst), .d(s_d), .q(s_q));

    task automatic write_1r1w(input int addr, input logic [15:0] data);
        r_wen = 1; r_waddr = addr[4:0]; r_wdata = data;
        @(posedge clk); #1;
        r_wen = 0;
        r_model[addr] = data;
    endtask

    task automatic read_1r1w(input int addr, output logic [15:0] data);
        r_ren = 1; r_raddr = addr[4:0];
        @(posedge clk); #1;
        r_ren = 0;
        data = r_rdata;
    endtask

    logic [15:0] value;
    int          addr;

    initial begin
        $display("case sram_1r1w_data ...");
        for (int i = 0; i < 32; i++)
            write_1r1w(i, 16'(i * 97 + 5));
        for (int n = 0; n < 200; n++) begin
            addr = $urandom_range(31);
            if ($urandom_range(1)) write_1r1w(addr, 16'($urandom));
            else begin
                read_1r1w(addr, value);
                check(value === r_model[addr], "1r1w read data");
            end
        end
        // rdata holds until the next read
        read_1r1w(3, value);
        write_1r1w(3, 16'h1234);
        repeat (3) @(posedge clk);
        #1 check(r_rdata === value, "1r1w rdata held between reads");
        finish_case("sram_1r1w_data");

        $display("case sram_1r1w_collision ...");
        r_ren = 1; r_raddr = 7; r_wen = 1; r_waddr = 7; r_wdata = 16'hBEEF;
        @(posedge clk); #1;
        r_ren = 0; r_wen = 0;
        check($isunknown(r_rdata), "same-address read and write gives X");
        r_model[7] = 16'hBEEF;
        read_1r1w(7, value);
        check(value === 16'hBEEF, "write during collision lands");
        r_ren = 1; r_raddr = 8; r_wen = 1; r_waddr = 9; r_wdata = 16'h0;
        @(posedge clk); #1;
        r_ren = 0; r_wen = 0;
        check(r_rdata === r_model[8], "different addresses read cleanly");
        finish_case("sram_1r1w_collision");

        $display("case sram_2p ...");
        for (int i = 0; i < 32; i++) begin
            a_en = 1; a_we = 1; a_addr = 5'(i); a_wdata = 16'(i + 100);
            @(posedge clk); #1;
        end
        a_en = 0; a_we = 0;
        a_en = 1; a_addr = 4; b_en = 1; b_addr = 5;
        @(posedge clk); #1;
        check(a_rdata === 16'd104 && b_rdata === 16'd105, "both ports read");
        // a read on one port held while that port writes
        a_we = 1; a_addr = 6; a_wdata = 16'hAAAA; b_en = 0;
        @(posedge clk); #1;
        check(a_rdata === 16'd104, "port a output held during its write");
        // cross-port collision
        a_we = 1; a_addr = 9; a_wdata = 16'h5555; b_en = 1; b_we = 0; b_addr = 9;
        @(posedge clk); #1;
        check($isunknown(b_rdata), "read meeting the other port's write gives X");
        a_we = 0; a_en = 1; a_addr = 9; b_en = 0;
        @(posedge clk); #1;
        check(a_rdata === 16'h5555, "collided write lands");
        // both ports write one address
        a_en = 1; a_we = 1; a_addr = 10; a_wdata = 16'h1111;
        b_en = 1; b_we = 1; b_addr = 10; b_wdata = 16'h2222;
        @(posedge clk); #1;
        a_we = 0; b_en = 0; b_we = 0;
        @(posedge clk); #1;
        check($isunknown(a_rdata), "two writes to one address store X");
        a_en = 0;
        finish_case("sram_2p");

        $display("case sync ...");
        @(posedge clk); #1 s_rst = 0;
        s_d = 4'h9;
        @(posedge clk); #1 check(s_q == 4'h0, "sync stage 1");
        @(posedge clk); #1 check(s_q == 4'h0, "sync stage 2");
        @(posedge clk); #1 check(s_q == 4'h9, "sync output after three stages");
        s_rst = 1;
        #1 check(s_q == 4'h0, "sync reset is asynchronous");
        finish_case("sync");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "wrap_tb failed");
        $finish;
    end

endmodule

`default_nettype wire
