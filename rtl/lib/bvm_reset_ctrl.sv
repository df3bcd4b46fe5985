// Reset sequencer

`default_nettype none

module bvm_reset_ctrl #(
    parameter int RESET_HOLD_CYCLES   = 16,
    parameter int SETTLE_CYCLES       = 8,
    parameter int WARN_TIMEOUT_CYCLES = 1024,
    parameter int VIDEO_HOLD_CYCLES   = 2500
) (
    input  wire        clk_ref,
    input  wire        btn_rst_n,
    input  wire        pll_sys_lock,
    input  wire        pll_usb_lock,
    input  wire        usb_clock_running,
    input  wire        usb_clock_late,
    input  wire        video_healthy,

    input  wire        clk_video,
    input  wire        clk_sdram,
    input  wire        clk_core,
    input  wire        clk_usb,

    input  wire [2:0]  soft_reset_req,
    output wire [2:0]  soft_reset_done,
    output wire [2:0]  domain_status,

    output wire        rst_ref,
    output wire        rst_video,
    output wire        rst_sdram,
    output wire        rst_core,
    output wire        rst_core_board,
    output wire        rst_usb,
    output wire        rst_usb_link,

    output wire        warn_video_sdram,
    output wire        warn_sdram_video,
    output wire        warn_sdram_core,
    output wire        warn_core_sdram,
    output wire        warn_core_usb,
    output wire        warn_core_core
);

    localparam int VIDEO = 0;
    localparam int SDRAM = 1;
    localparam int CORE  = 2;

    typedef enum logic [2:0] {
        IDLE,
        WARN,
        HOLD,
        SETTLE,
        DONE
    } state_t;

    // board reset and lock
    // A stopped FT600 clock or a lost USB PLL lock resets the USB link only.
    // usb_clock_late comes from a clk_usb flop, so it asserts the link reset
    // from the domain that it resets.
    // The FT600 stops its clock in suspend or when it fails to enumerate,
    // which must not cost a recorded clip or a frame in the block.
    wire global_arst = !btn_rst_n || !pll_sys_lock;

    bvm_reset_sync ref_sync (.clk(clk_ref), .arst_in(global_arst), .rst_out(rst_ref));

    logic [15:0] global_count;
    logic        global_hold;

    always_ff @(posedge clk_ref or posedge rst_ref)
        if (rst_ref) begin
            global_count <= '0;
            global_hold  <= 1'b1;
        end else if (global_count == 16'(RESET_HOLD_CYCLES)) begin
            global_hold <= 1'b0;
        end else begin
            global_count <= global_count + 1'b1;
        end

    wire global_request = global_arst || global_hold;

    bvm_reset_sync usb_sync        (.clk(clk_usb),  .arst_in(global_request), .rst_out(rst_usb));
    bvm_reset_sync usb_link_sync   (.clk(clk_usb),  .arst_in(global_request || !pll_usb_lock || !usb_clock_running || usb_clock_late),
                                    .rst_out(rst_usb_link));
    bvm_reset_sync core_board_sync (.clk(clk_core), .arst_in(global_request), .rst_out(rst_core_board));

    // host requests into clk_ref
    wire [2:0] host_request;

    bvm_sync #(.WIDTH(3)) request_sync (.clk(clk_ref), .rst(rst_ref), .d(soft_reset_req), .q(host_request));

    // video health, counted in clk_ref
    localparam int HEALTH_WIDTH = $clog2(VIDEO_HOLD_CYCLES + 1);

    logic [HEALTH_WIDTH-1:0] health_count;

    always_ff @(posedge clk_ref or posedge rst_ref)
        if (rst_ref)
            health_count <= '0;
        else if (!video_healthy)
            health_count <= '0;
        else if (health_count != HEALTH_WIDTH'(VIDEO_HOLD_CYCLES))
            health_count <= health_count + 1'b1;

    wire health_ok = health_count == HEALTH_WIDTH'(VIDEO_HOLD_CYCLES);

    // Every signal that leaves clk_ref comes from a flop, because a decode
    // of the state could glitch into an asynchronous reset or a synchronizer.
    state_t     state [3];
    state_t     state_next [3];
    logic [2:0] reset_request;
    logic [2:0] warning;
    logic [2:0] in_reset;
    logic [2:0] done;
    wire  [5:0] echo;

    bvm_sync warn0_sync (.clk(clk_sdram), .rst(global_arst), .d(warning[VIDEO]), .q(warn_video_sdram));
    bvm_sync warn1_sync (.clk(clk_video), .rst(global_arst), .d(warning[SDRAM]), .q(warn_sdram_video));
    bvm_sync warn2_sync (.clk(clk_core),  .rst(global_arst), .d(warning[SDRAM]), .q(warn_sdram_core));
    bvm_sync warn3_sync (.clk(clk_sdram), .rst(global_arst), .d(warning[CORE]),  .q(warn_core_sdram));
    bvm_sync warn4_sync (.clk(clk_usb),   .rst(global_arst), .d(warning[CORE]),  .q(warn_core_usb));

    // Warn the core domain itself, so that its registers that survive a core
    // reset stop taking writes before the reset asserts asynchronously
    bvm_sync warn5_sync (.clk(clk_core),  .rst(global_arst), .d(warning[CORE]),  .q(warn_core_core));

    bvm_sync #(.WIDTH(6)) echo_sync (
        .clk (clk_ref),
        .rst (rst_ref),
        .d   ({warn_core_core, warn_core_usb, warn_core_sdram, warn_sdram_core, warn_sdram_video, warn_video_sdram}),
        .q   (echo)
    );

    // A neighbour already in reset counts as having answered. The core's
    // own echo is never timed out, because clk_core runs whenever the system
    // PLL is locked.
    wire [2:0] acknowledged;
    wire [2:0] own_echo;

    assign acknowledged[VIDEO] = echo[0] || in_reset[SDRAM];
    assign acknowledged[SDRAM] = (echo[1] || in_reset[VIDEO]) && (echo[2] || in_reset[CORE]);
    assign acknowledged[CORE]  = (echo[3] || in_reset[SDRAM]) && echo[4] && echo[5];

    assign own_echo[VIDEO] = 1'b1;
    assign own_echo[SDRAM] = 1'b1;
    assign own_echo[CORE]  = echo[5];

    // one sequencer per target domain
    for (genvar t = 0; t < 3; t++) begin : gen_target
        logic [15:0] count;

        wire start      = host_request[t] || (t == VIDEO && !health_ok);
        wire release_ok = (count >= 16'(RESET_HOLD_CYCLES)) && (t != VIDEO || health_ok);

        always_comb begin
            state_next[t] = state[t];
            case (state[t])
`ifdef BVM_PLANT_RESET_NO_WARN
                IDLE:    if (start) state_next[t] = HOLD;
