`verilator_config

// rst_usb and rst_core stand for bvm_reset_sync outputs (asynchronous assert,
// synchronous release), so bvm_sync may use them asynchronously and the other
// flops synchronously
lint_off -rule SYNCASYNCNET -file "*tb/unit/usb/usb_unit_top.sv"

// The models and the stand-in share files with other modules or keep the full address
lint_off -rule DECLFILENAME -file "*tb/unit/usb/*"
lint_off -rule UNUSEDSIGNAL -file "*tb/unit/usb/usb_unit_top.sv" -match "*paddr*"

// The read-back FIFO's level and reset flag on the far side are not used here
lint_off -rule PINCONNECTEMPTY -file "*tb/unit/usb/usb_unit_top.sv"
