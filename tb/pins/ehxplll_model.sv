// EHXPLLL simulation model
//
// The model measures the CLKI period over 16 rising edges, computes the VCO
// period from CLKI_DIV, CLKFB_DIV and the divider of the feedback output, and
// runs each enabled output at the VCO period times its own divider. An output's
// phase is its CPHASE and FPHASE less those of the feedback output, in VCO
// periods and eighths of one, so the feedback output is edge-aligned with CLKI.
// LOCK is unknown at time 0, falls 1 ps later as at the end of configuration,
// and rises a fixed delay after the measurement (+pll_lock_ps=N, default
// 10 us). While locked, the model follows the CLKI period and re-aligns the
// outputs on CLKI whenever all output dividers restart together. LOCK falls
// when CLKI stops for four periods (+pll_unlock_periods=N) or its period
// moves by more than 1%, and the outputs then run on at the locked rate, as a
// VCO does without a reference, until the model locks again.
//
// Left out: the device's lock time (far longer than the default), loop
// dynamics, jitter and frequency overshoot while locking, the global clock
// insertion delay (outputs change at zero delay), outputs before lock (held
// low), PHASELOADREG, the ENCLKOx enables, STDBY power-down timing, duty
// cycles other than 50%, and the VCO and PFD range checks. FEEDBK_PATH must
// name an output, and CLKFB is checked only for following that output once
// locked. The dynamic phase ports are described where they are modelled.
//
// Plants for the selftests: +pll_never_lock=NAME keeps LOCK low in the instance
// whose name ends in NAME, and +pll_frozen_phase counts dynamic phase steps
// without moving any edge.

