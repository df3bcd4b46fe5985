`verilator_config

// The PLLs use only CLKOP, CLKOS and LOCK, and the pin level drops the testbench monitor outputs
lint_off -rule PINCONNECTEMPTY -file "*rtl/fpga/bvm_top.sv" -match "*'CLKOS2'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/fpga/bvm_top.sv" -match "*'CLKOS3'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/fpga/bvm_top.sv" -match "*'INTLOCK'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/fpga/bvm_top.sv" -match "*'REFCLK'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/fpga/bvm_top.sv" -match "*'CLKINTFB'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/fpga/bvm_top.sv" -match "*'mon_*"

// The primitive declarations are black boxes, several to a file
lint_off -rule DECLFILENAME -file "*flow/ecp5_prims.sv"
lint_off -rule UNUSEDSIGNAL -file "*flow/ecp5_prims.sv"
lint_off -rule UNUSEDPARAM -file "*flow/ecp5_prims.sv"
lint_off -rule UNDRIVEN -file "*flow/ecp5_prims.sv"
