`verilator_config

// The register outputs that steer other units are not used here
lint_off -rule PINCONNECTEMPTY -file "*tb/unit/unpacker/unpacker_unit_top.sv"
