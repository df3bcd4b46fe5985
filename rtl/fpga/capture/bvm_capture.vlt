`verilator_config

// The capture unit bench of release 2.2 leaves the phase step notice, the count
// window and the code counters of capture open.
lint_off -rule PINMISSING -file "*tb/unit/capture/tb_capture.sv" -match "*phase_step_notice*"
lint_off -rule PINMISSING -file "*tb/unit/capture/tb_capture.sv" -match "*count_window*"
lint_off -rule PINMISSING -file "*tb/unit/capture/tb_capture.sv" -match "*err_phase_step*"
lint_off -rule PINMISSING -file "*tb/unit/capture/tb_capture.sv" -match "*_codes*"
lint_off -rule PINMISSING -file "*tb/unit/capture/tb_capture.sv" -match "*_code_errors*"
lint_off -rule PINMISSING -file "*tb/unit/capture/tb_capture.sv" -match "*line_length_errors*"
lint_off -rule PINMISSING -file "*tb/unit/capture/tb_capture.sv" -match "*frames_discarded*"
