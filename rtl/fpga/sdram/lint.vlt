`verilator_config

// The pin registers take rst synchronously so that they map to I/O cell flops,
// while the controller and bridge logic resets asynchronously.
lint_off -rule SYNCASYNCNET -file "*rtl/fpga/sdram/bvm_speed_bridge.sv" -match "*'rst'*"
