// Pin-level smoke test of bvm_top

`default_nettype none

module pins_tb;

    // Delays are in picoseconds. No file of the design sets a time unit.
    // Board and pad delays, middle of the I/O timing figures
    localparam real OUT_PAD    = 3000.0;
    localparam real DDR_PAD    = 2750.0;
    localparam real TS_PAD     = 3100.0;
    localparam real IN_PAD_33  = 950.0;
    localparam real IN_PAD_18  = 1190.0;
    localparam real SDRAM_WIRE = 500.0;
    localparam real USB_WIRE   = 100.0;

    // Frame and run limits
    localparam int  WIDTH = 240;
    localparam int  HEIGHT = 240;
    localparam int  LINE_TOTAL = 276;
    localparam int  FRAME_LINES = 252;

    // Start the stream in mid-frame, so that the first whole frame begins soon after the SDRAM is ready
    localparam int  FIRST_LINE = 115;

    localparam real LOCK_TIMEOUT = 200.0e6;
    localparam real DOMAIN_TIMEOUT = 1500.0e6;
    localparam real FRAME_TIMEOUT = 2500.0e6;
    localparam real RECORD_TIMEOUT = 3000.0e6;
    localparam real USB_OUTAGE = 50.0e6;

    int rows_checked = 8;
    bit usb_cut = 1'b0;

    // Board pins
    wire        osc_clk25;
    wire        vid_clk;
    wire [9:0]  vid_y_source, vid_c_source;
    wire [9:0]  vid_y, vid_c;
    reg         vid_lock = 1'b1;
    wire        vid_rst_n;
    wire        sdr_clk, sdr_cke, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n;
    wire [1:0]  sdr_ba;
    wire [12:0] sdr_a;
    wire [3:0]  sdr_dqm;
    wire [31:0] sdr_dq;
    wire        usb_clk;
    wire [15:0] usb_data;
    wire [1:0]  usb_be;
    wire        usb_txe_n, usb_rxf_n;
    wire        usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n;
    reg         btn_rst_n = 1'bx;
    wire [3:0]  led;

    bvm_top dut (
        .osc_clk25    (osc_clk25),
        .vid_clk      (vid_clk),
        .vid_y        (vid_y),
        .vid_c        (vid_c),
        .vid_lock     (vid_lock),
        .vid_rst_n    (vid_rst_n),
        .sdr_clk      (sdr_clk),
        .sdr_cke      (sdr_cke),
        .sdr_cs_n     (sdr_cs_n),
        .sdr_ras_n    (sdr_ras_n),
        .sdr_cas_n    (sdr_cas_n),
        .sdr_we_n     (sdr_we_n),
        .sdr_ba       (sdr_ba),
        .sdr_a        (sdr_a),
        .sdr_dqm      (sdr_dqm),
        .sdr_dq       (sdr_dq),
        .usb_clk      (usb_clk),
        .usb_data     (usb_data),
        .usb_be       (usb_be),
        .usb_txe_n    (usb_txe_n),
        .usb_rxf_n    (usb_rxf_n),
        .usb_wr_n     (usb_wr_n),
        .usb_rd_n     (usb_rd_n),
        .usb_oe_n     (usb_oe_n),
        .usb_reset_n  (usb_reset_n),
        .usb_wakeup_n (1'b1),
        .usb_gpio     (2'b11),
        .btn_rst_n    (btn_rst_n),
        .led          (led)
    );

    // 25 MHz oscillator
    reg osc = 1'b0;
    assign osc_clk25 = osc;
    initial begin
        real rise;
        rise = 3000.0;
        forever begin
            #(rise - $realtime) osc = 1'b1;
            #(rise + 20000.0 - $realtime) osc = 1'b0;
            rise = rise + 40000.0;
        end
    end

    // Video receiver, through the LVCMOS18 input buffers
    bt1120_source #(
        .FIRST_LINE   (FIRST_LINE),
        .ACTIVE_WIDTH (WIDTH),
        .ACTIVE_HEIGHT(HEIGHT),
        .LINE_TOTAL   (LINE_TOTAL),
        .FRAME_LINES  (FRAME_LINES)
    ) source (
        .clk (vid_clk),
        .y   (vid_y_source),
        .c   (vid_c_source)
    );
    transport_delay #(.WIDTH(20), .DELAY(IN_PAD_18)) video_pads (.in({vid_c_source, vid_y_source}),
                                                                  .out({vid_c, vid_y}));

    // SDRAM, with pad and trace delays each way
    wire        sdram_clk;
    wire        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [3:0]  sdram_dqm;
    wire [31:0] sdram_dq_in;
    wire [31:0] sdram_dq_out;
    wire        sdram_drive;
    wire [31:0] sdram_dq_at_fpga;
    wire        sdram_drive_at_fpga;
    wire        fpga_dq_drive = |dut.sdr_dq_oe;
    wire        fpga_dq_drive_at_ball;

    transport_delay #(.WIDTH(1), .DELAY(DDR_PAD + SDRAM_WIRE)) sdram_clock_wire (.in(sdr_clk), .out(sdram_clk));
    transport_delay #(.WIDTH(56), .DELAY(OUT_PAD + SDRAM_WIRE)) sdram_command_wire (
        .in ({sdr_cke, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n, sdr_ba, sdr_a, sdr_dqm, sdr_dq}),
        .out({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm, sdram_dq_in})
    );
    transport_delay #(.WIDTH(33), .DELAY(SDRAM_WIRE + IN_PAD_33)) sdram_data_wire (
        .in ({sdram_drive, sdram_dq_out}),
        .out({sdram_drive_at_fpga, sdram_dq_at_fpga})
    );
    transport_delay #(.WIDTH(1), .DELAY(TS_PAD - IN_PAD_33)) dq_enable_pad (.in(fpga_dq_drive),
                                                                             .out(fpga_dq_drive_at_ball));
    assign sdr_dq = sdram_drive_at_fpga ? sdram_dq_at_fpga : 32'hzzzz_zzzz;

    sdram_model sdram (
        .clk      (sdram_clk),
        .cke      (sdram_cke),
        .cs_n     (sdram_cs_n),
        .ras_n    (sdram_ras_n),
        .cas_n    (sdram_cas_n),
        .we_n     (sdram_we_n),
        .ba       (sdram_ba),
        .a        (sdram_a),
        .dqm      (sdram_dqm),
        .dq_in    (sdram_dq_in),
        .dq_out   (sdram_dq_out),
        .dq_drive (sdram_drive)
    );

    // FT600, with pad and trace delays each way
    wire        usb_wr_n_at_chip, usb_rd_n_at_chip, usb_oe_n_at_chip, usb_reset_n_at_chip;
    wire [15:0] usb_data_at_chip;
    wire        fpga_usb_drive = |dut.usb_data_oe;
    wire        fpga_usb_drive_at_chip;
    wire        chip_txe_n, chip_rxf_n, chip_drive;
    wire [15:0] chip_data;
    wire        chip_drive_at_fpga;
    wire [15:0] chip_data_at_fpga;

    transport_delay #(.WIDTH(20), .DELAY(OUT_PAD + USB_WIRE)) usb_output_wire (
        .in ({usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n, usb_data}),
        .out({usb_wr_n_at_chip, usb_rd_n_at_chip, usb_oe_n_at_chip, usb_reset_n_at_chip, usb_data_at_chip})
    );
    transport_delay #(.WIDTH(1), .DELAY(TS_PAD + USB_WIRE)) usb_enable_wire (.in(fpga_usb_drive),
                                                                              .out(fpga_usb_drive_at_chip));
    transport_delay #(.WIDTH(19), .DELAY(USB_WIRE + IN_PAD_33)) usb_input_wire (
        .in ({chip_txe_n, chip_rxf_n, chip_drive, chip_data}),
        .out({usb_txe_n, usb_rxf_n, chip_drive_at_fpga, chip_data_at_fpga})
    );
    assign usb_data = chip_drive_at_fpga ? chip_data_at_fpga : 16'hzzzz;
    assign usb_be = chip_drive_at_fpga ? 2'b11 : 2'bzz;

    ft600_model host (
        .clk         (usb_clk),
        .reset_n     (usb_reset_n_at_chip),
        .wr_n        (usb_wr_n_at_chip),
        .rd_n        (usb_rd_n_at_chip),
        .oe_n        (usb_oe_n_at_chip),
        .data_in     (usb_data_at_chip),
        .fpga_drives (fpga_usb_drive_at_chip),
        .txe_n       (chip_txe_n),
        .rxf_n       (chip_rxf_n),
        .data_out    (chip_data),
        .drive       (chip_drive)
    );

    // Results
    int passes = 0;
    int failures = 0;

    task automatic judge(input bit ok, input string text);
        if (ok) begin
            passes++;
            $display("pins: pass %s", text);
        end else begin
            failures++;
            $display("pins: FAIL %s", text);
        end
    endtask

    // Bus contention at the balls
    int dq_contention = 0;
    always @(fpga_dq_drive_at_ball or sdram_drive)
        if (fpga_dq_drive_at_ball && sdram_drive)
            dq_contention++;

    // Control outputs at the pins
    localparam int CHECKED = 17;
    string names [CHECKED] = '{"vid_rst_n", "sdr_clk", "sdr_cke", "sdr_cs_n", "sdr_ras_n", "sdr_cas_n",
                               "sdr_we_n", "sdr_ba", "sdr_a", "sdr_dqm", "sdr_dq enables", "usb_wr_n", "usb_rd_n",
                               "usb_oe_n", "usb_reset_n", "usb_data and usb_be enables", "led"};
    wire [CHECKED-1:0] known;
    assign known[0]  = !$isunknown(vid_rst_n);
    assign known[1]  = !$isunknown(sdr_clk);
    assign known[2]  = !$isunknown(sdr_cke);
    assign known[3]  = !$isunknown(sdr_cs_n);
    assign known[4]  = !$isunknown(sdr_ras_n);
    assign known[5]  = !$isunknown(sdr_cas_n);
    assign known[6]  = !$isunknown(sdr_we_n);
    assign known[7]  = !$isunknown(sdr_ba);
    assign known[8]  = !$isunknown(sdr_a);
    assign known[9]  = !$isunknown(sdr_dqm);
    assign known[10] = !$isunknown(dut.sdr_dq_oe);
    assign known[11] = !$isunknown(usb_wr_n);
    assign known[12] = !$isunknown(usb_rd_n);
    assign known[13] = !$isunknown(usb_oe_n);
    assign known[14] = !$isunknown(usb_reset_n);
    assign known[15] = !$isunknown(dut.usb_data_oe) && !$isunknown(dut.usb_be_oe);
    assign known[16] = !$isunknown(led);

    bit checking = 1'b0;
    int unsigned check_edges = 0;
    int unsigned unknown_edges [CHECKED];
    longint first_unknown [CHECKED];
    initial
        for (int i = 0; i < CHECKED; i++) begin
            unknown_edges[i] = 0;
            first_unknown[i] = -1;
        end

    always @(posedge dut.clk_ref or posedge dut.clk_video or posedge dut.clk_sdram or posedge dut.clk_core or
             posedge dut.clk_usb) begin
        if (checking) begin
            check_edges++;
            for (int i = 0; i < CHECKED; i++)
                if (!known[i]) begin
                    if (unknown_edges[i] == 0) begin
                        first_unknown[i] = $time;
                        $display("pins: %s unknown at %0t ps", names[i], $time);
                    end
                    unknown_edges[i]++;
                end
        end
    end

    // Clock probes
    clock_probe probe_ref (.clk(dut.clk_ref), .reference(osc_clk25));
    clock_probe probe_core (.clk(dut.clk_core), .reference(osc_clk25));
    clock_probe probe_sdram (.clk(dut.clk_sdram), .reference(dut.clk_core));
    clock_probe probe_sdram_pin (.clk(dut.clk_sdram_pin), .reference(dut.clk_sdram));
    clock_probe probe_video (.clk(dut.clk_video), .reference(vid_clk));
    clock_probe probe_usb (.clk(dut.clk_usb), .reference(usb_clk));
    lag_probe video_lag (.reference(dut.video_feedback), .clk(dut.clk_video));
    lag_probe sdram_pin_lag (.reference(dut.clk_sdram), .clk(dut.clk_sdram_pin));

    task automatic check_clock(input string name, input real period, input real lag, input real want_period,
                               input real want_lag);
        bit ok;
        ok = period > want_period * 0.999 && period < want_period * 1.001 && lag > want_lag - 5.0 &&
             lag < want_lag + 5.0;
        judge(ok, $sformatf("%-13s %8.3f MHz (planned %8.3f), rising %7.1f ps after its reference (planned %7.1f)",
                            name, 1.0e6 / period, 1.0e6 / want_period, lag, want_lag));
    endtask

    // Block pixel port
    int  source_frame = -1;
    int  block_row = 0;
    int  block_column = 0;
    int  pixel_errors = 0;
    int  rows_seen = 0;
    bit  sof_seen = 1'b0;
    real sof_time = 0.0;

    always @(posedge dut.clk_core) begin
        if (dut.u_fpga.u_block.pix_valid === 1'b1 && dut.u_fpga.u_block.pix_ready === 1'b1 &&
            rows_seen < rows_checked) begin
            logic [9:0] code, expected;
            code = dut.u_fpga.u_block.pix_code;
            if (dut.u_fpga.u_block.pix_sof === 1'b1 && !sof_seen) begin
                sof_seen = 1'b1;
                sof_time = $realtime;
                for (int f = 0; f <= source.frame; f++)
                    if (code === source.luma(0, 0, f))
                        source_frame = f;
                $display("pins: block accepted start of frame at %0.1f us, code 0x%03h, source frame %0d",
                         $realtime / 1.0e6, code, source_frame);
                block_row = 0;
                block_column = 0;
            end
            if (sof_seen) begin
                expected = source.luma(block_column, block_row, source_frame);
                if (code !== expected || $isunknown(dut.u_fpga.u_block.pix_eol)) begin
                    pixel_errors++;
                    if (pixel_errors <= 5)
                        $display("pins: pixel (%0d, %0d) is 0x%03h, source 0x%03h", block_column, block_row, code,
                                 expected);
                end
                if (dut.u_fpga.u_block.pix_eol === 1'b1) begin
                    if (block_column != WIDTH - 1)
                        pixel_errors++;
                    block_column = 0;
                    block_row++;
                    rows_seen++;
                end else begin
                    block_column++;
                end
            end
        end
    end

    // Records written by the block into the result FIFO
    int records_written = 0;

    always @(posedge dut.clk_core)
        if (dut.u_fpga.u_block.res_valid === 1'b1 && dut.u_fpga.u_block.res_ready === 1'b1 &&
            dut.u_fpga.u_block.res_eor === 1'b1)
            records_written++;

    // Wait until the host has a whole record after the RESULT_READ header, and return its length in words
    task automatic wait_record(input real timeout, output int words);
        real deadline;
        logic [15:0] header;
        deadline = $realtime + timeout;
        words = 0;
        while ($realtime < deadline) begin
            @(posedge usb_clk);
            #1;
            header = host.received_word(4);
            if (host.received() >= 6)
                words = 3 + 2 * header[11:0];
            if (words != 0 && host.received() >= 2 + words)
                return;
        end
        words = 0;
    endtask

    // Stop the FT600 clock right after a record's last word, with TXE# low, and require the next record whole
    task automatic cut_at_record_end();
        real deadline;
        int words, attempts, status;
        logic [31:0] value;
        logic [15:0] mark, first_sequence, next_sequence, high, head, epoch;

        deadline = $realtime + RECORD_TIMEOUT;
        while (records_written < 3 && $realtime < deadline)
            #1000000;
        judge(records_written >= 3, $sformatf("%0d records written by the block at %0.1f us", records_written,
                                              $realtime / 1.0e6));
        if (records_written < 3)
            return;

        // Stop the clock on the edge that took the first record's last word
        host.clear_received();
        host.send_result_read(16'd4096, 16'h0000, 1'b0, 8'h00);
        wait_record(200.0e6, words);
        epoch = host.received_word(1);
        first_sequence = host.received_word(3);
        host.stopped = 1'b1;
        judge(words != 0 && host.received() == 2 + words && host.received_word(2) == 16'hA55A && !usb_txe_n,
              $sformatf("FT600 clock stopped at %0.1f us after record %0d (%0d words), TXE# %b", $realtime / 1.0e6,
                        first_sequence, words, usb_txe_n));
        #(USB_OUTAGE);
        host.stopped = 1'b0;
        $display("pins: FT600 clock restarts at %0.1f us", $realtime / 1.0e6);

        // Follow the host procedure of a link loss: after a quiet wait, probe with a read of
        // FPGA_ID that the bridge never answers from its copy, because the lost command was a
        // RESULT_READ
        attempts = 0;
        status = -1;
        while (status < 0 && attempts < 20) begin
            #20000000;
            host.clear_received();
            host.reg_read_repeat(16'h8000, value, status);
            attempts++;
        end
        judge(status >= 0 && value == 32'h42564d46,
              $sformatf("FPGA_ID 0x%08h read back after the link loss, %0d unanswered attempt(s) before it",
                        value, attempts - 1));

        // Acknowledge the record received whole, and read one more, which must be the next one, whole
        host.clear_received();
        host.send_result_read(16'd46, first_sequence, 1'b1, epoch[7:0]);
        wait_record(400.0e6, words);
        head = host.received_word(0);
        mark = host.received_word(2);
        next_sequence = host.received_word(3);
        high = host.received_word(5);
        deadline = $realtime + 1.0e6;
        while (words != 0 && host.received() < 3 + words && $realtime < deadline)
            @(posedge usb_clk);
        repeat (4) @(posedge usb_clk);
        judge(words != 0 && head[15:12] == 4'h3 && head[11:8] == 4'h0 && head[7:0] == host.tag && mark == 16'hA55A &&
              high[15:8] == 8'hB5 && next_sequence == first_sequence + 16'd1 && host.received() == 3 + words &&
              host.received_word(2 + words) == 16'h5AA5,
              $sformatf("after the link loss the host received record %0d whole (%0d words, %0d in the response) at %0.1f us",
                        next_sequence, words, host.received(), $realtime / 1.0e6));
        host.clear_received();
    endtask

    // Step both clock phases in idle mode to a target and wait until both read back idle
    localparam int  VIDEO_PHASE_STEPS = 27;
    localparam int  SDRAM_PIN_PHASE_STEPS = 20;
    localparam real VIDEO_STEP_PS = 1.0e6 / 594.0 / 8.0;
    localparam real SDRAM_STEP_PS = 1.0e6 / 800.0 / 8.0;
    localparam real PHASE_TIMEOUT = 400.0e6;

    task automatic step_phases(input int video_target, input int sdram_target);
        real deadline, video_miss, sdram_miss;
        logic [31:0] video_state, sdram_state;
        int status_video, status_sdram, steps_before;
        steps_before = sdram.clock_steps;
        write_register(16'h8200, video_target, "PHASE_VIDEO");
        write_register(16'h8204, sdram_target, "PHASE_SDRAM");
        deadline = $realtime + PHASE_TIMEOUT;
        do begin
            #2000000;
            read_register(16'h8200, video_state, status_video);
            read_register(16'h8204, sdram_state, status_sdram);
        end while ((status_video != 0 || status_sdram != 0 || video_state[16] || sdram_state[16]) &&
                   $realtime < deadline);
        #1000000;
        video_miss = video_lag.miss(VIDEO_PHASE_STEPS + int'(video_state[12:8]), VIDEO_STEP_PS, 32);
        sdram_miss = sdram_pin_lag.miss(SDRAM_PIN_PHASE_STEPS + int'(sdram_state[13:8]), SDRAM_STEP_PS, 48);
        judge(status_video == 0 && !video_state[16] && video_state[4:0] == video_target &&
              video_state[12:8] == video_target && dut.pll_video.phase_offset(1) == video_target &&
              video_miss > -5.0 && video_miss < 5.0,
              $sformatf("PHASE_VIDEO 0x%05h at %0.1f us, CLKOS %0d steps, clk_video %0.1f ps from the offset",
                        video_state, $realtime / 1.0e6, dut.pll_video.phase_offset(1), video_miss));
        judge(status_sdram == 0 && !sdram_state[16] && sdram_state[5:0] == sdram_target &&
              sdram_state[13:8] == sdram_target && dut.pll_sys.phase_offset(2) == sdram_target &&
              sdram_miss > -5.0 && sdram_miss < 5.0,
              $sformatf("PHASE_SDRAM 0x%05h, CLKOS2 %0d steps, clk_sdram_pin %0.1f ps from the offset, %0d steps in SR",
                        sdram_state, dut.pll_sys.phase_offset(2), sdram_miss, sdram.clock_steps - steps_before));
    endtask

    // Host register access with a check of the status
    task automatic write_register(input [15:0] address, input [31:0] value, input string name);
        int status;
        host.reg_write(address, value, status);
        judge(status == 0, $sformatf("write %-13s 0x%08h, status %0d", name, value, status));
    endtask

    task automatic read_register(input [15:0] address, output [31:0] value, output int status);
        host.reg_read(address, value, status);
    endtask

    // Bring-up and run
    initial begin
        string plant, text;
        real   deadline, lock_time;
        logic [31:0] value;
        int    status;
        bit    locked;

        if (!$value$plusargs("rows=%d", rows_checked))
            rows_checked = 8;
        if (!$value$plusargs("plant=%s", plant))
            plant = "";
        usb_cut = $test$plusargs("usb_cut");
        $display("pins: board reset held for 4 us, %0d x %0d frames in %0d x %0d clocks", WIDTH, HEIGHT, LINE_TOTAL,
                 FRAME_LINES);
        // Power up with the button held, after time 0 so that every asynchronous reset sees the edge
        #1 btn_rst_n = 1'b0;
        #3999999 btn_rst_n = 1'b1;

        // Wait for the three PLLs
        deadline = $realtime + LOCK_TIMEOUT;
        while (dut.pll_sys_lock !== 1'b1 && $realtime < deadline)
            #100000;
        lock_time = $realtime;
        while (!(dut.pll_video_lock === 1'b1 && dut.pll_usb_lock === 1'b1) && $realtime < deadline)
            #100000;
        judge(dut.pll_sys_lock === 1'b1, "system PLL locked");
        judge(dut.pll_video_lock === 1'b1, "video PLL locked");
        judge(dut.pll_usb_lock === 1'b1, "USB PLL locked");
        locked = dut.pll_sys_lock === 1'b1 && dut.pll_video_lock === 1'b1 && dut.pll_usb_lock === 1'b1;

        // Check the pins from 2 us after the system PLL locks
        if (dut.pll_sys_lock === 1'b1) begin
            if ($realtime < lock_time + 2.0e6)
                #(lock_time + 2.0e6 - $realtime);
            checking = 1'b1;
            $display("pins: checking the control outputs from %0.1f us", $realtime / 1.0e6);
        end

        // Plant an unknown WR# for the selftest
        if (plant == "wr_n") begin
            $display("pins: planted fault, the WR# output flop takes X");
            force dut.u_fpga.u_usb_bridge.pins.wr_n_next = 1'bx;
        end

        // Measure every PLL output
        if (locked) begin
            #2000000;
            check_clock("clk_ref", probe_ref.period, probe_ref.lag, 40000.0, 0.0);
            check_clock("clk_core", probe_core.period, probe_core.lag, 20000.0, 0.0);
            check_clock("clk_sdram", probe_sdram.period, probe_sdram.lag, 7500.0, 0.0);
            check_clock("clk_sdram_pin", probe_sdram_pin.period, probe_sdram_pin.lag, 7500.0,
                        SDRAM_PIN_PHASE_STEPS * SDRAM_STEP_PS);
            check_clock("clk_video", probe_video.period, probe_video.lag, 1.0e6 / 148.5,
                        VIDEO_PHASE_STEPS * VIDEO_STEP_PS);
            check_clock("clk_usb", probe_usb.period, probe_usb.lag, 10000.0, 53 * 1250.0 / 8.0);
        end

        // Wait for the USB link, which the clock monitor releases 100 us after the FT600 clock starts
        deadline = $realtime + LOCK_TIMEOUT;
        while (locked && dut.u_fpga.rst_usb_link !== 1'b0 && $realtime < deadline)
            #1000000;
        if (locked)
            $display("pins: USB link out of reset at %0.1f us", $realtime / 1.0e6);

        // Open the link as a new host process does
        if (locked) begin
            host.open_link(value, status);
            judge(status == 0 && value == 32'd2, $sformatf("PROTOCOL_VERSION %0d, status %0d", value, status));
            read_register(16'h8000, value, status);
            judge(status == 0 && value == 32'h42564D46, $sformatf("FPGA_ID 0x%08h on opening the link", value));
        end

        // Wait for every domain out of reset and the SDRAM initialized
        value = 'x;
        status = -1;
        deadline = $realtime + DOMAIN_TIMEOUT;
        while (locked && $realtime < deadline && host.errors == 0) begin
            logic [31:0] last;
            last = value;
            read_register(16'h8030, value, status);
            if (value !== last || status != 0)
                $display("pins: DOMAIN_STATUS 0x%0h, status %0d at %0.1f us", value, status, $realtime / 1.0e6);
            if (status == 0 && value[3:0] == 4'b1000)
                break;
            #5000000;
        end
        judge(status == 0 && value[3:0] == 4'b1000,
              $sformatf("DOMAIN_STATUS 0x%0h at %0.1f us, every domain running and the SDRAM initialized", value,
                        $realtime / 1.0e6));

        // Identify and start continuous mode on the small frame
        if (status == 0) begin
            read_register(16'h8000, value, status);
            judge(status == 0 && value == 32'h42564D46, $sformatf("FPGA_ID 0x%08h", value));
            read_register(16'h0000, value, status);
            judge(status == 0 && value == 32'h42564D01, $sformatf("BLOCK_ID 0x%08h", value));
            write_register(16'h800C, HEIGHT << 16 | WIDTH, "VIDEO_FORMAT");
            write_register(16'h8010, FRAME_LINES << 16 | LINE_TOTAL, "VIDEO_TIMING");
            write_register(16'h0028, HEIGHT << 16 | WIDTH, "FORMAT");
            write_register(16'h000C, 1, "COMMIT");
            write_register(16'h8004, 1, "MODE");
            $display("pins: continuous mode on at %0.1f us, source frame %0d", $realtime / 1.0e6, source.frame);
        end

        // Wait for a frame at the block
        deadline = $realtime + FRAME_TIMEOUT;
        while (rows_seen < rows_checked && $realtime < deadline && failures == 0)
            #1000000;
        if (sof_seen)
            text = $sformatf("start of frame accepted by the block at %0.1f us, from source frame %0d",
                             sof_time / 1.0e6, source_frame);
        else
            text = "no start of frame reached the block";
        judge(sof_seen && source_frame >= 0, text);
        judge(sof_seen && rows_seen >= rows_checked && pixel_errors == 0,
              $sformatf("%0d rows of %0d pixels at the block match the source, %0d pixel errors", rows_seen, WIDTH,
                        pixel_errors));

        // Link loss at a record end
        if (usb_cut && sof_seen)
            cut_at_record_end();

        // Clock phases in idle mode, out and back across the ends of their ranges
        if (!usb_cut && sof_seen) begin
            int refreshes_before;
            refreshes_before = sdram.self_refreshes;
            write_register(16'h8004, 0, "MODE");
            if (plant == "step_ack") begin
                $display("pins: planted fault, the pin clock step request is lost and acknowledged at once");
                force dut.u_fpga.pin_step_req = 1'b0;
                force dut.u_fpga.pin_step_ack = 1'b1;
            end
            step_phases(5, 45);
            step_phases(0, 0);
            judge(sdram.self_refreshes - refreshes_before >= 2 && sdram.clock_steps == 6,
                  $sformatf("%0d SDRAM self-refreshes for the steps, %0d clock steps seen by the SDRAM in them",
                            sdram.self_refreshes - refreshes_before, sdram.clock_steps));
        end

        // Counters of the FPGA
        if (locked) begin
            read_register(16'h8020, value, status);
            $display("pins: FRAMES_CAPTURED %0d", value);
            read_register(16'h8024, value, status);
            $display("pins: FRAMES_STORED %0d", value);
            read_register(16'h8028, value, status);
            $display("pins: FRAMES_READ %0d", value);
            read_register(16'h8018, value, status);
            judge(status == 0 && value[8] && value[5:1] == 0,
                  $sformatf("VIDEO_STATUS 0x%03h, video healthy and no capture error", value));
        end
        checking = 1'b0;

        // Models
        // The USB PLL loses its lock once in the link-loss run, when its input stops
        judge(dut.pll_video.phase_errors + dut.pll_sys.phase_errors + dut.pll_usb.phase_errors == 0 &&
              dut.pll_video.feedback_selects + dut.pll_sys.feedback_selects + dut.pll_usb.feedback_selects == 0 &&
              dut.pll_usb.steps_made[1] == 0,
              $sformatf("PLL dynamic phase ports, %0d errors, %0d selections of CLKOP, %0d and %0d steps made",
                        dut.pll_video.phase_errors + dut.pll_sys.phase_errors + dut.pll_usb.phase_errors,
                        dut.pll_video.feedback_selects + dut.pll_sys.feedback_selects + dut.pll_usb.feedback_selects,
                        dut.pll_video.steps_made[1], dut.pll_sys.steps_made[2]));
        judge(dut.pll_video.errors + dut.pll_sys.errors + dut.pll_usb.errors == 0 &&
              dut.pll_video.lock_losses + dut.pll_sys.lock_losses == 0 && dut.pll_usb.lock_losses == int'(usb_cut),
              $sformatf("PLL models, %0d CLKFB errors, %0d losses of lock",
                        dut.pll_video.errors + dut.pll_sys.errors + dut.pll_usb.errors,
                        dut.pll_video.lock_losses + dut.pll_sys.lock_losses + dut.pll_usb.lock_losses));
        judge(sdram.errors == 0 && sdram.burst_length == 8 && sdram.cas_latency == 3,
              $sformatf("SDRAM protocol, %0d errors, %0d activates, %0d reads, %0d writes, %0d refreshes",
                        sdram.errors, sdram.activates, sdram.reads, sdram.writes, sdram.refreshes));
        judge(sdram.unwritten_reads == 0, $sformatf("%0d SDRAM words read before they were written",
                                                    sdram.unwritten_reads));
        judge(dq_contention == 0, $sformatf("%0d overlaps of FPGA and SDRAM drive on DQ", dq_contention));
        judge(host.errors == 0, $sformatf("FT600 protocol, %0d errors", host.errors));

        // Control outputs
        for (int i = 0; i < CHECKED; i++) begin
            if (check_edges == 0)
                text = $sformatf("%-27s not checked, no clock edge after reset", names[i]);
            else if (unknown_edges[i] == 0)
                text = $sformatf("%-27s known at every edge", names[i]);
            else
                text = $sformatf("%-27s unknown at %0d of %0d edges, first at %0t ps", names[i], unknown_edges[i],
                                 check_edges, first_unknown[i]);
            judge(check_edges > 0 && unknown_edges[i] == 0, text);
        end
        $display("pins: %0d clock edges checked, run ended at %0.1f us", check_edges, $realtime / 1.0e6);
        $display("%0d passed, %0d failed", passes, failures);
        if (failures != 0)
            $fatal(1, "pins: failed");
        $finish;
    end

endmodule

// Transport delay of a bus
module transport_delay #(
    parameter int  WIDTH = 1,
    parameter real DELAY = 0.0
) (
    input  wire [WIDTH-1:0] in,
    output reg  [WIDTH-1:0] out
);
    // Take the value at time 0 late, because it may be set after this block starts waiting
    initial begin
        out = 'z;
        #1 out <= #(DELAY - 1.0) in;
    end
    always @(in) out <= #(DELAY) in;
endmodule

// Period of a clock and lag of its rising edge behind a reference, taken at its eighth edge
module clock_probe (
    input wire clk,
    input wire reference
);
    real period = 0.0;
    real lag = -1.0;
    real reference_rise = -1.0;
    real reference_period = 0.0;
    real first = 0.0;
    int  edges = 0;

    always @(posedge reference) begin
        if (reference_rise >= 0.0)
            reference_period = $realtime - reference_rise;
        reference_rise = $realtime;
    end

    always @(posedge clk) begin
        if (edges == 0)
            first = $realtime;
        else
            period = ($realtime - first) / edges;
        if (edges == 8 && reference_rise >= 0.0) begin
            lag = $realtime - reference_rise;
            if (lag > reference_period - 1.0)
                lag = lag - reference_period;
        end
        edges++;
    end
endmodule

`default_nettype wire
