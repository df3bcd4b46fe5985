// Phase stepper testbench

`default_nettype none

module phase_tb;

    // Times are in picoseconds, as in the pin-level testbench
    localparam real VIDEO_IN_PERIOD = 1.0e6 / 148.5;
    localparam real VIDEO_STEP_PS = 1.0e6 / 594.0 / 8.0;
    localparam real SDRAM_STEP_PS = 1.0e6 / 800.0 / 8.0;
    localparam int  VIDEO_STATIC = 27;
    localparam int  SDRAM_STATIC = 20;
    localparam real LOCK_TIMEOUT = 100.0e6;
    localparam real IDLE_TIMEOUT = 400.0e6;

    int random_writes = 400;
    int seed = 1;

    function automatic int pick(input int low, input int high);
        return low + int'({$random(seed)} % (high - low + 1));
    endfunction
    int passes = 0;
    int failures = 0;

    task automatic judge(input bit ok, input string text);
        if (ok) begin
            passes++;
            $display("phase: pass %s", text);
        end else begin
            failures++;
            $display("phase: FAIL %s", text);
        end
    endtask

    // Reference oscillator and receiver clock
    reg osc = 1'b0;
    reg vid_clk = 1'b0;
    always #20000 osc = !osc;
    initial begin
        #1234;
        forever #(VIDEO_IN_PERIOD / 2.0) vid_clk = !vid_clk;
    end

    // PLLs as in bvm_top, with the steppers on their dynamic phase ports
    wire clk_core, clk_sdram, clk_sdram_pin, clk_ref, clk_video, video_feedback;
    wire pll_sys_lock, pll_video_lock;
    wire [1:0] video_sel, sdram_sel;
    wire video_dir, video_step, sdram_dir, sdram_step;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4),
        .CLKOS_CPHASE(1 + VIDEO_STATIC / 8), .CLKOS_FPHASE(VIDEO_STATIC % 8)
    ) pll_video (
        .CLKI(vid_clk), .CLKFB(video_feedback),
        .CLKOP(video_feedback), .CLKOS(clk_video), .CLKOS2(), .CLKOS3(),
        .LOCK(pll_video_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(),
        .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL0(video_sel[0]), .PHASESEL1(video_sel[1]), .PHASEDIR(video_dir), .PHASESTEP(video_step),
        .PHASELOADREG(1'b1),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(16), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6),
        .CLKOS2_CPHASE(7 + SDRAM_STATIC / 8), .CLKOS2_FPHASE(SDRAM_STATIC % 8),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(32), .CLKOS3_CPHASE(7), .CLKOS3_FPHASE(0)
    ) pll_sys (
        .CLKI(osc), .CLKFB(clk_core),
        .CLKOP(clk_core), .CLKOS(clk_sdram), .CLKOS2(clk_sdram_pin), .CLKOS3(clk_ref),
        .LOCK(pll_sys_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(),
        .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL0(sdram_sel[0]), .PHASESEL1(sdram_sel[1]), .PHASEDIR(sdram_dir), .PHASESTEP(sdram_step),
        .PHASELOADREG(1'b1),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    // Register side: one-cycle writes in clk_ref, none while the board reset is asserted
    reg        rst_board = 1'b0;
    reg        video_write = 1'b0, sdram_write = 1'b0;
    reg  [5:0] video_value = 6'd0, sdram_value = 6'd0;
    wire [5:0] video_target, video_applied, sdram_target, sdram_applied;
    wire       video_busy, sdram_busy, video_notice, sdram_notice, video_req, sdram_req;
    wire       sdram_ack;

`ifdef REFERENCE_STEPPER
    stepper_reference #(.PERIOD_STEPS(32), .SELF_REFRESH(0)) video_stepper (
`else
    bvm_phase_stepper #(.PERIOD_STEPS(32), .SELF_REFRESH(0)) video_stepper (
`endif
        .clk          (clk_ref),
        .write_valid  (video_write),
        .write_target (video_value),
        .target       (video_target),
        .applied      (video_applied),
        .busy         (video_busy),
        .phase_sel    (video_sel),
        .phase_dir    (video_dir),
        .phase_step   (video_step),
        .step_notice  (video_notice),
        .pin_step_req (video_req),
        .pin_step_ack (1'b0)
    );

`ifdef REFERENCE_STEPPER
    stepper_reference #(.PERIOD_STEPS(48), .SELF_REFRESH(1)) sdram_stepper (
`else
    bvm_phase_stepper #(.PERIOD_STEPS(48), .SELF_REFRESH(1)) sdram_stepper (
