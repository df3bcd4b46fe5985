`verilator_config
// Unused outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/fpga/bvm_fpga.sv"
// Capture checks the active line count only, so the total line count is not used
lint_off -rule UNUSEDSIGNAL -file "*rtl/fpga/bvm_fpga.sv" -match "*frame_lines_core*"
// Domain resets are asynchronous in the fabric and synchronous in the I/O register cells
lint_off -rule SYNCASYNCNET -file "*rtl/fpga/bvm_fpga.sv"
