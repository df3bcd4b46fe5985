// Toggle bundle and snapshot testbench

`default_nettype none

module bundle_tb;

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

    // drifting clocks, swapped halfway through
    realtime src_half = 3400;
    realtime dst_half = 10000;
    logic src_clk = 0;
    logic dst_clk = 0;

    always #(src_half) src_clk = !src_clk;
    always #(dst_half) dst_clk = !dst_clk;
    always #997000 begin
        src_half = src_half * (1.0 + ($itor($urandom_range(40)) - 20.0) / 1000.0);
        dst_half = dst_half * (1.0 + ($itor($urandom_range(40)) - 20.0) / 1000.0);
    end

    logic        src_rst = 0;
    logic        dst_rst = 0;
    logic [23:0] src_data = 24'h000001;
    wire  [23:0] dst_data;
    wire         dst_valid;

    bvm_toggle_bundle #(.WIDTH(24)) bundle (
        .src_clk(src_clk), .src_rst(src_rst), .src_data(src_data),
        .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_data(dst_data), .dst_valid(dst_valid)
    );

    // snapshot of a counter pair that must always read back consistent
    logic [15:0] count = 0;
    wire  [31:0] snap;
    logic        snap_src_rst = 0;

    always_ff @(posedge src_clk or posedge snap_src_rst)
        if (snap_src_rst)
            count <= 0;
        else
            count <= count + 1'b1;

    bvm_snapshot #(.WIDTH(32)) snapshot (
        .src_clk(src_clk), .src_rst(snap_src_rst), .src_data({~count, count}),
        .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_data(snap)
    );

    always @(posedge dst_clk)
        if (!dst_rst && snap != 0)
            check(snap[31:16] == ~snap[15:0], "snapshot halves taken together");

    // Assert a reset between edges and release it on its own clock.
    task automatic pulse_src_reset(input int cycles);
        #1300;
        src_rst = 1;
        repeat (cycles) @(posedge src_clk);
        #100 src_rst = 0;
    endtask

    task automatic pulse_dst_reset(input int cycles);
        #2100;
        dst_rst = 1;
        repeat (cycles) @(posedge dst_clk);
        #100 dst_rst = 0;
    endtask

    task automatic update(input logic [23:0] value);
        @(posedge src_clk);
        #100 src_data = value;
    endtask

    task automatic settle();
        repeat (30) @(posedge dst_clk);
        repeat (30) @(posedge src_clk);
    endtask

    initial begin
        logic [15:0] held;

        pulse_src_reset(3);
        pulse_dst_reset(3);

        for (int round = 0; round < 2; round++) begin
            if (round == 1) begin
                $display("  source clock now the slower one");
                src_half = 10000;
                dst_half = 3400;
            end

            $display("case bundle_update ...");
            settle();
            check(dst_valid && dst_data == src_data, "initial value delivered");
            for (int n = 0; n < 20; n++) begin
                update(24'($urandom));
                repeat ($urandom_range(40)) @(posedge src_clk);
            end
            settle();
            check(dst_data == src_data, "last of many updates delivered");
            finish_case("bundle_update");

            for (int updates = 1; updates <= 4; updates++) begin
                $display("case bundle_%0d_updates_then_destination_reset ...", updates);
                for (int n = 0; n < updates; n++) begin
                    update(24'($urandom));
                    settle();
                end
                pulse_dst_reset(2 + updates);
                #200 check(!dst_valid, "dst_valid low after destination reset");
                settle();
                check(dst_valid && dst_data == src_data, "value resent after destination reset");
                finish_case($sformatf("bundle_%0d_updates_then_destination_reset", updates));

                $display("case bundle_%0d_updates_then_source_reset ...", updates);
                for (int n = 0; n < updates; n++) begin
                    update(24'($urandom));
                    settle();
                end
                pulse_src_reset(2 + updates);
                settle();
                check(dst_valid && dst_data == src_data, "value resent after source reset");
                finish_case($sformatf("bundle_%0d_updates_then_source_reset", updates));
            end

            $display("case bundle_reset_mid_transfer ...");
            for (int n = 0; n < 40; n++) begin
                update(24'($urandom));
                repeat ($urandom_range(3)) @(posedge src_clk);
                if (n % 2) pulse_src_reset(1 + $urandom_range(4));
                else pulse_dst_reset(1 + $urandom_range(4));
                settle();
                check(dst_valid && dst_data == src_data, "value after reset in mid-transfer");
            end
            finish_case("bundle_reset_mid_transfer");

            $display("case snapshot_follows ...");
            settle();
            check(snap[15:0] != 0, "snapshot running");
            held = snap[15:0];
            settle();
            check(snap[15:0] != held, "snapshot advances");
            finish_case("snapshot_follows");

            $display("case snapshot_source_in_reset ...");
            #1700;
            snap_src_rst = 1;
            repeat (4) @(posedge dst_clk);
            held = snap[15:0];
            for (int n = 0; n < 200; n++) begin
                @(posedge dst_clk);
                #100 check(snap[15:0] == held, "last snapshot kept while source is in reset");
            end
            @(posedge src_clk);
            #100 snap_src_rst = 0;
            settle();
            check(snap[15:0] != held, "snapshots resume after source reset");
            finish_case("snapshot_source_in_reset");
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "bundle_tb failed");
        $finish;
    end

endmodule

`default_nettype wire
