// Pin-level top

`default_nettype none

module bvm_top #(
    // Output phase offsets in eighths of a VCO period
    parameter int VIDEO_PHASE_STEPS     = 27,
    parameter int SDRAM_PIN_PHASE_STEPS = 20,
    parameter int USB_PHASE_STEPS       = 53
) (
    input  wire logic        osc_clk25,

    input  wire logic        vid_clk,
    input  wire logic [9:0]  vid_y,
    input  wire logic [9:0]  vid_c,
    input  wire logic        vid_lock,
    output logic             vid_rst_n,

    output logic             sdr_clk,
    output logic             sdr_cke,
    output logic             sdr_cs_n,
    output logic             sdr_ras_n,
    output logic             sdr_cas_n,
    output logic             sdr_we_n,
    output logic [1:0]       sdr_ba,
    output logic [12:0]      sdr_a,
    output logic [3:0]       sdr_dqm,
    inout  wire logic [31:0] sdr_dq,

    input  wire logic        usb_clk,
    inout  wire logic [15:0] usb_data,
    inout  wire logic [1:0]  usb_be,
    input  wire logic        usb_txe_n,
    input  wire logic        usb_rxf_n,
    output logic             usb_wr_n,
    output logic             usb_rd_n,
    output logic             usb_oe_n,
    output logic             usb_reset_n,
    input  wire logic        usb_wakeup_n,
    input  wire logic [1:0]  usb_gpio,

    input  wire logic        btn_rst_n,
    output logic [3:0]       led
);

    // The oscillator pin feeds only the system PLL, on its dedicated path. The
    // reset sequencer and clock monitors take a 25 MHz PLL output on a global
    // network, because general clock routing gave them hold violations.
    logic clk_ref;

    logic clk_video;
    logic clk_sdram;
    logic clk_sdram_pin;
    logic clk_core;
    logic clk_usb;
    logic pll_video_lock;
    logic pll_sys_lock;
    logic pll_usb_lock;
    logic video_feedback;
    logic usb_feedback;

    // Run-time phase steps of clk_video and clk_sdram_pin from the phase steppers
    logic [1:0] pll_video_phase_sel;
    logic       pll_video_phase_dir;
    logic       pll_video_phase_step;
    logic [1:0] pll_sys_phase_sel;
    logic       pll_sys_phase_dir;
    logic       pll_sys_phase_step;

    // Video PLL, 148.5 MHz in and out, VCO 594 MHz
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    (* FREQUENCY_PIN_CLKI = "148.5", FREQUENCY_PIN_CLKOP = "148.5", FREQUENCY_PIN_CLKOS = "148.5" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4),
        .CLKOS_CPHASE(1 + VIDEO_PHASE_STEPS / 8), .CLKOS_FPHASE(VIDEO_PHASE_STEPS % 8)
    ) pll_video (
        .CLKI(vid_clk), .CLKFB(video_feedback),
        .CLKOP(video_feedback), .CLKOS(clk_video), .CLKOS2(), .CLKOS3(),
        .LOCK(pll_video_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(),
        .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL0(pll_video_phase_sel[0]), .PHASESEL1(pll_video_phase_sel[1]),
        .PHASEDIR(pll_video_phase_dir), .PHASESTEP(pll_video_phase_step), .PHASELOADREG(1'b1),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    // System PLL, 25 MHz in, VCO 800 MHz
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "50" *)
    (* FREQUENCY_PIN_CLKOS = "133.333333", FREQUENCY_PIN_CLKOS2 = "133.333333", FREQUENCY_PIN_CLKOS3 = "25" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(16), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6),
        .CLKOS2_CPHASE(7 + SDRAM_PIN_PHASE_STEPS / 8), .CLKOS2_FPHASE(SDRAM_PIN_PHASE_STEPS % 8),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(32), .CLKOS3_CPHASE(7), .CLKOS3_FPHASE(0)
    ) pll_sys (
        .CLKI(osc_clk25), .CLKFB(clk_core),
        .CLKOP(clk_core), .CLKOS(clk_sdram), .CLKOS2(clk_sdram_pin), .CLKOS3(clk_ref),
        .LOCK(pll_sys_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(),
        .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL0(pll_sys_phase_sel[0]), .PHASESEL1(pll_sys_phase_sel[1]),
        .PHASEDIR(pll_sys_phase_dir), .PHASESTEP(pll_sys_phase_step), .PHASELOADREG(1'b1),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    // USB PLL, 100 MHz in and out, VCO 800 MHz
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    (* FREQUENCY_PIN_CLKI = "100", FREQUENCY_PIN_CLKOP = "100", FREQUENCY_PIN_CLKOS = "100" *)
    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8),
        .CLKOS_CPHASE(3 + USB_PHASE_STEPS / 8), .CLKOS_FPHASE(USB_PHASE_STEPS % 8)
    ) pll_usb (
        .CLKI(usb_clk), .CLKFB(usb_feedback),
        .CLKOP(usb_feedback), .CLKOS(clk_usb), .CLKOS2(), .CLKOS3(),
        .LOCK(pll_usb_lock), .INTLOCK(), .REFCLK(), .CLKINTFB(),
        .RST(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    // Buffer the FT600 clock for its monitor on a global network of its own, so
    // that the pin net drives only the USB PLL and this buffer
    logic usb_clk_monitor;

    DCCA usb_clk_buffer (.CLKI(usb_clk), .CE(1'b1), .CLKO(usb_clk_monitor));

    // Forward the SDRAM clock through an output DDR cell
    ODDRX1F sdr_clk_ddr (
        .SCLK(clk_sdram_pin), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdr_clk)
    );

    // Split the bidirectional buses
    logic [31:0] sdr_dq_o, sdr_dq_oe, sdr_dq_i;
    logic [15:0] usb_data_o, usb_data_oe, usb_data_i;
    logic [1:0]  usb_be_o, usb_be_oe, usb_be_i;

    for (genvar i = 0; i < 32; i++) begin : g_sdr_dq
        BB pad (.I(sdr_dq_o[i]), .T(~sdr_dq_oe[i]), .O(sdr_dq_i[i]), .B(sdr_dq[i]));
    end

    for (genvar i = 0; i < 16; i++) begin : g_usb_data
        BB pad (.I(usb_data_o[i]), .T(~usb_data_oe[i]), .O(usb_data_i[i]), .B(usb_data[i]));
    end

    for (genvar i = 0; i < 2; i++) begin : g_usb_be
        BB pad (.I(usb_be_o[i]), .T(~usb_be_oe[i]), .O(usb_be_i[i]), .B(usb_be[i]));
    end

    bvm_fpga u_fpga (
        .clk_ref        (clk_ref),
        .clk_video      (clk_video),
        .clk_sdram      (clk_sdram),
        .clk_core       (clk_core),
        .clk_usb        (clk_usb),
        .usb_clk        (usb_clk_monitor),
        .pll_video_lock (pll_video_lock),
        .pll_sys_lock   (pll_sys_lock),
        .pll_usb_lock   (pll_usb_lock),

        .pll_video_phase_sel  (pll_video_phase_sel),
        .pll_video_phase_dir  (pll_video_phase_dir),
        .pll_video_phase_step (pll_video_phase_step),
        .pll_sys_phase_sel    (pll_sys_phase_sel),
        .pll_sys_phase_dir    (pll_sys_phase_dir),
        .pll_sys_phase_step   (pll_sys_phase_step),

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

        .usb_data_o     (usb_data_o),
        .usb_data_oe    (usb_data_oe),
        .usb_data_i     (usb_data_i),
        .usb_be_o       (usb_be_o),
        .usb_be_oe      (usb_be_oe),
        .usb_be_i       (usb_be_i),
        .usb_txe_n      (usb_txe_n),
        .usb_rxf_n      (usb_rxf_n),
        .usb_wr_n       (usb_wr_n),
        .usb_rd_n       (usb_rd_n),
        .usb_oe_n       (usb_oe_n),
        .usb_reset_n    (usb_reset_n),
        .usb_wakeup_n   (usb_wakeup_n),
        .usb_gpio       (usb_gpio),

        .btn_rst_n      (btn_rst_n),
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

endmodule

`default_nettype wire