`endif
        .clk          (clk_ref),
        .write_valid  (sdram_write),
        .write_target (sdram_value),
        .target       (sdram_target),
        .applied      (sdram_applied),
        .busy         (sdram_busy),
        .phase_sel    (sdram_sel),
        .phase_dir    (sdram_dir),
        .phase_step   (sdram_step),
        .step_notice  (sdram_notice),
        .pin_step_req (sdram_req),
        .pin_step_ack (sdram_ack)
    );

    // SDRAM controller side of the handshake, with random entry and exit times
    wire sdram_clock_safe;
    self_refresh_model controller (
        .clk          (clk_sdram),
        .rst          (rst_board),
        .req          (sdram_req),
        .ack          (sdram_ack),
        .clock_safe   (sdram_clock_safe)
    );

    // Checks
    phase_checker #(
        .NAME("video"), .PERIOD_STEPS(32), .SELECT(2'b00), .SELF_REFRESH(0), .STEP_TIMEOUT_CYCLES(100)
    ) video_check (
        .clk(clk_ref), .write_valid(video_write), .write_target(video_value), .target(video_target),
        .applied(video_applied), .busy(video_busy), .phase_sel(video_sel), .phase_dir(video_dir),
        .phase_step(video_step), .step_notice(video_notice), .pin_step_req(video_req), .pin_step_ack(1'b0),
        .clock_held(1'b0), .controller_reset(rst_board)
    );

    phase_checker #(
        .NAME("sdram"), .PERIOD_STEPS(48), .SELECT(2'b01), .SELF_REFRESH(1), .STEP_TIMEOUT_CYCLES(400)
    ) sdram_check (
        .clk(clk_ref), .write_valid(sdram_write), .write_target(sdram_value), .target(sdram_target),
        .applied(sdram_applied), .busy(sdram_busy), .phase_sel(sdram_sel), .phase_dir(sdram_dir),
        .phase_step(sdram_step), .step_notice(sdram_notice), .pin_step_req(sdram_req), .pin_step_ack(sdram_ack),
        .clock_held(sdram_clock_safe), .controller_reset(rst_board)
    );

    always @(negedge clk_ref) begin
        video_check.model_phase = pll_video.phase_offset(1);
        video_check.other_steps = pll_video.steps_made[0] + pll_video.steps_made[2] + pll_video.steps_made[3];
        sdram_check.model_phase = pll_sys.phase_offset(2);
        sdram_check.other_steps = pll_sys.steps_made[0] + pll_sys.steps_made[1] + pll_sys.steps_made[3];
    end

    // Output lag behind the unstepped output of the same divider
    lag_probe video_lag (.reference(video_feedback), .clk(clk_video));
    lag_probe sdram_lag (.reference(clk_sdram), .clk(clk_sdram_pin));

    int lag_checks = 0;
    int lag_misses = 0;

    task automatic check_lag(input string name, input real miss, input real lag);
        lag_checks++;
        if (miss < -5.0 || miss > 5.0) begin
            lag_misses++;
            $display("phase: FAIL lag of %s, %0.1f ps, %0.1f ps from the applied offset", name, lag, miss);
        end
    endtask

    task automatic check_lags();
        repeat (4) @(posedge clk_ref);
        check_lag("clk_video", video_lag.miss(VIDEO_STATIC + int'(video_applied), VIDEO_STEP_PS, 32), video_lag.lag);
        check_lag("clk_sdram_pin", sdram_lag.miss(SDRAM_STATIC + int'(sdram_applied), SDRAM_STEP_PS, 48),
                  sdram_lag.lag);
    endtask

    // Stimulus
    // Write one stepper's target (0 video, 1 SDRAM)
    task automatic write_target(input bit instance_sdram, input int value);
        while (rst_board)
            @(posedge clk_ref);
        if (instance_sdram) begin
            sdram_write <= 1'b1;
            sdram_value <= 6'(value);
        end else begin
            video_write <= 1'b1;
            video_value <= 6'(value);
        end
        @(posedge clk_ref);
        video_write <= 1'b0;
        sdram_write <= 1'b0;
    endtask

    task automatic write_both(input int video, input int sdram);
        write_target(1'b0, video);
        write_target(1'b1, sdram);
    endtask

    task automatic wait_idle(output bit ok);
        real deadline;
        int quiet;
        deadline = $realtime + IDLE_TIMEOUT;
        quiet = 0;
        while (quiet < 4 && $realtime < deadline) begin
            @(posedge clk_ref);
            quiet = video_busy === 1'b0 && sdram_busy === 1'b0 ? quiet + 1 : 0;
        end
        ok = quiet >= 4;
    endtask

    task automatic board_reset(input real length);
        rst_board = 1'b1;
        #(length);
        rst_board = 1'b0;
    endtask

    // Settle, then compare read-back, PLL phase and output edges with what was written
    task automatic settle(input string name, input int video_want, input int sdram_want);
        bit ok;
        int errors_before;
        wait_idle(ok);
        errors_before = lag_misses;
        if (ok)
            check_lags();
        judge(ok && video_applied == video_want && video_target == video_want && sdram_applied == sdram_want &&
              sdram_target == sdram_want && pll_video.phase_offset(1) == video_want &&
              pll_sys.phase_offset(2) == sdram_want && lag_misses == errors_before,
              $sformatf("%-44s video %2d (PLL %2d), sdram %2d (PLL %2d)%s", name, video_applied,
                        pll_video.phase_offset(1), sdram_applied, pll_sys.phase_offset(2), ok ? "" : ", still busy"));
    endtask

    // Wait for a condition of the SDRAM handshake, then reset the board at a random point
    task automatic reset_when(input int point);
        real deadline;
        int sdram_steps;
        deadline = $realtime + IDLE_TIMEOUT;
        sdram_steps = sdram_check.steps_up + sdram_check.steps_down;
        case (point)
            0: while (!(sdram_req === 1'b1 && sdram_ack === 1'b0) && $realtime < deadline) #1000;
            1: while (!(sdram_ack === 1'b1 && sdram_check.steps_up + sdram_check.steps_down > sdram_steps + 2) &&
                      $realtime < deadline)
                   #1000;
            2: while (sdram_step !== 1'b1 && $realtime < deadline) #1000;
            default: while (!(sdram_req === 1'b0 && sdram_ack === 1'b1) && $realtime < deadline) #1000;
        endcase
        #(pick(0, 30000));
        board_reset(1000.0 * pick(500, 4000));
    endtask

    int video_want = 0;
    int sdram_want = 0;

    task automatic move(input string name, input int video, input int sdram);
        write_both(video, sdram);
        settle(name, video, sdram);
    endtask

    function automatic int steps_made();
        return video_check.steps_up + video_check.steps_down + sdram_check.steps_up + sdram_check.steps_down;
    endfunction

    task automatic directed();
        int steps_before;

        // Single steps, both ways and across the wrap
        move("one step up", 1, 1);
        move("one step down", 0, 0);
        move("one step down across the wrap", 31, 47);
        move("one step up across the wrap", 0, 0);

        // Half a period, either way is shortest
        move("half a period", 16, 24);

        // The longer distance up is the shorter one down
        move("fourteen down, twenty-seven up", 30, 3);
        move("seven up, eleven down", 5, 40);

        // A write of the applied value makes no step
        steps_before = steps_made();
        move("write of the applied offset", 5, 40);
        judge(steps_made() == steps_before, "no step for a write of the applied offset");

        // Writes while busy, turning back and going on
        write_both(21, 10);
        repeat (30) @(posedge clk_ref);
        write_both(0, 30);
        repeat (3) @(posedge clk_ref);
        move("writes while busy", 2, 31);

        // Every offset in turn
        for (int value = 3; value < 48; value++) begin
            if (value < 32)
                write_target(1'b0, value);
            write_target(1'b1, value);
            repeat (2) @(posedge clk_ref);
        end
        settle("every offset in turn", 31, 47);

        // Board resets at each point of the handshake
        for (int point = 0; point < 4; point++) begin
            write_both(point % 2 ? 4 : 20, point % 2 ? 5 : 30);
            reset_when(point);
            settle($sformatf("board reset at handshake point %0d", point), point % 2 ? 4 : 20, point % 2 ? 5 : 30);
        end
        video_want = 4;
        sdram_want = 5;
    endtask

    // Random writes, with and without waiting, and random board resets
    task automatic random_run();
        for (int n = 0; n < random_writes; n++) begin
            int choice;
            choice = pick(0, 99);
            if (choice < 45) begin
                video_want = pick(0, 31);
                write_target(1'b0, video_want);
            end else if (choice < 90) begin
                sdram_want = pick(0, 47);
                write_target(1'b1, sdram_want);
            end else begin
                fork
                    begin
                        #(pick(0, 39999));
                        board_reset(1000.0 * pick(200, 5000));
                    end
                join_none
            end
            case (pick(0, 3))
                0: ;
                1: repeat (pick(1, 20)) @(posedge clk_ref);
                2: repeat (pick(20, 400)) @(posedge clk_ref);
                default: begin
                    bit ok;
                    wait_idle(ok);
                end
            endcase
            if (n % 100 == 99)
                $display("phase: %0d random writes at %0.1f us", n + 1, $realtime / 1.0e6);
        end
        while (rst_board)
            @(posedge clk_ref);
        settle($sformatf("%0d random writes and resets", random_writes), video_want, sdram_want);
    endtask

    // Stop a run that hangs
    localparam real RUN_LIMIT = 100.0e9;
    initial begin
        #(RUN_LIMIT);
        $display("phase: FAIL run time-out at %0.1f us", $realtime / 1.0e6);
        $display("%0d passed, %0d failed", passes, failures + 1);
        $fatal(1, "phase: time-out");
    end

    initial begin
        real deadline;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("writes=%d", random_writes));
`ifdef REFERENCE_STEPPER
        $display("phase: behavioural reference stepper in place of bvm_phase_stepper");
