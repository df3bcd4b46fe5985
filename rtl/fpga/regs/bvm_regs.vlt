`verilator_config

// The decoder looks only at the window bits and the byte lanes of the address
lint_off -rule UNUSEDSIGNAL -file "*rtl/fpga/regs/bvm_apb_decoder.sv" -match "*paddr*"

// rst_core comes from bvm_reset_sync, so the asynchronous use in bvm_sync and the
// synchronous use in the master are both safe
lint_off -rule SYNCASYNCNET -file "*rtl/fpga/regs/bvm_apb_master.sv" -match "*rst_core*"

// The table keeps its own valid flags, so the valid bit and zero field of crc_info are not stored
lint_off -rule UNUSEDSIGNAL -file "*rtl/fpga/regs/bvm_fpga_regs.sv" -match "*'crc_info'[23:21]*"

// HOLD_INFO keeps only the hold number, slot and frame number of scored_info
lint_off -rule UNUSEDSIGNAL -file "*rtl/fpga/regs/bvm_fpga_regs.sv" -match "*'scored_info'[31:23]*"
