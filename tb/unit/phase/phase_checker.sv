// Phase stepper checks against the PLL model

`default_nettype none

module phase_checker #(
    parameter string      NAME = "video",
    parameter int         PERIOD_STEPS = 32,
    parameter logic [1:0] SELECT = 2'b00,
    parameter int         SELF_REFRESH = 0,
    parameter int         STEP_TIMEOUT_CYCLES = 200,
    parameter real        NOTICE_LEAD_PS = 40000.0,
    parameter real        NOTICE_LAG_PS = 80000.0,
    parameter real        SYNC_WINDOW_PS = 120000.0
) (
    input wire       clk,
    input wire       write_valid,
    input wire [5:0] write_target,
    input wire [5:0] target,
    input wire [5:0] applied,
    input wire       busy,
    input wire [1:0] phase_sel,
    input wire       phase_dir,
    input wire       phase_step,
    input wire       step_notice,
    input wire       pin_step_req,
    input wire       pin_step_ack,
    input wire       clock_held,
    input wire       controller_reset
);

    // Set by the testbench from the PLL model, in steps
    int model_phase = 0;
    int other_steps = 0;

    // Results
    int errors = 0;
    int writes = 0;
    int busy_writes = 0;
    int steps_up = 0;
    int steps_down = 0;
    int tie_steps = 0;
    int handshakes = 0;
    int reset_overlaps = 0;
    int checked_cycles = 0;
    real min_lead = 1.0e12;
    real min_lag = 1.0e12;

    function automatic void fail(input string check, input string text);
        errors++;
        if (errors <= 12)
            $display("%s: FAIL %s at %0.3f us: %s", NAME, check, $realtime / 1.0e6, text);
    endfunction

    function automatic int wrap(input int value);
        return ((value % PERIOD_STEPS) + PERIOD_STEPS) % PERIOD_STEPS;
    endfunction

    // Recent targets, because a step may have been decided just before a write
    localparam int HISTORY = 8;
    int   recent_target [HISTORY];
    int   last_write = 0;
    int   written = 0;
    int   cycle = 0;
    int   write_cycle = -100;
    int   progress_cycle = 0;
    int   step_fall_cycle = -100;
    int   last_sign = 0;
    bit   stalled = 1'b0;
    int   phase_before = 0;

    initial
        for (int i = 0; i < HISTORY; i++)
            recent_target[i] = 0;

    // Sample the inputs between clock edges
    reg  write_seen;
    reg  [5:0] write_value;
    always @(posedge clk) begin
        write_seen = write_valid === 1'b1;
        write_value = write_target;
        if (write_seen) begin
            writes++;
            if (busy === 1'b1)
                busy_writes++;
            last_write = write_value;
            write_cycle = cycle;
            written = 1;
        end
        cycle++;
    end

    always @(negedge clk) begin
        #1;
        checked_cycles++;
        for (int i = HISTORY - 1; i > 0; i--)
            recent_target[i] = recent_target[i - 1];
        recent_target[0] = last_write;

        if ((^{target, applied, busy, phase_sel, phase_dir, phase_step, step_notice, pin_step_req}) === 1'bx)
            fail("unknown", $sformatf("target %b applied %b busy %b sel %b dir %b step %b notice %b req %b", target,
                                      applied, busy, phase_sel, phase_dir, phase_step, step_notice, pin_step_req));

        // Target read-back
        if (cycle - write_cycle >= 3 && int'(target) != last_write)
            fail("target", $sformatf("target reads %0d, last write %0d", target, last_write));

        // Applied offset against the PLL, never ahead of it
        if (int'(applied) != model_phase) begin
            if (!(busy && cycle - step_fall_cycle <= 2 && int'(applied) == wrap(model_phase - last_sign)))
                fail("applied", $sformatf("applied %0d, PLL at %0d", applied, model_phase));
        end
        if (!busy && cycle - write_cycle >= 3 && (int'(applied) != last_write || model_phase != last_write))
            fail("applied", $sformatf("idle with applied %0d, PLL at %0d, target %0d", applied, model_phase,
                                      last_write));
        if (other_steps != 0)
            fail("select", $sformatf("%0d steps of other outputs", other_steps));

        // Progress while busy
        if (!busy || write_cycle == cycle - 1)
            progress_cycle = cycle;
        if (busy && cycle - progress_cycle > STEP_TIMEOUT_CYCLES && !stalled) begin
            stalled = 1'b1;
            fail("progress", $sformatf("busy for %0d cycles without a step, applied %0d, target %0d",
                                       cycle - progress_cycle, applied, target));
        end
        if (!busy)
            stalled = 1'b0;
        phase_before = model_phase;
    end

    // Each step goes the shorter way round, towards a recent target
    task automatic check_direction(input int sign, input int from);
        bit fits, reverse;
        fits = 1'b0;
        reverse = 1'b0;
        for (int i = 0; i < HISTORY; i++) begin
            int up;
            up = wrap(recent_target[i] - from);
            if (up == 0)
                continue;
            if (2 * up == PERIOD_STEPS) begin
                fits = 1'b1;
                tie_steps++;
            end else if ((2 * up < PERIOD_STEPS) == (sign > 0)) begin
                fits = 1'b1;
            end else begin
                reverse = 1'b1;
            end
        end
        if (!fits)
            fail("direction", $sformatf("step %s from %0d, target %0d%s", sign > 0 ? "up" : "down", from, last_write,
                                        reverse ? ", the longer way round" : ""));
    endtask

    // Pulse edges
    real notice_rise = -1.0;
    real step_rise = -1.0;
    real step_fall = -1.0;
    real req_rise = -1.0;
    bit  reset_since_request = 1'b0;

    real ack_fall = -1.0e12;
    bit  ack_fell_in_reset = 1'b0;

    always @(posedge controller_reset)
        reset_since_request = 1'b1;

    always @(negedge pin_step_ack) begin
        ack_fall = $realtime;
        ack_fell_in_reset = controller_reset === 1'b1;
    end

    // A reset drops ack at once, and the stepper sees it only through its synchronizer, and
    // a pulse already high cannot be taken back. A step edge in that window, or a falling edge
    // of a pulse that the reset cut, still lands while the SDRAM is held in self-refresh or
    // reset, so it is counted and allowed.
    function automatic bit step_allowed(input string edge_name);
        real since;
        since = edge_name == "rose" ? $realtime - 1.0 : step_rise;
        if (pin_step_ack === 1'b1 && clock_held === 1'b1 && pin_step_req === 1'b1)
            return 1'b1;
        if (clock_held === 1'b1 && ack_fell_in_reset && since - ack_fall <= SYNC_WINDOW_PS) begin
            reset_overlaps++;
            return 1'b1;
        end
        fail("self-refresh", $sformatf("PHASESTEP %s with req %b, ack %b, SDRAM clock %0s, ack fell %0.1f ns before%0s",
                                       edge_name, pin_step_req, pin_step_ack, clock_held === 1'b1 ? "held" : "running",
                                       ack_fall < 0.0 ? 0.0 : ($realtime - 1.0 - ack_fall) / 1000.0,
                                       ack_fell_in_reset ? " in a reset" : ""));
        return 1'b0;
    endfunction

    always @(posedge step_notice) notice_rise = $realtime;

    // Edges in one time step come in any order, so the notice checks wait 1 ps
    always @(negedge step_notice)
        if (SELF_REFRESH == 0 && step_fall >= 0.0) begin
            #1;
            if ($realtime - 1.0 - step_fall < min_lag)
                min_lag = $realtime - 1.0 - step_fall;
            if ($realtime - 1.0 - step_fall < NOTICE_LAG_PS)
                fail("notice", $sformatf("notice fell %0.1f ns after the step",
                                         ($realtime - 1.0 - step_fall) / 1000.0));
        end

    always @(posedge phase_step) begin
        step_rise = $realtime;
        if (phase_sel !== SELECT)
            fail("select", $sformatf("PHASESEL %b at a step, expected %b", phase_sel, SELECT));
        if (SELF_REFRESH != 0) begin
            #1;
            void'(step_allowed("rose"));
        end
        if (SELF_REFRESH == 0) begin
            #1;
            if (step_notice !== 1'b1 || step_rise - notice_rise < NOTICE_LEAD_PS)
                fail("notice", $sformatf("notice %b, raised %0.1f ns before PHASESTEP", step_notice,
                                         (step_rise - notice_rise) / 1000.0));
            else if (step_rise - notice_rise < min_lead)
                min_lead = step_rise - notice_rise;
        end
    end

    always @(negedge phase_step)
        if (step_rise >= 0.0) begin
            int sign;
            sign = phase_dir ? -1 : 1;
            step_fall = $realtime;
            step_fall_cycle = cycle;
            progress_cycle = cycle;
            last_sign = sign;
            if (sign > 0)
                steps_up++;
            else
                steps_down++;
            check_direction(sign, phase_before);
            if (SELF_REFRESH != 0) begin
                #1;
                void'(step_allowed("fell"));
            end
        end

    // Four-phase handshake with the SDRAM controller
    always @(posedge pin_step_req)
        if (SELF_REFRESH != 0 && $realtime > 1.0) begin
            req_rise = $realtime;
            reset_since_request = 1'b0;
            if (pin_step_ack !== 1'b0)
                fail("handshake", "req rose with ack still high");
        end

    always @(negedge pin_step_req)
        if (SELF_REFRESH != 0 && req_rise >= 0.0) begin
            handshakes++;
            if (pin_step_ack !== 1'b1 && !reset_since_request)
                fail("handshake", "req fell before ack rose");
        end

    // Notice level of the video instance
    always @(negedge clk)
        if (SELF_REFRESH == 0 && !busy && step_notice === 1'b1 && $realtime - step_fall > 4.0 * NOTICE_LAG_PS &&
            step_fall >= 0.0 && cycle - write_cycle > 8)
            fail("notice", "notice high while idle");
        else if (SELF_REFRESH != 0 && step_notice === 1'b1)
            fail("notice", "notice raised by the SDRAM instance");

    task automatic summary();
        $display("%s: %0d writes (%0d while busy), %0d steps up, %0d down, %0d at a tie, %0d cycles checked",
                 NAME, writes, busy_writes, steps_up, steps_down, tie_steps, checked_cycles);
        if (SELF_REFRESH != 0)
            $display("%s: %0d self-refresh handshakes, %0d step edges in the synchronizer delay of a reset", NAME, handshakes,
                     reset_overlaps);
        else
            $display("%s: notice at least %0.1f ns ahead of PHASESTEP and %0.1f ns after it", NAME, min_lead / 1000.0,
                     min_lag / 1000.0);
    endtask

endmodule

`default_nettype wire
