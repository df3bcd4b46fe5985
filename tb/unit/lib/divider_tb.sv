// Clock divider and clock gate testbench

`default_nettype none

module divider_tb;

    localparam int SCALES = 5;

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
    logic rst = 1;
    wire [SCALES-1:0] clk_scale;
    wire [SCALES-1:0] phase;

    always #5 clk = !clk;

    bvm_clock_divider #(.SCALES(SCALES)) divider (
        .clk_in(clk), .rst(rst), .clk_out(clk_scale), .phase(phase)
    );

    // Registers in scale s take clk_scale[s] and phase[s]; the reference
    // copy takes clk and phase[s]. Both views must agree cycle by cycle.
    logic [15:0] count = 0;

    always_ff @(posedge clk)
        count <= count + 1'b1;

    logic [15:0] scale_q [SCALES];
    logic [15:0] reference_q [SCALES];
    logic [15:0] back_q [SCALES];
    logic [15:0] reference_back_q [SCALES];
    int          scale_edges [SCALES];
    int          phase_cycles [SCALES];

    for (genvar s = 0; s < SCALES; s++) begin : gen_scale
        always_ff @(posedge clk_scale[s])
            if (phase[s])
                scale_q[s] <= count;

        always_ff @(posedge clk)
            if (phase[s])
                reference_q[s] <= count;

        // a path back from the scale clock into clk
        always_ff @(posedge clk) begin
            back_q[s] <= scale_q[s];
            reference_back_q[s] <= reference_q[s];
        end

        always @(posedge clk_scale[s])
            if (!rst) scale_edges[s]++;

        always @(posedge clk)
            if (!rst && phase[s]) phase_cycles[s]++;
    end

    // clock gate with a randomly moving enable
    logic gate_enable = 0;
    logic gate_test = 0;
    wire  gated;
    realtime rise_time;
    int gate_pulses = 0;
    int enabled_cycles = 0;

    bvm_clock_gate gate (.clk_in(clk), .enable(gate_enable), .test_enable(gate_test), .clk_out(gated));

    always @(posedge gated) rise_time = $realtime;
    always @(negedge gated) begin
        gate_pulses++;
        check($realtime - rise_time == 5.0, "gated clock pulse is a whole half period");
    end
    int gate_cycles = 0;
    bit gate_running = 0;

    always @(posedge clk) begin
        if (gate_running) gate_cycles++;
        if (gate_running && (gate_enable || gate_test)) enabled_cycles++;
    end

    initial begin
        for (int s = 0; s < SCALES; s++) begin
            scale_edges[s] = 0;
            phase_cycles[s] = 0;
        end

        $display("case divider_phase ...");
        repeat (3) @(posedge clk);
        #2 rst = 0;
        @(negedge clk);
        check(phase == '1, "all phases high in the first cycle after reset");
        for (int n = 1; n < 200; n++) begin
            @(negedge clk);
            for (int s = 0; s < SCALES; s++)
                check(phase[s] == (n % (1 << s) == 0), "phase pattern");
        end
        finish_case("divider_phase");

        $display("case scale_registers_match_reference ...");
        for (int n = 0; n < 300; n++) begin
            @(negedge clk);
            for (int s = 0; s < SCALES; s++) begin
                check(scale_q[s] == reference_q[s], "scale register equals the clk_in reference");
                check(back_q[s] == reference_back_q[s], "path back into clk_in");
            end
        end
        // The FPGA view keeps every scale on clk_in.
        for (int s = 0; s < SCALES; s++)
`ifdef ASIC_VIEW
            check(scale_edges[s] == phase_cycles[s] || scale_edges[s] == phase_cycles[s] + 1,
                  "one scale clock edge per phase cycle");
`else
            check(scale_edges[s] == scale_edges[0], "scale clocks equal clk_in");
`endif
        finish_case("scale_registers_match_reference");

        $display("case clock_gate ...");
        gate_pulses = 0;
        gate_running = 1;
        for (int n = 0; n < 400; n++) begin
            // move the enable away from the clock edges, in either half cycle
            @(posedge clk);
            #(1 + $urandom_range(7));
            gate_enable = $urandom_range(1);
            if (n == 200) gate_test = 1;
            if (n == 300) gate_test = 0;
        end
        @(negedge clk);
        check(gate_pulses > 0, "gated clock ran");
`ifdef ASIC_VIEW
        check(gate_pulses == enabled_cycles || gate_pulses == enabled_cycles - 1,
              "one pulse per enabled cycle");
`else
        check(gate_pulses == gate_cycles || gate_pulses == gate_cycles - 1, "clock passed through");
`endif
        $display("  %0d gated pulses, %0d enabled cycles of %0d", gate_pulses, enabled_cycles, gate_cycles);
        finish_case("clock_gate");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "divider_tb failed");
        $finish;
    end

endmodule

`default_nettype wire
