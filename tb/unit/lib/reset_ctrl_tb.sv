// Reset sequencer testbench

`default_nettype none

module reset_ctrl_tb;

    localparam int HOLD = 16;
    localparam int SETTLE = 8;
    localparam int TIMEOUT = 64;
    localparam int VIDEO_HOLD = 60;
    localparam int REF_PERIOD = 40000;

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

    // clocks in ps
    logic clk_ref = 0, clk_video = 0, clk_sdram = 0, clk_core = 0, clk_usb = 0;
    bit   sdram_running = 1;
    bit   usb_running = 1;

    always #(REF_PERIOD / 2) clk_ref = !clk_ref;
    always #3367 clk_video = !clk_video;
    always #3750 if (sdram_running) clk_sdram = !clk_sdram;
    always #10000 clk_core = !clk_core;
    always #5000 if (usb_running) clk_usb = !clk_usb;

    logic       btn_rst_n = 1;
    logic       pll_sys_lock = 1;
    logic       pll_usb_lock = 1;
    logic       usb_clock_running = 1;
    logic       usb_clock_late = 0;
    logic       video_healthy = 1;
    logic [2:0] soft_reset_req = 0;
    wire  [2:0] soft_reset_done;
    wire  [2:0] domain_status;
    wire        rst_ref, rst_video, rst_sdram, rst_core, rst_core_board, rst_usb, rst_usb_link;
    wire        warn_video_sdram, warn_sdram_video, warn_sdram_core, warn_core_sdram, warn_core_usb, warn_core_core;

    bvm_reset_ctrl #(
        .RESET_HOLD_CYCLES   (HOLD),
        .SETTLE_CYCLES       (SETTLE),
        .WARN_TIMEOUT_CYCLES (TIMEOUT),
        .VIDEO_HOLD_CYCLES   (VIDEO_HOLD)
    ) dut (.*);

    // edge times of every output
    wire [14:0] watched = {warn_core_core, rst_usb_link, soft_reset_done, rst_video, rst_sdram, rst_core, rst_core_board, rst_usb,
                           warn_video_sdram, warn_sdram_video, warn_sdram_core, warn_core_sdram, warn_core_usb};
    time rise [15];
    time fall [15];
    int  rises [15];
    int  usb_edges;

    localparam int W_USB = 0, W_CORE_SDRAM = 1, W_SDRAM_CORE = 2, W_SDRAM_VIDEO = 3, W_VIDEO_SDRAM = 4;
    localparam int R_USB = 5, R_BOARD = 6, R_CORE = 7, R_SDRAM = 8, R_VIDEO = 9;
    localparam int D_FIRST = 10, R_LINK = 13, W_CORE_CORE = 14;

    for (genvar i = 0; i < 15; i++) begin : gen_watch
        always @(posedge watched[i]) begin rise[i] = $time; rises[i]++; end
        always @(negedge watched[i]) fall[i] = $time;
    end

    always @(posedge clk_usb) usb_edges++;

    function automatic real ref_cycles(input time t);
        return real'(t) / REF_PERIOD;
    endfunction

    task automatic clear_counts();
        for (int i = 0; i < 15; i++) rises[i] = 0;
    endtask

    // Run one host reset and check its order against the neighbours.
    task automatic host_reset(input int target, input int reset_index, input int warn_a, input int warn_b,
                              input string name);
        time t0;
        $display("case %s ...", name);
        clear_counts();
        @(posedge clk_core);
        #1 soft_reset_req[target] = 1;
        t0 = $time;
        wait (soft_reset_done[target]);
        @(posedge clk_core);
        #1 soft_reset_req[target] = 0;
        wait (!soft_reset_done[target]);
        repeat (10) @(posedge clk_ref);
        check(rises[reset_index] == 1, "target reset asserted once");
        check(rise[warn_a] < rise[reset_index], "first neighbour warned before the reset");
        check(warn_b < 0 || rise[warn_b] < rise[reset_index], "second neighbour warned before the reset");
        check(fall[reset_index] - rise[reset_index] >= HOLD * REF_PERIOD, "reset held long enough");
        check(target != 2 || (rises[W_CORE_CORE] == 1 && rise[W_CORE_CORE] > t0 &&
                              rise[W_CORE_CORE] + 3 * 20000 <= rise[reset_index]),
              "core warned in clk_core three cycles before its reset");
        check(target != 2 || fall[W_CORE_CORE] > fall[reset_index], "core warning dropped after the release");
        check(target == 2 || rises[W_CORE_CORE] == 0, "core not warned");
        check(fall[warn_a] > fall[reset_index], "warning dropped after the release");
        check(warn_b < 0 || fall[warn_b] > fall[reset_index], "second warning dropped after the release");
        check(rises[D_FIRST + target] == 1, "done reported once");
        for (int r = R_USB; r <= R_VIDEO; r++)
            if (r != reset_index)
                check(rises[r] == 0, "no other domain reset");
        check(rises[R_LINK] == 0, "USB link not reset");
        check(domain_status == 0, "domain status clear afterwards");
        $display("  request to reset %0.1f, reset held %0.1f, release to warning drop %0.1f clk_ref cycles",
                 ref_cycles(rise[reset_index] - t0), ref_cycles(fall[reset_index] - rise[reset_index]),
                 ref_cycles(fall[warn_a] - fall[reset_index]));
        finish_case(name);
    endtask

    initial begin
        time t0;

        $display("case board_reset ...");
        #100 btn_rst_n = 0;
        #1000;
        check(rst_video && rst_sdram && rst_core && rst_core_board && rst_usb && rst_usb_link && rst_ref,
              "every domain in reset while the button is pressed");
        repeat (5) @(posedge clk_ref);
        #3000 btn_rst_n = 1;
        t0 = $time;
        wait (!rst_video);
        repeat (20) @(posedge clk_ref);
        check(!rst_sdram && !rst_core && !rst_core_board && !rst_usb && !rst_usb_link, "every domain released");
        check(fall[R_VIDEO] - t0 >= VIDEO_HOLD * REF_PERIOD, "video held until health has lasted");
        check(!warn_video_sdram && !warn_sdram_video && !warn_sdram_core && !warn_core_sdram && !warn_core_usb &&
              !warn_core_core,
              "warnings dropped after start-up");
        $display("  button release to core %0.1f, to video %0.1f clk_ref cycles",
                 ref_cycles(fall[R_CORE] - t0), ref_cycles(fall[R_VIDEO] - t0));
        finish_case("board_reset");

        host_reset(2, R_CORE, W_CORE_SDRAM, W_USB, "host_core_reset");
        host_reset(1, R_SDRAM, W_SDRAM_VIDEO, W_SDRAM_CORE, "host_sdram_reset");
        host_reset(0, R_VIDEO, W_VIDEO_SDRAM, -1, "host_video_reset");

        $display("case video_health ...");
        clear_counts();
        #7000 video_healthy = 0;
        repeat (40) @(posedge clk_ref);
        check(rst_video && warn_video_sdram, "video in reset while unhealthy");
        check(rise[W_VIDEO_SDRAM] < rise[R_VIDEO], "SDRAM side warned first");
        video_healthy = 1;
        repeat (VIDEO_HOLD / 2) @(posedge clk_ref);
        video_healthy = 0;
        repeat (5) @(posedge clk_ref);
        video_healthy = 1;
        t0 = $time;
        repeat (VIDEO_HOLD - 2) @(posedge clk_ref);
        check(rst_video, "still in reset before health has lasted");
        wait (!rst_video);
        check($time - t0 >= VIDEO_HOLD * REF_PERIOD, "released only after health has lasted");
        repeat (20) @(posedge clk_ref);
        check(rises[R_SDRAM] == 0 && rises[R_CORE] == 0 && rises[R_USB] == 0, "other domains untouched");
        check(!warn_video_sdram, "warning dropped");
        $display("  healthy to release %0.1f clk_ref cycles", ref_cycles(fall[R_VIDEO] - t0));
        finish_case("video_health");

        $display("case warning_timeout ...");
        clear_counts();
        sdram_running = 0;
        @(posedge clk_core);
        #1 soft_reset_req[0] = 1;
        t0 = $time;
        wait (rst_video);
        check($time - t0 >= TIMEOUT * REF_PERIOD, "reset waits for the time-out");
        check($time - t0 < (TIMEOUT + 10) * REF_PERIOD, "reset goes ahead after the time-out");
        wait (soft_reset_done[0]);
        @(posedge clk_core);
        #1 soft_reset_req[0] = 0;
        sdram_running = 1;
        wait (!soft_reset_done[0]);
        $display("  reset after %0.1f clk_ref cycles with clk_sdram stopped", ref_cycles(rise[R_VIDEO] - t0));
        finish_case("warning_timeout");

        $display("case core_warning_timeout ...");
        clear_counts();
        usb_running = 0;
        @(posedge clk_core);
        #1 soft_reset_req[2] = 1;
        t0 = $time;
        wait (rst_core);
        check($time - t0 >= TIMEOUT * REF_PERIOD, "core reset waits for the time-out with clk_usb stopped");
        check(rises[W_CORE_CORE] == 1 && rise[W_CORE_CORE] > t0 && rise[W_CORE_CORE] + 3 * 20000 <= $time,
              "core warned in clk_core three cycles before its reset");
        wait (soft_reset_done[2]);
        @(posedge clk_core);
        #1 soft_reset_req[2] = 0;
        usb_running = 1;
        wait (!soft_reset_done[2]);
        $display("  reset after %0.1f clk_ref cycles with clk_usb stopped, core warned %0.1f clk_ref cycles before",
                 ref_cycles(rise[R_CORE] - t0), ref_cycles(rise[R_CORE] - rise[W_CORE_CORE]));
        finish_case("core_warning_timeout");

        $display("case two_host_resets ...");
        clear_counts();
        @(posedge clk_core);
        #1 soft_reset_req = 3'b110;
        wait (soft_reset_done == 3'b110);
        @(posedge clk_core);
        #1 soft_reset_req = 0;
        repeat (20) @(posedge clk_ref);
        check(rises[R_SDRAM] == 1 && rises[R_CORE] == 1 && rises[R_VIDEO] == 0, "both targets reset, video kept");
        check(!rst_sdram && !rst_core, "both released");
        finish_case("two_host_resets");

        $display("case usb_lock_loss ...");
        clear_counts();
        #9000 pll_usb_lock = 0;
        #100 check(rst_usb_link, "USB lock loss resets the USB link at once");
        repeat (3) @(posedge clk_usb);
        #1 usb_running = 0;
        repeat (100) @(posedge clk_ref);
        check(rst_usb_link, "USB link held in reset while the lock is low");
        pll_usb_lock = 1;
        repeat (10) @(posedge clk_ref);
        check(rst_usb_link, "USB link not released while clk_usb is stopped");
        usb_running = 1;
        t0 = $time;
        usb_edges = 0;
        wait (!rst_usb_link);
        check(usb_edges == 2, "USB link released on the second clk_usb edge");
        repeat (20) @(posedge clk_ref);
        for (int r = R_USB; r <= R_VIDEO; r++)
            check(rises[r] == 0, "no domain reset other than the USB link");
        check(!rst_usb && !rst_core && !rst_core_board && !rst_sdram && !rst_video && !rst_ref,
              "every domain running after the USB lock returns");
        check(!warn_video_sdram && !warn_sdram_video && !warn_sdram_core && !warn_core_sdram && !warn_core_usb &&
              !warn_core_core,
              "no warning raised");
        check(domain_status == 0 && soft_reset_done == 0, "domain status clear");
        check(rises[R_LINK] == 1, "USB link reset asserted once");
        $display("  clk_usb restart to link release %0.1f ns", real'(fall[R_LINK] - t0) / 1000);
        finish_case("usb_lock_loss");

        $display("case usb_clock_stop ...");
        clear_counts();
        #9000 usb_clock_running = 0;
        #100 check(rst_usb_link, "stopped FT600 clock resets the USB link at once");
        repeat (50) @(posedge clk_ref);
        check(rst_usb_link, "USB link held in reset while the FT600 clock is stopped");
        @(posedge clk_usb);
        #1 usb_clock_running = 1;
        t0 = $time;
        usb_edges = 0;
        wait (!rst_usb_link);
        check(usb_edges == 2, "USB link released on the second clk_usb edge");
        repeat (20) @(posedge clk_ref);
        for (int r = R_USB; r <= R_VIDEO; r++)
            check(rises[r] == 0, "no domain reset other than the USB link");
        check(!rst_usb && !rst_core && !rst_core_board && !rst_sdram && !rst_video && !rst_ref,
              "every domain running after the FT600 clock returns");
        check(!warn_video_sdram && !warn_sdram_video && !warn_sdram_core && !warn_core_sdram && !warn_core_usb &&
              !warn_core_core,
              "no warning raised");
        check(domain_status == 0 && soft_reset_done == 0, "domain status clear");
        check(rises[R_LINK] == 1, "USB link reset asserted once");
        $display("  FT600 clock back to link release %0.1f ns", real'(fall[R_LINK] - t0) / 1000);
        finish_case("usb_clock_stop");

        $display("case usb_clock_late ...");
        clear_counts();
        @(posedge clk_usb);
        #1 usb_clock_late = 1;
        #100 check(rst_usb_link, "late FT600 beat resets the USB link at once");
        repeat (30) @(posedge clk_usb);
        check(rst_usb_link, "USB link held in reset while the late flag is high");
        @(posedge clk_usb);
        #1 usb_clock_late = 0;
        t0 = $time;
        usb_edges = 0;
        wait (!rst_usb_link);
        check(usb_edges == 2, "USB link released on the second clk_usb edge after the late flag falls");
        repeat (20) @(posedge clk_ref);
        for (int r = R_USB; r <= R_VIDEO; r++)
            check(rises[r] == 0, "no domain reset other than the USB link");
        check(!rst_usb && !rst_core && !rst_core_board && !rst_sdram && !rst_video && !rst_ref,
              "every domain running through the late flag");
        check(!warn_video_sdram && !warn_sdram_video && !warn_sdram_core && !warn_core_sdram && !warn_core_usb &&
              !warn_core_core,
              "no warning raised");
        check(domain_status == 0 && soft_reset_done == 0, "domain status clear");
        check(rises[R_LINK] == 1, "USB link reset asserted once");
        $display("  late flag low to link release %0.1f ns", real'(fall[R_LINK] - t0) / 1000);
        finish_case("usb_clock_late");

        $display("case pll_lock_loss ...");
        #13000 pll_sys_lock = 0;
        #100 check(rst_video && rst_sdram && rst_core && rst_core_board && rst_usb && rst_usb_link && rst_ref,
                   "system lock loss resets every domain at once");
        repeat (4) @(posedge clk_ref);
        pll_sys_lock = 1;
        wait (!rst_video);
        repeat (20) @(posedge clk_ref);
        check(!rst_sdram && !rst_core && !rst_core_board && !rst_usb && !rst_usb_link,
              "every domain released after lock");
        finish_case("pll_lock_loss");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "reset_ctrl_tb failed");
        $finish;
    end

endmodule

`default_nettype wire
