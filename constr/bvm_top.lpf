# bvm_top pin and clock constraints

# Reference oscillator and system PLL (clk_ref, clk_sdram, clk_sdram_pin, clk_core)
FREQUENCY PORT "osc_clk25" 25 MHZ;
FREQUENCY NET "clk_ref" 25 MHZ;
FREQUENCY NET "clk_sdram" 133.333333 MHZ;
FREQUENCY NET "clk_sdram_pin" 133.333333 MHZ;
FREQUENCY NET "clk_core" 50 MHZ;
LOCATE COMP "osc_clk25" SITE "AD32";
IOBUF PORT "osc_clk25" IO_TYPE=LVCMOS33;

# Video receiver, bank 6 at 1.8 V (clk_video)
FREQUENCY PORT "vid_clk" 148.5 MHZ;
FREQUENCY NET "clk_video" 148.5 MHZ;
LOCATE COMP "vid_clk" SITE "AD1";
LOCATE COMP "vid_y[0]" SITE "AB3";
LOCATE COMP "vid_y[1]" SITE "AB4";
LOCATE COMP "vid_y[2]" SITE "AC5";
LOCATE COMP "vid_y[3]" SITE "AD4";
LOCATE COMP "vid_y[4]" SITE "W2";
LOCATE COMP "vid_y[5]" SITE "Y1";
LOCATE COMP "vid_y[6]" SITE "AD3";
LOCATE COMP "vid_y[7]" SITE "AE3";
LOCATE COMP "vid_y[8]" SITE "AC3";
LOCATE COMP "vid_y[9]" SITE "AB2";
LOCATE COMP "vid_c[0]" SITE "Y7";
LOCATE COMP "vid_c[1]" SITE "Y6";
LOCATE COMP "vid_c[2]" SITE "Y5";
LOCATE COMP "vid_c[3]" SITE "W5";
LOCATE COMP "vid_c[4]" SITE "Y4";
LOCATE COMP "vid_c[5]" SITE "W4";
LOCATE COMP "vid_c[6]" SITE "AB7";
LOCATE COMP "vid_c[7]" SITE "AC6";
LOCATE COMP "vid_c[8]" SITE "AB5";
LOCATE COMP "vid_c[9]" SITE "AB6";
LOCATE COMP "vid_lock" SITE "AC7";
LOCATE COMP "vid_rst_n" SITE "AD7";
IOBUF PORT "vid_clk" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_y[0]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_y[1]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_y[2]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_y[3]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_y[4]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_y[5]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_y[6]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_y[7]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_y[8]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_y[9]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_c[0]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_c[1]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_c[2]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_c[3]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_c[4]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_c[5]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_c[6]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_c[7]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_c[8]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_c[9]" IO_TYPE=LVCMOS18;
IOBUF PORT "vid_lock" IO_TYPE=LVCMOS18 PULLMODE=DOWN;
IOBUF PORT "vid_rst_n" IO_TYPE=LVCMOS18 SLEWRATE=SLOW;

