`verilator_config

// The primitive declarations are empty black boxes for read_slang, so their
// ports and parameters are unused and their outputs undriven by design.
lint_off -rule UNUSEDSIGNAL -file "*flow/ecp5_prims.sv"
lint_off -rule UNUSEDPARAM -file "*flow/ecp5_prims.sv"
lint_off -rule UNDRIVEN -file "*flow/ecp5_prims.sv"
lint_off -rule DECLFILENAME -file "*flow/ecp5_prims.sv"

// bvm_top leaves the spare PLL outputs and the bvm_fpga monitor ports open.
lint_off -rule PINCONNECTEMPTY -file "*rtl/fpga/bvm_top.sv"
