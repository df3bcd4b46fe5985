`verilator_config

// The bridge ignores BE on received words, because every command word is a whole 16-bit word
lint_off -rule UNUSEDSIGNAL -file "*rtl/fpga/usb/bvm_usb_bridge.sv" -match "*usb_be_i*"

// WAKEUP# and GPIO are not used by the 245 mode bridge
lint_off -rule UNUSEDSIGNAL -file "*rtl/fpga/usb/bvm_usb_bridge.sv" -match "*usb_wakeup_n*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fpga/usb/bvm_usb_bridge.sv" -match "*usb_gpio*"

// Records are framed by the length in their header, so the end flag is not needed
lint_off -rule UNUSEDSIGNAL -file "*rtl/fpga/usb/bvm_usb_bridge.sv" -match "*fifo_eor*"

// rst_usb comes from bvm_reset_sync (asynchronous assert, synchronous release).
// bvm_sync takes it asynchronously and the pin registers synchronously, and both are safe.
lint_off -rule SYNCASYNCNET -file "*rtl/fpga/usb/bvm_usb_bridge.sv" -match "*rst_usb*"