`default_nettype none

module EHXPLLL #(
    parameter CLKI_DIV      = 1,
    parameter CLKFB_DIV     = 1,
    parameter FEEDBK_PATH   = "CLKOP",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter CLKOP_ENABLE  = "ENABLED",
    parameter CLKOP_DIV     = 8,
    parameter CLKOP_CPHASE  = 0,
    parameter CLKOP_FPHASE  = 0,
    parameter CLKOS_ENABLE  = "DISABLED",
    parameter CLKOS_DIV     = 8,
    parameter CLKOS_CPHASE  = 0,
    parameter CLKOS_FPHASE  = 0,
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS2_DIV    = 8,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOS3_DIV    = 8,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOS3_FPHASE = 0
) (
    input  wire CLKI, CLKFB, RST, STDBY, PLLWAKESYNC,
    input  wire PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  wire ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output reg  CLKOP = 1'b0,
    output reg  CLKOS = 1'b0,
    output reg  CLKOS2 = 1'b0,
    output reg  CLKOS3 = 1'b0,
    output reg  LOCK = 1'bx,
    output wire INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    localparam int MEASURE_EDGES = 16;

    // Divider and phase of the feedback output
    localparam int FEEDBACK_DIV = FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV :
                                  FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                                  FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;
    localparam int FEEDBACK_CPHASE = FEEDBK_PATH == "CLKOS"  ? CLKOS_CPHASE :
                                     FEEDBK_PATH == "CLKOS2" ? CLKOS2_CPHASE :
                                     FEEDBK_PATH == "CLKOS3" ? CLKOS3_CPHASE : CLKOP_CPHASE;
    localparam int FEEDBACK_FPHASE = FEEDBK_PATH == "CLKOS"  ? CLKOS_FPHASE :
                                     FEEDBK_PATH == "CLKOS2" ? CLKOS2_FPHASE :
                                     FEEDBK_PATH == "CLKOS3" ? CLKOS3_FPHASE : CLKOP_FPHASE;

    // Reference periods after which every output divider is back in its starting phase
    function automatic int gcd(input int a, input int b);
        while (b != 0) begin
            int t;
            t = a % b;
            a = b;
            b = t;
        end
        return a;
    endfunction

    function automatic int common_multiple();
        int l;
        l = 1;
        if (CLKOP_ENABLE == "ENABLED") l = l / gcd(l, CLKOP_DIV) * CLKOP_DIV;
        if (CLKOS_ENABLE == "ENABLED") l = l / gcd(l, CLKOS_DIV) * CLKOS_DIV;
        if (CLKOS2_ENABLE == "ENABLED") l = l / gcd(l, CLKOS2_DIV) * CLKOS2_DIV;
        if (CLKOS3_ENABLE == "ENABLED") l = l / gcd(l, CLKOS3_DIV) * CLKOS3_DIV;
        return l / gcd(l, CLKFB_DIV * FEEDBACK_DIV);
    endfunction

    int align_periods;
    initial align_periods = common_multiple();

    assign INTLOCK = LOCK;
    assign REFCLK = CLKI;
    assign CLKINTFB = FEEDBK_PATH == "CLKOS"  ? CLKOS :
                      FEEDBK_PATH == "CLKOS2" ? CLKOS2 :
                      FEEDBK_PATH == "CLKOS3" ? CLKOS3 : CLKOP;

    // Reference measurement and lock state
    real    lock_delay = 10000000.0;
    bit     never_lock = 1'b0;
    real    first_edge = 0.0;
    real    last_edge = 0.0;
    real    input_period = 0.0;
    real    locked_period = 0.0;
    real    vco_period = 0.0;
    real    anchor = 0.0;
    real    measured_edge = 0.0;
    real    track_start = 0.0;
    integer track_edges = 0;
    integer edges = 0;
    integer epoch = 0;
    bit     running = 1'b0;
    bit     acquiring = 1'b0;
    string  plant;
    string  instance_name;
    longint lock_ps;
    integer unlock_periods = 4;
    integer errors = 0;
    integer lock_losses = 0;

    // Power up unlocked after time 0, so that the design sees LOCK fall
    initial #1 if (LOCK === 1'bx) LOCK = 1'b0;

    initial begin
        instance_name = $sformatf("%m");
        if ($value$plusargs("pll_lock_ps=%d", lock_ps))
            lock_delay = lock_ps;
        if ($value$plusargs("pll_unlock_periods=%d", unlock_periods))
            $display("EHXPLLL %s: LOCK falls %0d periods after CLKI stops", instance_name, unlock_periods);
        if ($value$plusargs("pll_never_lock=%s", plant) && instance_name.len() >= plant.len() &&
            instance_name.substr(instance_name.len() - plant.len(), instance_name.len() - 1) == plant) begin
            never_lock = 1'b1;
            $display("EHXPLLL %s: planted fault, LOCK never rises", instance_name);
        end
        if (FEEDBACK_DIV < 1 || CLKI_DIV < 1 || CLKFB_DIV < 1)
            $fatal(1, "EHXPLLL %s: divider below 1", instance_name);
    end

    // Measure CLKI and lock after the delay
    always @(posedge CLKI) begin
        real now;
        now = $realtime;
        if (RST || STDBY) begin
            edges = 0;
        end else if (edges == 0) begin
            first_edge = now;
            edges = 1;
        end else begin
            edges = edges + 1;
            if (edges == MEASURE_EDGES + 1) begin
                input_period = (now - first_edge) / MEASURE_EDGES;
                if (LOCK && (input_period > locked_period * 1.01 || input_period < locked_period * 0.99)) begin
                    $display("EHXPLLL %s: CLKI period moved from %0.1f to %0.1f ps at %0t ps, lock lost",
                             instance_name, locked_period, input_period, $time);
                    LOCK = 1'b0;
                    lock_losses = lock_losses + 1;
                end
                if (!LOCK && !acquiring && !never_lock) begin
                    measured_edge = now;
                    acquiring = 1'b1;
                end
                first_edge = now;
                edges = 1;
            end
        end
        // Track the reference once locked: the period over the whole lock, and the phase on every
        // CLKI edge at which all output dividers restart together
        if (LOCK && !RST && !STDBY) begin
            track_edges = $rtoi((now - track_start) / locked_period + 0.5);
            if (track_edges > 0 && track_edges % (align_periods * CLKI_DIV) == 0) begin
                vco_period = (now - track_start) / track_edges * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
                anchor = now;
            end
        end
        last_edge = now;
    end

    // Lock after the delay, anchored on a CLKI edge a whole number of periods after the measurement
    always @(posedge acquiring) begin
        int this_epoch;
        locked_period = input_period;
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
        #(lock_delay);
        anchor = measured_edge + locked_period * $ceil(($realtime - measured_edge) / locked_period + 1.0);
        epoch = epoch + 1;
        this_epoch = epoch;
        running = 1'b1;
        $display("EHXPLLL %s: CLKI %0.3f MHz, VCO %0.3f MHz, lock at %0.0f ps", instance_name, 1.0e6 / locked_period,
                 1.0e6 / vco_period, anchor);
        #(anchor - $realtime);
        if (epoch == this_epoch && !RST && !STDBY) begin
            LOCK = 1'b1;
            track_start = anchor;
            track_edges = 0;
        end
        acquiring = 1'b0;
    end

    // Drop lock when CLKI stops
    always begin
        #(locked_period > 0.0 ? locked_period : 1000.0);
        if (LOCK && $realtime - last_edge > unlock_periods * locked_period) begin
            $display("EHXPLLL %s: CLKI stopped at %0t ps, lock lost", instance_name, $time);
            LOCK = 1'b0;
            lock_losses = lock_losses + 1;
            edges = 0;
        end
    end

    // Reset and standby stop the outputs
    always @(RST or STDBY) begin
        if (RST || STDBY) begin
            LOCK = 1'b0;
            running = 1'b0;
            edges = 0;
            epoch = epoch + 1;
        end
    end

    // Dynamic phase. The port meanings are those that the Project Trellis tool ecppll gives
    // for "ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide", Dynamic Phase
    // Adjustment. PHASESEL1:0 selects CLKOS (00), CLKOS2 (01), CLKOS3 (10) or CLKOP (11), and
    // the falling edge of PHASESTEP moves that output by one VCO phase (an eighth of the VCO
    // period), later with PHASEDIR 0 and earlier with PHASEDIR 1, if DPHASE_SOURCE is
    // "ENABLED". PHASESTEP must be high for 5 ns and PHASESEL and PHASEDIR stable for 5 ns
    // before its falling edge, figures from ecppll that were not checked against the note.
    // Assumed, because neither states it: a step moves the output from its next rising edge,
    // each step must reach its output before the next falling edge, PHASELOADREG is held
    // high, and RST and a loss of lock keep the steps. Each breach counts in phase_errors. A
    // step of the feedback output would unlock the real PLL, so PHASESEL naming it at any time
    // counts in feedback_selects.
    localparam real STEP_HIGH_PS = 5000.0;
    localparam real STEP_SETUP_PS = 5000.0;

    int     phase_steps [4];
    bit     step_pending [4];
    int     steps_made [4];
    integer phase_errors = 0;
    integer feedback_selects = 0;
    real    step_rise = -1.0;
    real    select_change = 0.0;
    real    direction_change = 0.0;

    localparam int FEEDBACK_INDEX = FEEDBK_PATH == "CLKOS" ? 1 : FEEDBK_PATH == "CLKOS2" ? 2 :
                                    FEEDBK_PATH == "CLKOS3" ? 3 : 0;

    initial
        for (int i = 0; i < 4; i++) begin
            phase_steps[i] = 0;
            step_pending[i] = 1'b0;
            steps_made[i] = 0;
        end

    // Steps that move the edges, none with the planted +pll_frozen_phase
    bit frozen_phase = 1'b0;
    initial frozen_phase = $test$plusargs("pll_frozen_phase");

    function automatic int edge_steps(input int index);
        return frozen_phase ? 0 : phase_steps[index];
    endfunction

    function automatic int selected_output(input logic [1:0] select);
        return select == 2'b11 ? 0 : int'(select) + 1;
    endfunction

    function automatic void phase_error(input string text);
        phase_errors = phase_errors + 1;
        if (phase_errors <= 10)
            $display("EHXPLLL %s: ERROR at %0t ps: %s", instance_name, $time, text);
    endfunction

    // Phase of one output in steps, 0 up to a whole output period
    function automatic int phase_offset(input int index);
        int period_steps;
        period_steps = 8 * (index == 0 ? CLKOP_DIV : index == 1 ? CLKOS_DIV : index == 2 ? CLKOS2_DIV : CLKOS3_DIV);
        return ((phase_steps[index] % period_steps) + period_steps) % period_steps;
    endfunction

    // Check the levels after configuration
    initial begin
        #2;
        if ((^{PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG}) === 1'bx)
            phase_error($sformatf("dynamic phase inputs unknown after configuration (%b)",
                                  {PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG}));
        if (PHASESEL1 === 1'b1 && PHASESEL0 === 1'b1 && FEEDBACK_INDEX == 0) begin
            feedback_selects = feedback_selects + 1;
            phase_error("PHASESEL selects the feedback output after configuration");
        end
    end

    always @(PHASESEL1 or PHASESEL0) begin
        select_change = $realtime;
        if ($realtime > 1.0 && (^{PHASESEL1, PHASESEL0}) === 1'bx)
            phase_error("PHASESEL unknown");
        else if ($realtime > 1.0 && selected_output({PHASESEL1, PHASESEL0}) == FEEDBACK_INDEX) begin
            feedback_selects = feedback_selects + 1;
            phase_error($sformatf("PHASESEL selects the feedback output %s", FEEDBK_PATH));
        end
    end

    always @(PHASEDIR) begin
        direction_change = $realtime;
        if ($realtime > 1.0 && $isunknown(PHASEDIR))
            phase_error("PHASEDIR unknown");
    end

    always @(PHASELOADREG)
        if ($realtime > 1.0 && PHASELOADREG !== 1'b1)
            phase_error($sformatf("PHASELOADREG %b, only a constant high is modelled", PHASELOADREG));

    // Take the step 1 ps after the falling edge, so that a PHASESEL or PHASEDIR change in the
    // same time step is seen as a setup breach whatever the event order
    always @(PHASESTEP) begin
        real fall;
        if ($realtime > 1.0 && $isunknown(PHASESTEP)) begin
            phase_error("PHASESTEP unknown");
        end else if (PHASESTEP === 1'b1) begin
            step_rise = $realtime;
        end else if (PHASESTEP === 1'b0 && step_rise >= 0.0) begin
            fall = $realtime;
            #1 take_step(fall);
        end
    end

    task automatic take_step(input real fall);
        int index;
        real last_change;
        index = selected_output({PHASESEL1, PHASESEL0});
        last_change = select_change > direction_change ? select_change : direction_change;
        if (fall - step_rise < STEP_HIGH_PS)
            phase_error($sformatf("PHASESTEP high for %0.1f ns", (fall - step_rise) / 1000.0));
        if (fall - last_change < STEP_SETUP_PS)
            phase_error($sformatf("PHASESEL or PHASEDIR changed %0.1f ns before the step",
                                  (fall - last_change) / 1000.0));
        if (DPHASE_SOURCE != "ENABLED") begin
            phase_error("step with DPHASE_SOURCE not ENABLED, ignored");
            return;
        end
        if ((^{PHASESEL1, PHASESEL0, PHASEDIR}) === 1'bx) begin
            phase_error("step with PHASESEL or PHASEDIR unknown");
            return;
        end
        if (index == FEEDBACK_INDEX) begin
            feedback_selects = feedback_selects + 1;
            phase_error($sformatf("step of the feedback output %s", FEEDBK_PATH));
        end
        if (!(index == 0 ? CLKOP_ENABLE == "ENABLED" : index == 1 ? CLKOS_ENABLE == "ENABLED" :
              index == 2 ? CLKOS2_ENABLE == "ENABLED" : CLKOS3_ENABLE == "ENABLED"))
            phase_error($sformatf("step of output %0d, which is disabled", index));
        for (int i = 0; i < 4; i++)
            if (step_pending[i])
                phase_error($sformatf("step before the previous step of output %0d reached it", i));
        phase_steps[index] = phase_steps[index] + (PHASEDIR ? -1 : 1);
        steps_made[index] = steps_made[index] + 1;
        step_pending[index] = 1'b1;
    endtask

    // Run one output on the grid of the current anchor, so that tracking moves its edges
    task automatic run_output(input int index, input int divider, input int cphase, input int fphase);
        int   this_epoch;
        real  offset, period, rise;
        forever begin
            wait (running && epoch != 0);
            this_epoch = epoch;
            offset = (cphase - FEEDBACK_CPHASE) + (fphase - FEEDBACK_FPHASE + edge_steps(index)) / 8.0;
            rise = anchor + vco_period * offset;
            while (running && epoch == this_epoch) begin
                if (rise > $realtime)
                    #(rise - $realtime);
                if (!(running && epoch == this_epoch))
                    break;
                set_output(index, 1'b1);
                period = vco_period * divider;
                #(rise + period / 2.0 - $realtime);
                set_output(index, 1'b0);
                offset = (cphase - FEEDBACK_CPHASE) + (fphase - FEEDBACK_FPHASE + edge_steps(index)) / 8.0;
                step_pending[index] = 1'b0;
                rise = anchor + vco_period * offset;
                rise = rise + period * $ceil(($realtime + period / 4.0 - rise) / period);
            end
            set_output(index, 1'b0);
            if (!running)
                wait (!running);
        end
    endtask

    task automatic set_output(input int index, input bit level);
        case (index)
            0: CLKOP = level;
            1: CLKOS = level;
            2: CLKOS2 = level;
            default: CLKOS3 = level;
        endcase
    endtask

    if (CLKOP_ENABLE == "ENABLED") begin : g_clkop
        initial run_output(0, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
    end
    if (CLKOS_ENABLE == "ENABLED") begin : g_clkos
        initial run_output(1, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
    end
    if (CLKOS2_ENABLE == "ENABLED") begin : g_clkos2
        initial run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
    end
    if (CLKOS3_ENABLE == "ENABLED") begin : g_clkos3
        initial run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
    end

    // Check that CLKFB carries the feedback output once locked
    integer feedback_edges = 0;
    integer output_edges = 0;
    always @(posedge CLKFB) feedback_edges = feedback_edges + 1;
    always @(posedge CLKINTFB) begin
        output_edges = output_edges + 1;
        if (output_edges % 64 == 0 && LOCK && (feedback_edges < output_edges - 1 || feedback_edges > output_edges + 1)) begin
            errors = errors + 1;
            $display("EHXPLLL %s: ERROR CLKFB does not follow %s (%0d edges against %0d)", instance_name, FEEDBK_PATH,
                     feedback_edges, output_edges);
        end
    end

endmodule

`default_nettype wire
