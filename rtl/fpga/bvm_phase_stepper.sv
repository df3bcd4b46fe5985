// PLL output phase stepper

`default_nettype none

module bvm_phase_stepper #(
    parameter int PERIOD_STEPS = 32,
    parameter int SELF_REFRESH = 0
) (
    input  wire logic       clk,

    input  wire logic       write_valid,
    input  wire logic [5:0] write_target,
    output logic [5:0]      target,
    output logic [5:0]      applied,
    output logic            busy,

    output logic [1:0]      phase_sel,
    output logic            phase_dir,
    output logic            phase_step,

    output logic            step_notice,
    output logic            pin_step_req,
    input  wire logic       pin_step_ack
);

    // Step timing in clk_ref cycles: the notice and the direction lead the pulse by
    // LEAD, PHASESTEP is high for PULSE, and nothing changes for SETTLE after its
    // falling edge, which takes the step
    localparam int LEAD   = 4;
    localparam int PULSE  = 4;
    localparam int SETTLE = 64;

    localparam logic [5:0] LAST = 6'(PERIOD_STEPS - 1);
    localparam logic [6:0] HALF = 7'(PERIOD_STEPS / 2);

    typedef enum logic [2:0] {
        IDLE,
        REQUEST,
        SETUP,
        STEP,
        WAIT,
        RELEASE
    } state_t;

    // The system PLL instance steps CLKOS2 and the video PLL instance CLKOS
    assign phase_sel = (SELF_REFRESH != 0) ? 2'b01 : 2'b00;

    // Synchronize the acknowledge
    logic ack;

    generate
        if (SELF_REFRESH != 0) begin : g_ack
            bvm_sync u_ack_sync (
                .clk (clk),
                .rst (1'b0),
                .d   (pin_step_ack),
                .q   (ack)
            );
        end else begin : g_no_ack
            logic ack_unused;
            assign ack_unused = pin_step_ack;
            assign ack = 1'b1;
        end
    endgenerate

    // Configuration alone sets these registers. Nothing resets them, so a board
    // reset in mid-step lets the pulse finish and the applied offset stays equal
    // to the PLL's own phase.
    state_t     state;
    logic [6:0] count;
    logic       up, take;

    initial begin
        state        = IDLE;
        count        = '0;
        up           = 1'b1;
        take         = 1'b0;
        target       = '0;
        applied      = '0;
        phase_dir    = 1'b1;
        phase_step   = 1'b0;
        step_notice  = 1'b0;
        pin_step_req = 1'b0;
    end

    // Take the shorter way round, upwards on a tie
    logic signed [7:0] difference;
    logic [6:0]        distance;
    logic              moving, upwards;

    assign difference = $signed({2'b00, target}) - $signed({2'b00, applied});
    assign distance   = difference[7] ? 7'(difference + 8'(PERIOD_STEPS)) : difference[6:0];
    assign moving     = target != applied;
    assign upwards    = distance <= HALF;

    // Accept a new target at any time, so a write while busy retargets
    always_ff @(posedge clk)
        if (write_valid && write_target <= LAST)
            target <= write_target;

    // Step one VCO phase at a time
    always_ff @(posedge clk) begin
        count <= count + 7'd1;

        case (state)
            IDLE: begin
                count <= '0;
                if (moving) begin
                    pin_step_req <= SELF_REFRESH != 0;
                    state        <= (SELF_REFRESH != 0) ? REQUEST : SETUP;
                end
            end

            REQUEST: begin
                count <= '0;
                if (ack)
                    state <= SETUP;
            end

            // Raise the notice and set the direction ahead of the pulse
            SETUP: begin
                if (count == 7'd0)
                    step_notice <= SELF_REFRESH == 0;

                // Decide late, so that a write just before the pulse is followed
                if (count == 7'(LEAD - 1)) begin
                    take      <= moving;
                    up        <= upwards;
                    phase_dir <= !upwards;
                end
                if (count == 7'(LEAD)) begin
                    count <= '0;
                    if (!ack) begin
                        state <= REQUEST;
                    end else if (!take) begin
                        state <= WAIT;
                    end else begin
                        phase_step <= 1'b1;
                        state      <= STEP;
                    end
                end
            end

            STEP: begin
                if (count == 7'(PULSE - 1)) begin
                    count      <= '0;
                    phase_step <= 1'b0;
                    applied    <= up ? (applied == LAST ? 6'd0 : applied + 6'd1)
                                     : (applied == 6'd0 ? LAST : applied - 6'd1);
                    state      <= WAIT;
                end
            end

            // Keep the notice up until the output has settled
            WAIT: begin
                if (count == 7'(SETTLE - 1)) begin
                    count <= '0;
                    if (moving) begin
                        state <= SETUP;
                    end else begin
                        step_notice  <= 1'b0;
                        pin_step_req <= 1'b0;
                        state        <= (SELF_REFRESH != 0) ? RELEASE : IDLE;
                    end
                end
            end

            RELEASE: begin
                count <= '0;
                if (!ack)
                    state <= IDLE;
            end

            default: state <= IDLE;
        endcase
    end

    assign busy = state != IDLE || moving;

endmodule

`default_nettype wire
