// Four-state check of bvm_fpga after reset

`default_nettype none

module fourstate_tb;

    // Delays are in picoseconds; no file of the design sets a time unit
    localparam int REF_HALF = 20000;
    localparam int VIDEO_HALF = 3367;
    localparam int SDRAM_HALF = 3750;
    localparam int CORE_HALF = 10000;
    localparam int USB_HALF = 5000;

    localparam int RESET_HOLD_PS = 2000000;
    localparam int SETTLE_PS = 1000000;
    localparam int RUN_PS = 120000000;

    // Video timing of a small progressive frame
    localparam int LINE_TOTAL = 276;
    localparam int ACTIVE_WIDTH = 240;
    localparam int FRAME_LINES = 252;
    localparam int ACTIVE_TOP = 6;
    localparam int ACTIVE_HEIGHT = 240;

    logic clk_ref = 1'b0;
    logic clk_video = 1'b0;
    logic clk_sdram = 1'b0;
    logic clk_core = 1'b0;
    logic clk_usb = 1'b0;

    logic pll_video_lock = 1'b0;
    logic pll_sys_lock = 1'b0;
    logic pll_usb_lock = 1'b0;
    logic btn_rst_n = 1'b0;

    logic [9:0]  vid_y = 10'h040;
    logic [9:0]  vid_c = 10'h200;
    logic        vid_lock = 1'b1;
    wire         vid_rst_n;

    wire         sdr_cke;
    wire         sdr_cs_n;
    wire         sdr_ras_n;
    wire         sdr_cas_n;
    wire         sdr_we_n;
    wire  [1:0]  sdr_ba;
    wire  [12:0] sdr_a;
    wire  [3:0]  sdr_dqm;
    wire  [31:0] sdr_dq_o;
    wire  [31:0] sdr_dq_oe;
    logic [31:0] sdr_dq_i = '0;

    logic [15:0] usb_data_i = '0;
    wire  [15:0] usb_data_o;
    wire  [15:0] usb_data_oe;
    logic [1:0]  usb_be_i = 2'b11;
    wire  [1:0]  usb_be_o;
    wire  [1:0]  usb_be_oe;
    logic        usb_txe_n = 1'b1;
    logic        usb_rxf_n = 1'b1;
    wire         usb_wr_n;
    wire         usb_rd_n;
    wire         usb_oe_n;
    wire         usb_reset_n;
    wire  [3:0]  led;

    bvm_fpga #(
        .SDRAM_INIT_CYCLES (200),
        .VIDEO_HOLD_CYCLES (250),
        .USB_HOLD_CYCLES   (250),
        .RESET_HOLD_CYCLES (16)
    ) dut (
        .clk_ref        (clk_ref),
        .clk_video      (clk_video),
        .clk_sdram      (clk_sdram),
        .clk_core       (clk_core),
        .clk_usb        (clk_usb),
        .usb_clk        (clk_usb),
        .pll_video_lock (pll_video_lock),
        .pll_sys_lock   (pll_sys_lock),
        .pll_usb_lock   (pll_usb_lock),
        .btn_rst_n      (btn_rst_n),
        .vid_y          (vid_y),
        .vid_c          (vid_c),
        .vid_lock       (vid_lock),
        .vid_rst_n      (vid_rst_n),
        .sdr_cke        (sdr_cke),
        .sdr_cs_n       (sdr_cs_n),
        .sdr_ras_n      (sdr_ras_n),
        .sdr_cas_n      (sdr_cas_n),
        .sdr_we_n       (sdr_we_n),
        .sdr_ba         (sdr_ba),
        .sdr_a          (sdr_a),
        .sdr_dqm        (sdr_dqm),
        .sdr_dq_o       (sdr_dq_o),
        .sdr_dq_oe      (sdr_dq_oe),
        .sdr_dq_i       (sdr_dq_i),
        .usb_data_i     (usb_data_i),
        .usb_data_o     (usb_data_o),
        .usb_data_oe    (usb_data_oe),
        .usb_be_i       (usb_be_i),
        .usb_be_o       (usb_be_o),
        .usb_be_oe      (usb_be_oe),
        .usb_txe_n      (usb_txe_n),
        .usb_rxf_n      (usb_rxf_n),
        .usb_wr_n       (usb_wr_n),
        .usb_rd_n       (usb_rd_n),
        .usb_oe_n       (usb_oe_n),
        .usb_reset_n    (usb_reset_n),
        .usb_wakeup_n   (1'b1),
        .usb_gpio       (2'b11),
        .led            (led),
        .mon_pix_valid  (),
        .mon_pix_ready  (),
        .mon_pix_code   (),
        .mon_pix_sof    (),
        .mon_pix_eol    (),
        .mon_pix_abort  (),
        .mon_pix_tag    (),
        .mon_block_rst  ()
    );

    // Clocks, with staggered first edges
    initial begin #1300 forever #VIDEO_HALF clk_video = !clk_video; end
    initial begin #2900 forever #SDRAM_HALF clk_sdram = !clk_sdram; end
    initial begin #5100 forever #CORE_HALF clk_core = !clk_core; end
    initial begin #7700 forever #USB_HALF clk_usb = !clk_usb; end
    initial begin #11000 forever #REF_HALF clk_ref = !clk_ref; end

    // Signals under check
    localparam int CHECKED = 17;
    wire [CHECKED-1:0] known;
    string names [CHECKED] = '{"sdr_cs_n", "sdr_ras_n", "sdr_cas_n", "sdr_we_n", "sdr_cke", "sdr_dq_oe",
                               "usb_wr_n", "usb_rd_n", "usb_oe_n", "usb_data_oe", "usb_be_oe", "usb_reset_n",
                               "vid_rst_n", "led", "pix_ready", "res_valid", "pready"};

    assign known[0]  = !$isunknown(sdr_cs_n);
    assign known[1]  = !$isunknown(sdr_ras_n);
    assign known[2]  = !$isunknown(sdr_cas_n);
    assign known[3]  = !$isunknown(sdr_we_n);
    assign known[4]  = !$isunknown(sdr_cke);
    assign known[5]  = !$isunknown(sdr_dq_oe);
    assign known[6]  = !$isunknown(usb_wr_n);
    assign known[7]  = !$isunknown(usb_rd_n);
    assign known[8]  = !$isunknown(usb_oe_n);
    assign known[9]  = !$isunknown(usb_data_oe);
    assign known[10] = !$isunknown(usb_be_oe);
    assign known[11] = !$isunknown(usb_reset_n);
    assign known[12] = !$isunknown(vid_rst_n);
    assign known[13] = !$isunknown(led);
    assign known[14] = !$isunknown(dut.u_block.pix_ready);
    assign known[15] = !$isunknown(dut.u_block.res_valid);
    assign known[16] = !$isunknown(dut.u_block.pready);

    // Check at every rising clock edge once the design has settled
    logic checking = 1'b0;
    int unsigned edges = 0;
    int unsigned unknown_edges [CHECKED];
    longint last_unknown [CHECKED];
    longint first_failure [CHECKED];

    initial begin
        for (int i = 0; i < CHECKED; i++) begin
            unknown_edges[i] = 0;
            last_unknown[i] = -1;
            first_failure[i] = -1;
        end
    end

    always @(posedge clk_ref or posedge clk_video or posedge clk_sdram or posedge clk_core or posedge clk_usb) begin
        for (int i = 0; i < CHECKED; i++) begin
            if (!known[i]) begin
                last_unknown[i] = $time;
                if (checking) begin
                    if (unknown_edges[i] == 0) begin
                        first_failure[i] = $time;
                        $display("fourstate: FAIL %s is unknown at %0t ps", names[i], $time);
                    end
                    unknown_edges[i]++;
                end
            end
        end
        if (checking)
            edges++;
    end

    // Video source with timing reference codes and a luma ramp
    function automatic logic [9:0] xyz(input logic v, input logic h);
        return {1'b1, 1'b0, v, h, v ^ h, h, v, v ^ h, 2'b00};
    endfunction

    int video_column = 0;
    int video_line = 0;

    always @(posedge clk_video) begin
        logic vblank;
        logic timing;
        logic [9:0] code;
        int sav;

        vblank = video_line < ACTIVE_TOP || video_line >= ACTIVE_TOP + ACTIVE_HEIGHT;
        sav = LINE_TOTAL - ACTIVE_WIDTH - 4;
        timing = 1'b1;
        if (video_column == 0 || video_column == sav)
            code = 10'h3FF;
        else if (video_column == 3)
            code = xyz(vblank, 1'b1);
        else if (video_column == sav + 3)
            code = xyz(vblank, 1'b0);
        else if (video_column < 3 || (video_column > sav && video_column < sav + 3))
            code = 10'h000;
        else
            timing = 1'b0;

        if (timing) begin
            vid_y <= code;
            vid_c <= code;
        end else if (video_column >= sav + 4 && !vblank) begin
            vid_y <= 10'(64 + (video_column + video_line) % 900);
            vid_c <= 10'h200;
        end else begin
            vid_y <= 10'h040;
            vid_c <= 10'h200;
        end

        if (video_column == LINE_TOTAL - 1) begin
            video_column <= 0;
            video_line <= video_line == FRAME_LINES - 1 ? 0 : video_line + 1;
        end else begin
            video_column <= video_column + 1;
        end
    end

    // SDRAM data bus with known values
    always @(posedge clk_sdram)
        sdr_dq_i <= {sdr_dq_i[30:0], sdr_dq_i[31] ^ sdr_dq_i[21] ^ sdr_dq_i[1] ^ sdr_dq_i[0] ^ 1'b1};

    // FT600 host sending a few register reads
    logic [15:0] to_device [$];
    logic [15:0] from_device [$];
    logic        oe_n_last = 1'b1;
    logic        plant_rxf = 1'b0;

    always @(posedge clk_usb) begin
        if (!usb_wr_n && !usb_txe_n)
            from_device.push_back(usb_data_o);
        if (!usb_rd_n && !usb_rxf_n && to_device.size() != 0)
            void'(to_device.pop_front());
        oe_n_last <= usb_oe_n;
        #1;
        usb_txe_n <= 1'b0;
        usb_rxf_n <= plant_rxf ? 1'bx : to_device.size() == 0;
        usb_data_i <= to_device.size() != 0 ? to_device[0] : 16'h0000;
    end

    function automatic int unknown_words();
        int count = 0;
        foreach (from_device[i])
            if ($isunknown(from_device[i]))
                count++;
        return count;
    endfunction

    // CRC-16 of Host protocol, Result frames: 0x1021, preset 0xFFFF, words MSB first
    function automatic logic [15:0] crc16(input logic [15:0] words [], input int count);
        logic [15:0] crc;
        crc = 16'hFFFF;
        for (int w = 0; w < count; w++) begin
            crc = crc ^ words[w];
            for (int b = 0; b < 16; b++)
                crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
        end
        return crc;
    endfunction

    // Queue a REG_READ of version 2, with its check word
    task automatic send_read(input logic [7:0] tag, input logic [15:0] address);
        logic [15:0] words [];
        words = new[2];
        words[0] = {4'd1, 4'd0, tag};
        words[1] = address;
        to_device.push_back(words[0]);
        to_device.push_back(words[1]);
        to_device.push_back(crc16(words, 2));
    endtask

    // Each response of four words ends in the CRC-16 of its first three
    function automatic bit responses_checked();
        logic [15:0] words [];
        words = new[3];
        for (int r = 0; r < 3; r++) begin
            for (int w = 0; w < 3; w++)
                words[w] = from_device[4 * r + w];
            if (crc16(words, 3) != from_device[4 * r + 3])
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // Bring-up and run
    int unsigned failures = 0;
    int unsigned passes = 0;

    initial begin
        string plant;

        if (!$value$plusargs("plant=%s", plant))
            plant = "";
        $display("fourstate: board reset held for %0d ns", RESET_HOLD_PS / 1000);

        #(RESET_HOLD_PS / 2);
        pll_sys_lock = 1'b1;
        pll_usb_lock = 1'b1;
        pll_video_lock = 1'b1;
        #(RESET_HOLD_PS / 2);
        btn_rst_n = 1'b1;
        $display("fourstate: board reset released at %0t ps, checking from %0t ps", $time, $time + SETTLE_PS);
        #SETTLE_PS;
        checking = 1'b1;

        // Read BLOCK_ID, FPGA_ID and the block STATUS once the domains are up
        #(40000000);
        $display("fourstate: host reads BLOCK_ID, FPGA_ID and STATUS at %0t ps", $time);
        send_read(8'h01, 16'h0000);
        send_read(8'h02, 16'h8000);
        send_read(8'h03, 16'h0010);
        if (plant == "rxf") begin
            $display("fourstate: planted fault, RXF# unknown from now on");
            plant_rxf = 1'b1;
        end

        #(RUN_PS - 40000000);
        checking = 1'b0;

        // Report each signal
        for (int i = 0; i < CHECKED; i++) begin
            if (unknown_edges[i] != 0) begin
                $display("fourstate: FAIL %-12s unknown at %0d of %0d edges, first at %0t ps", names[i],
                         unknown_edges[i], edges, first_failure[i]);
                failures++;
            end else begin
                if (last_unknown[i] < 0)
                    $display("fourstate: pass %-12s never unknown", names[i]);
                else
                    $display("fourstate: pass %-12s last unknown at %0t ps", names[i], last_unknown[i]);
                passes++;
            end
        end

        // Expect three whole responses with known data and good check words
        if (from_device.size() != 12) begin
            $display("fourstate: FAIL host received %0d words, expected 12", from_device.size());
            failures++;
        end else if (unknown_words() != 0 || from_device[1] != 16'h4D01 || from_device[2] != 16'h4256 ||
                     from_device[5] != 16'h4D46 || from_device[6] != 16'h4256 || !responses_checked()) begin
            $display("fourstate: FAIL register reads returned %h %h %h %h, %h %h %h %h, %h %h %h %h",
                     from_device[0], from_device[1], from_device[2], from_device[3], from_device[4],
                     from_device[5], from_device[6], from_device[7], from_device[8], from_device[9],
                     from_device[10], from_device[11]);
            failures++;
        end else begin
            $display("fourstate: pass register reads, BLOCK_ID %h%h, FPGA_ID %h%h, STATUS %h%h",
                     from_device[2], from_device[1], from_device[6], from_device[5], from_device[10], from_device[9]);
            passes++;
        end

        $display("fourstate: %0d clock edges checked over %0d us", edges, (RUN_PS - SETTLE_PS) / 1000000);
        $display("%0d passed, %0d failed", passes, failures);
        if (failures != 0)
            $fatal(1, "fourstate: unknown control outputs after reset");
        $finish;
    end

endmodule

`default_nettype wire
