`verilator_config

// The bridge ignores BE on received words, because every command word is a whole 16-bit word
lint_off -rule UNUSEDSIGNAL -file "*rtl/fpga/usb/bvm_usb_bridge.sv" -match "*usb_be_i*"

// WAKEUP# and GPIO are not used by the 245 mode bridge
lint_off -rule UNUSEDSIGNAL -file "*rtl/fpga/usb/bvm_usb_bridge.sv" -match "*usb_wakeup_n*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fpga/usb/bvm_usb_bridge.sv" -match "*usb_gpio*"

// No transmit word is marked, so the pin engine's first-word confirmation is not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/fpga/usb/bvm_usb_bridge.sv" -match "*tx_first_taken*"

// rst_usb comes from bvm_reset_sync (asynchronous assert, synchronous release).
// bvm_sync takes it asynchronously and the pin registers synchronously, and both are safe.
lint_off -rule SYNCASYNCNET -file "*rtl/fpga/usb/bvm_usb_bridge.sv" -match "*rst_usb*"

// rst_board is the board reset in clk_usb, from bvm_reset_sync as well. The core state synchronizer
// takes it asynchronously, and the copy, the acknowledgement state and the epoch step synchronously.
lint_off -rule SYNCASYNCNET -file "*rtl/fpga/usb/bvm_usb_bridge.sv" -match "*rst_board*"
