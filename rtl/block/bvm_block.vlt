`verilator_config
// The divider always makes all five scale clocks, and scales above SCALES_BUILT leave theirs open.
lint_off -rule UNUSEDSIGNAL -file "*rtl/block/bvm_block.sv" -match "*'scale_clk'*"
// Only the bin of the pixel leaving a column word is needed, not its upper code bits.
lint_off -rule UNUSEDSIGNAL -file "*rtl/block/bvm_scale_pipe.sv" -match "*'s3_word'*"