`else
                IDLE:    if (start) state_next[t] = WARN;
`endif
                WARN:    if (acknowledged[t] || (count >= 16'(WARN_TIMEOUT_CYCLES) && own_echo[t]))
                             state_next[t] = HOLD;
                HOLD:    if (release_ok) state_next[t] = SETTLE;
                SETTLE:  if (count == 16'(SETTLE_CYCLES)) state_next[t] = DONE;
                default: if (!host_request[t]) state_next[t] = IDLE;
            endcase
        end

        // Start in HOLD, so that the board reset and the first release use
        // the same path as a host reset.
        always_ff @(posedge clk_ref or posedge rst_ref)
            if (rst_ref) begin
                state[t]         <= HOLD;
                count            <= '0;
                reset_request[t] <= 1'b1;
                warning[t]       <= 1'b1;
                in_reset[t]      <= 1'b1;
                done[t]          <= 1'b0;
            end else begin
                state[t] <= state_next[t];
                if (state_next[t] != state[t])
                    count <= '0;
                else if (count != 16'hFFFF)
                    count <= count + 1'b1;
                reset_request[t] <= state_next[t] == HOLD;
                warning[t]       <= state_next[t] == WARN || state_next[t] == HOLD || state_next[t] == SETTLE;
                in_reset[t]      <= state_next[t] == HOLD || state_next[t] == SETTLE;
                done[t]          <= state_next[t] == DONE && host_request[t];
            end
    end

    // domain resets, asserted at once and released in their own clocks
    bvm_reset_sync video_sync (.clk(clk_video), .arst_in(global_arst || reset_request[VIDEO]), .rst_out(rst_video));
    bvm_reset_sync sdram_sync (.clk(clk_sdram), .arst_in(global_arst || reset_request[SDRAM]), .rst_out(rst_sdram));
    bvm_reset_sync core_sync  (.clk(clk_core),  .arst_in(global_arst || reset_request[CORE]),  .rst_out(rst_core));

    // status into clk_core
    bvm_sync #(.WIDTH(6)) status_sync (
        .clk (clk_core),
        .rst (rst_core_board),
        .d   ({done, in_reset}),
        .q   ({soft_reset_done, domain_status})
    );

endmodule

`default_nettype wire
