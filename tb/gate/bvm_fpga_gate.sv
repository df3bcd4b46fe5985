// Gate-level bvm_fpga for the top-level testbench

`default_nettype none

module bvm_fpga (
    input  wire logic        clk_ref,
    input  wire logic        clk_video,
    input  wire logic        clk_sdram,
    input  wire logic        clk_core,
    input  wire logic        clk_usb,
    input  wire logic        usb_clk,
    input  wire logic        pll_video_lock,
    input  wire logic        pll_sys_lock,
    input  wire logic        pll_usb_lock,
    input  wire logic        btn_rst_n,

    output logic      [1:0]  pll_video_phase_sel,
    output logic             pll_video_phase_dir,
    output logic             pll_video_phase_step,
    output logic      [1:0]  pll_sys_phase_sel,
    output logic             pll_sys_phase_dir,
    output logic             pll_sys_phase_step,

    input  wire logic [9:0]  vid_y,
    input  wire logic [9:0]  vid_c,
    input  wire logic        vid_lock,
    output logic             vid_rst_n,

    output logic             sdr_cke,
    output logic             sdr_cs_n,
    output logic             sdr_ras_n,
    output logic             sdr_cas_n,
    output logic             sdr_we_n,
    output logic [1:0]       sdr_ba,
    output logic [12:0]      sdr_a,
    output logic [3:0]       sdr_dqm,
    output logic [31:0]      sdr_dq_o,
    output logic [31:0]      sdr_dq_oe,
    input  wire logic [31:0] sdr_dq_i,

    input  wire logic [15:0] usb_data_i,
    output logic [15:0]      usb_data_o,
    output logic [15:0]      usb_data_oe,
    input  wire logic [1:0]  usb_be_i,
    output logic [1:0]       usb_be_o,
    output logic [1:0]       usb_be_oe,
    input  wire logic        usb_txe_n,
    input  wire logic        usb_rxf_n,
    output logic             usb_wr_n,
    output logic             usb_rd_n,
    output logic             usb_oe_n,
    output logic             usb_reset_n,
    input  wire logic        usb_wakeup_n,
    input  wire logic [1:0]  usb_gpio,

    output logic [3:0]       led,

    output logic             mon_pix_valid,
    output logic             mon_pix_ready,
    output logic [9:0]       mon_pix_code,
    output logic             mon_pix_sof,
    output logic             mon_pix_eol,
    output logic             mon_pix_abort,
    output logic [15:0]      mon_pix_tag,
    output logic             mon_block_rst
);

    bvm_fpga_netlist netlist (.*);

    // Present the block port nets of the flat netlist under the block's own
    // module and port names, where the testbench looks for them
    bvm_block u_block (
        .rst       (netlist.rst_core),
        .psel      (netlist.block_psel),
        .penable   (netlist.penable),
        .pready    (netlist.block_pready),
        .pix_tag   (netlist.pix_tag),
        .res_valid (netlist.res_valid),
        .res_ready (netlist.res_ready),
        .res_sor   (netlist.res_sor),
        .res_eor   (netlist.res_eor),
        .res_data  (netlist.res_data),
        .res_space (netlist.res_space)
    );

endmodule

module bvm_block (
    input wire logic        rst,
    input wire logic        psel,
    input wire logic        penable,
    input wire logic        pready,
    input wire logic [15:0] pix_tag,
    input wire logic        res_valid,
    input wire logic        res_ready,
    input wire logic        res_sor,
    input wire logic        res_eor,
    input wire logic [31:0] res_data,
    input wire logic [12:0] res_space
);
endmodule

`default_nettype wire
