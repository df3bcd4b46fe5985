`verilator_config

// The register outputs that steer other units are not used here
lint_off -rule PINCONNECTEMPTY -file "*tb/unit/hold/hold_unit_top.sv"
