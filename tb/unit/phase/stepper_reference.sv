// Behavioural phase stepper with planted faults

`default_nettype none

module stepper_reference #(
    parameter int PERIOD_STEPS = 32,
    parameter int SELF_REFRESH = 0,
    parameter int LEAD_CYCLES  = 3,
    parameter int LAG_CYCLES   = 3
) (
    input  wire       clk,
    input  wire       write_valid,
    input  wire [5:0] write_target,
    output reg  [5:0] target = 6'd0,
    output reg  [5:0] applied = 6'd0,
    output wire       busy,
    output reg  [1:0] phase_sel = 2'b00,
    output reg        phase_dir = 1'b0,
    output reg        phase_step = 1'b0,
    output reg        step_notice = 1'b0,
    output reg        pin_step_req = 1'b0,
    input  wire       pin_step_ack
);

    localparam logic [1:0] OUTPUT_SELECT = SELF_REFRESH != 0 ? 2'b01 : 2'b00;

    typedef enum int {IDLE, REQUEST, LEAD, SETUP, PULSE, LAG, RELEASE} state_t;

    state_t state = IDLE;
    int     count = 0;
    string  plant = "";
    reg     ack_meta = 1'b0, ack_sync = 1'b0;
    bit     up;

    initial
        if ($value$plusargs("plant=%s", plant))
            $display("stepper_reference %m: planted fault %s", plant);

    assign busy = state != IDLE || applied != target;

    // Distance up to the target on the circle
    function automatic int distance_up(input [5:0] from, input [5:0] to);
        return (int'(to) - int'(from) + PERIOD_STEPS) % PERIOD_STEPS;
    endfunction

    function automatic bit shorter_up(input [5:0] from, input [5:0] to);
        return distance_up(from, to) <= PERIOD_STEPS / 2;
    endfunction

    function automatic [5:0] next_offset(input [5:0] from, input bit step_up);
        return step_up ? 6'((int'(from) + 1) % PERIOD_STEPS) : 6'((int'(from) + PERIOD_STEPS - 1) % PERIOD_STEPS);
    endfunction

    always @(posedge clk) begin
        ack_meta <= pin_step_ack;
        ack_sync <= ack_meta;

        // Take a write, unless the plant drops writes while busy
        if (write_valid && !(plant == "drop_write" && busy))
            target <= write_target;

        case (state)
            IDLE:
                if (applied != target) begin
                    if (SELF_REFRESH != 0) begin
                        pin_step_req <= 1'b1;
                        state <= REQUEST;
                    end else begin
                        step_notice <= plant != "notice_late";
                        count <= LEAD_CYCLES;
                        state <= LEAD;
                    end
                end
            REQUEST:
                if ((ack_sync || plant == "no_ack") && plant != "stall")
                    state <= SETUP;
            LEAD:
                if (count <= 1)
                    state <= SETUP;
                else
                    count <= count - 1;
            SETUP: if (applied == target) begin
                count <= 1;
                state <= LAG;
            end else begin
                up = shorter_up(applied, target);
                if (plant == "long_way" && distance_up(applied, target) != PERIOD_STEPS / 2)
                    up = !up;
                phase_sel <= plant == "feedback" ? 2'b11 : OUTPUT_SELECT;
                phase_dir <= plant == "direction" || plant == "late_select" ? up : !up;
                if (plant == "unknown_dir")
                    phase_dir <= 1'bx;
                if (plant == "count_early")
                    applied <= next_offset(applied, up);
                state <= PULSE;
            end
            PULSE:
                if (!phase_step && SELF_REFRESH != 0 && !ack_sync && plant != "no_ack") begin
                    state <= REQUEST;
                end else if (!phase_step) begin
                    phase_step <= 1'b1;
                    if (plant == "notice_late" && SELF_REFRESH == 0)
                        step_notice <= 1'b1;
                end else begin
                    phase_step <= 1'b0;
                    if (plant == "late_select")
                        phase_dir <= !up;
                    if (plant != "count_early")
                        applied <= next_offset(applied, up);
                    count <= LAG_CYCLES;
                    state <= LAG;
                end
            LAG:
                if (count <= 1) begin
                    if (applied != target) begin
                        if (SELF_REFRESH != 0 && !ack_sync && plant != "no_ack")
                            state <= REQUEST;
                        else
                            state <= SETUP;
                    end else if (SELF_REFRESH != 0) begin
                        pin_step_req <= 1'b0;
                        state <= RELEASE;
                    end else begin
                        step_notice <= plant == "notice_stuck";
                        state <= IDLE;
                    end
                end else begin
                    count <= count - 1;
                end
            RELEASE:
                if (!ack_sync || plant == "no_ack_fall")
                    state <= IDLE;
            default:
                state <= IDLE;
        endcase
    end

endmodule

`default_nettype wire