# SDRAM, bank 3 (clk_sdram, clk_sdram_pin)
LOCATE COMP "sdr_clk" SITE "AB31";
LOCATE COMP "sdr_cke" SITE "AC31";
LOCATE COMP "sdr_cs_n" SITE "AE31";
LOCATE COMP "sdr_ras_n" SITE "AB32";
LOCATE COMP "sdr_cas_n" SITE "AC32";
LOCATE COMP "sdr_we_n" SITE "AB27";
LOCATE COMP "sdr_ba[0]" SITE "AC26";
LOCATE COMP "sdr_ba[1]" SITE "AD26";
LOCATE COMP "sdr_a[0]" SITE "AD27";
LOCATE COMP "sdr_a[1]" SITE "AE27";
LOCATE COMP "sdr_a[2]" SITE "AE28";
LOCATE COMP "sdr_a[3]" SITE "AE29";
LOCATE COMP "sdr_a[4]" SITE "T31";
LOCATE COMP "sdr_a[5]" SITE "W30";
LOCATE COMP "sdr_a[6]" SITE "Y30";
LOCATE COMP "sdr_a[7]" SITE "T32";
LOCATE COMP "sdr_a[8]" SITE "U32";
LOCATE COMP "sdr_a[9]" SITE "V32";
LOCATE COMP "sdr_a[10]" SITE "W32";
LOCATE COMP "sdr_a[11]" SITE "T28";
LOCATE COMP "sdr_a[12]" SITE "T29";
LOCATE COMP "sdr_dqm[0]" SITE "R29";
LOCATE COMP "sdr_dqm[1]" SITE "R32";
LOCATE COMP "sdr_dqm[2]" SITE "AB28";
LOCATE COMP "sdr_dqm[3]" SITE "AC30";
LOCATE COMP "sdr_dq[0]" SITE "P28";
LOCATE COMP "sdr_dq[1]" SITE "P29";
LOCATE COMP "sdr_dq[2]" SITE "R26";
LOCATE COMP "sdr_dq[3]" SITE "T26";
LOCATE COMP "sdr_dq[4]" SITE "R27";
LOCATE COMP "sdr_dq[5]" SITE "T27";
LOCATE COMP "sdr_dq[6]" SITE "U27";
LOCATE COMP "sdr_dq[7]" SITE "U26";
LOCATE COMP "sdr_dq[8]" SITE "P31";
LOCATE COMP "sdr_dq[9]" SITE "P30";
LOCATE COMP "sdr_dq[10]" SITE "R30";
LOCATE COMP "sdr_dq[11]" SITE "T30";
LOCATE COMP "sdr_dq[12]" SITE "N32";
LOCATE COMP "sdr_dq[13]" SITE "P32";
LOCATE COMP "sdr_dq[14]" SITE "U31";
LOCATE COMP "sdr_dq[15]" SITE "U30";
LOCATE COMP "sdr_dq[16]" SITE "Y26";
LOCATE COMP "sdr_dq[17]" SITE "Y27";
LOCATE COMP "sdr_dq[18]" SITE "Y28";
LOCATE COMP "sdr_dq[19]" SITE "W28";
LOCATE COMP "sdr_dq[20]" SITE "Y29";
LOCATE COMP "sdr_dq[21]" SITE "W29";
LOCATE COMP "sdr_dq[22]" SITE "AB26";
LOCATE COMP "sdr_dq[23]" SITE "AC27";
LOCATE COMP "sdr_dq[24]" SITE "AB30";
LOCATE COMP "sdr_dq[25]" SITE "AB29";
LOCATE COMP "sdr_dq[26]" SITE "AC28";
LOCATE COMP "sdr_dq[27]" SITE "AD29";
LOCATE COMP "sdr_dq[28]" SITE "W31";
LOCATE COMP "sdr_dq[29]" SITE "Y32";
LOCATE COMP "sdr_dq[30]" SITE "AD30";
LOCATE COMP "sdr_dq[31]" SITE "AE30";
IOBUF PORT "sdr_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdr_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# FT600 bridge, bank 2 (clk_usb)
FREQUENCY PORT "usb_clk" 100 MHZ;
FREQUENCY NET "clk_usb" 100 MHZ;
FREQUENCY NET "usb_clk_monitor" 100 MHZ;
LOCATE COMP "usb_clk" SITE "C28";
LOCATE COMP "usb_data[0]" SITE "C29";
LOCATE COMP "usb_data[1]" SITE "C30";
LOCATE COMP "usb_data[2]" SITE "D29";
LOCATE COMP "usb_data[3]" SITE "E29";
LOCATE COMP "usb_data[4]" SITE "F29";
LOCATE COMP "usb_data[5]" SITE "F28";
LOCATE COMP "usb_data[6]" SITE "B32";
LOCATE COMP "usb_data[7]" SITE "C31";
LOCATE COMP "usb_data[8]" SITE "D30";
LOCATE COMP "usb_data[9]" SITE "D31";
LOCATE COMP "usb_data[10]" SITE "F30";
LOCATE COMP "usb_data[11]" SITE "E30";
LOCATE COMP "usb_data[12]" SITE "C32";
LOCATE COMP "usb_data[13]" SITE "D32";
LOCATE COMP "usb_data[14]" SITE "F31";
LOCATE COMP "usb_data[15]" SITE "E32";
LOCATE COMP "usb_be[0]" SITE "F32";
LOCATE COMP "usb_be[1]" SITE "H32";
LOCATE COMP "usb_txe_n" SITE "H31";
LOCATE COMP "usb_rxf_n" SITE "H30";
LOCATE COMP "usb_wr_n" SITE "J30";
LOCATE COMP "usb_rd_n" SITE "K30";
LOCATE COMP "usb_oe_n" SITE "K31";
LOCATE COMP "usb_reset_n" SITE "J32";
LOCATE COMP "usb_wakeup_n" SITE "K32";
LOCATE COMP "usb_gpio[0]" SITE "L32";
LOCATE COMP "usb_gpio[1]" SITE "L31";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_data[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_be[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_be[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "usb_reset_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "usb_wakeup_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "usb_gpio[0]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "usb_gpio[1]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;

# Board reset and LEDs, bank 0 (asynchronous)
LOCATE COMP "btn_rst_n" SITE "A2";
LOCATE COMP "led[0]" SITE "A3";
LOCATE COMP "led[1]" SITE "A4";
LOCATE COMP "led[2]" SITE "A5";
LOCATE COMP "led[3]" SITE "D7";
IOBUF PORT "btn_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