`endif
        $display("phase: seed %0d, %0d random writes", seed, random_writes);

        deadline = $realtime + LOCK_TIMEOUT;
        while (!(pll_sys_lock === 1'b1 && pll_video_lock === 1'b1) && $realtime < deadline)
            #100000;
        judge(pll_sys_lock === 1'b1 && pll_video_lock === 1'b1, "both PLLs locked");
        repeat (20) @(posedge clk_ref);

        settle("offsets after configuration", 0, 0);
        directed();
        random_run();

        video_check.summary();
        sdram_check.summary();
        judge(video_check.errors == 0, $sformatf("video stepper checks, %0d errors", video_check.errors));
        judge(sdram_check.errors == 0, $sformatf("SDRAM stepper checks, %0d errors", sdram_check.errors));
        judge(sdram_check.handshakes > 0 && sdram_check.steps_up + sdram_check.steps_down > 0 &&
              video_check.steps_up + video_check.steps_down > 0 && video_check.busy_writes > 0 &&
              sdram_check.busy_writes > 0,
              "both steppers stepped, with writes while busy");
        judge(lag_misses == 0, $sformatf("output edges at the applied offset, %0d of %0d checks off", lag_misses,
                                         lag_checks));
        judge(pll_video.phase_errors + pll_sys.phase_errors == 0 && pll_video.feedback_selects +
              pll_sys.feedback_selects == 0,
              $sformatf("PLL models, %0d dynamic phase errors, %0d selections of CLKOP",
                        pll_video.phase_errors + pll_sys.phase_errors,
                        pll_video.feedback_selects + pll_sys.feedback_selects));
        judge(pll_video.errors + pll_sys.errors + pll_video.lock_losses + pll_sys.lock_losses == 0,
              "PLLs kept their lock and feedback");
        $display("phase: run ended at %0.1f us", $realtime / 1.0e6);
        $display("%0d passed, %0d failed", passes, failures);
        if (failures != 0)
            $fatal(1, "phase: failed");
        $finish;
    end

endmodule

// Self-refresh handshake of the SDRAM controller. The clock is safe to step while the SDRAM
// is in self-refresh, and while the controller is in reset, because CKE stays low then.
module self_refresh_model (
    input  wire clk,
    input  wire rst,
    input  wire req,
    output reg  ack = 1'b0,
    output wire clock_safe
);
    typedef enum int {INIT, RUN, ENTER, HOLD, LEAVE} state_t;
    state_t state = INIT;
    int     count = 50;
    reg     req_meta = 1'b0, req_sync = 1'b0;

    assign clock_safe = state == INIT || state == HOLD;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            ack <= 1'b0;
            state <= INIT;
            count <= $urandom_range(40, 400);
            req_meta <= 1'b0;
            req_sync <= 1'b0;
        end else begin
            req_meta <= req;
            req_sync <= req_meta;
            case (state)
                INIT:
                    if (count == 0) state <= RUN;
                    else count <= count - 1;
                RUN:
                    if (req_sync) begin
                        count <= $urandom_range(10, 150);
                        state <= ENTER;
                    end
                ENTER:
                    if (count == 0) begin
                        ack <= 1'b1;
                        state <= HOLD;
                    end else begin
                        count <= count - 1;
                    end
                HOLD:
                    if (!req_sync) begin
                        count <= $urandom_range(10, 100);
                        state <= LEAVE;
                    end
                default:
                    if (count == 0) begin
                        ack <= 1'b0;
                        state <= RUN;
                    end else begin
                        count <= count - 1;
                    end
            endcase
        end
    end
endmodule

`default_nettype wire
