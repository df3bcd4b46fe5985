// ECP5 primitive declarations for read_slang

// Declare only the ports and parameters the RTL uses. synth_ecp5 replaces
// these black boxes with its own cell library when it runs.

(* blackbox *)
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
    input  CLKI, CLKFB, RST, STDBY, PLLWAKESYNC,
    input  PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule

(* blackbox *)
module ODDRX1F (input D0, input D1, input SCLK, input RST, output Q);
endmodule

(* blackbox *)
module DCCA (input CLKI, input CE, output CLKO);
endmodule

(* blackbox *)
module OFS1P3IX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input CD, output Q);
endmodule

(* blackbox *)
module OFS1P3JX #(parameter GSR = "ENABLED") (input D, input SP, input SCLK, input PD, output Q);
endmodule

(* blackbox *)
module TRELLIS_FF #(
    parameter GSR    = "ENABLED",
    parameter CEMUX  = "1",
    parameter CLKMUX = "CLK",
    parameter LSRMUX = "LSR",
    parameter SRMODE = "LSR_OVER_CE",
    parameter REGSET = "RESET"
) (input CLK, input LSR, input CE, input DI, input M, output Q);
endmodule
