`verilator_config
// The divider always makes all five scale clocks, and scales above SCALES_BUILT leave theirs open.
lint_off -rule UNUSEDSIGNAL -file "*rtl/block/bvm_block.sv" -match "*'scale_clk'*"
// Only the bin of the pixel leaving a column word is needed, not its upper code bits.
lint_off -rule UNUSEDSIGNAL -file "*rtl/block/bvm_scale_pipe.sv" -match "*'s3_word'*"
// The probe bus shows scale 0 only, and the probes of scales 1 to 4 are left open.
lint_off -rule UNUSEDSIGNAL -file "*rtl/block/bvm_block.sv" -match "*'window_probe'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/block/bvm_block.sv" -match "*'score_probe'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/block/bvm_block.sv" -match "*'pool_probe'*"
// A build with scale 0 alone has no decimator stage to take the active decimator settings.
lint_off -rule UNUSEDSIGNAL -file "*rtl/block/bvm_block.sv" -match "*'decim_*'*"
