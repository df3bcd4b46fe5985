#!/usr/bin/env bash
# Lint of the whole design
#
# usage: tools/lint_all.sh [LOG_DIR] [selftest]

set -u
cd "$(dirname "$0")/.."
logs=${1:-build/release/lint}
mode=${2:-}
mkdir -p "$logs"
passed=0
failed=0

# Run one Verilator lint and count its warnings
lint() {
    local name=$1 top=$2
    shift 2
    local log=$logs/$name.log
    echo "lint: $name ($top, $# files)"
    if verilator --lint-only -Wall --top-module "$top" "$@" > "$log" 2>&1; then
        echo "lint: $name clean"
        passed=$((passed + 1))
    else
        local warnings errors
        warnings=$(grep -c '^%Warning' "$log")
        errors=$(grep -c '^%Error' "$log")
        echo "lint: $name FAILED with $warnings warning(s) and $errors error(s), log $log"
        grep -E '^%(Warning|Error)' "$log" | sed 's/^/    /' | head -20
        failed=$((failed + 1))
    fi
}

# Collect sources and waivers
fpga_sources=$(find rtl/lib rtl/block rtl/wrap/fpga rtl/fpga -name '*.sv' ! -name bvm_top.sv 2>/dev/null | sort)
block_sources=$(find rtl/block rtl/wrap/asic -name '*.sv' | sort)
fpga_waivers=$(find rtl/lib rtl/block rtl/wrap/fpga rtl/fpga -name '*.vlt' 2>/dev/null | sort)
block_waivers=$(find rtl/block rtl/wrap/asic -name '*.vlt' | sort)
project_waivers=tools/lint.vlt

for file in rtl/fpga/bvm_fpga.sv rtl/fpga/bvm_top.sv rtl/block/bvm_block.sv flow/ecp5_prims.sv $project_waivers; do
    if [ ! -f "$file" ]; then
        echo "lint: $file missing"
        failed=$((failed + 1))
    fi
done

# A copy of bvm_fpga that truncates a bus and drives a pin twice must fail
if [ "$mode" = selftest ]; then
    mkdir -p "$logs/planted/rtl/fpga"
    sed 's/^endmodule/    logic [3:0] planted_narrow;\n    assign planted_narrow = usb_data_i;\n    assign led[0] = planted_narrow[0];\nendmodule/' rtl/fpga/bvm_fpga.sv > "$logs/planted/rtl/fpga/bvm_fpga.sv"
    planted_sources=$(echo "$fpga_sources" | sed "s|^rtl/fpga/bvm_fpga.sv\$|$logs/planted/rtl/fpga/bvm_fpga.sv|")
    # shellcheck disable=SC2086
    if verilator --lint-only -Wall --top-module bvm_fpga $project_waivers $fpga_waivers $planted_sources \
        > "$logs/planted.log" 2>&1; then
        echo "lint: planted truncation NOT caught"
        echo "0 passed, 1 failed"
        exit 1
    fi
    echo "lint: planted truncation caught, $(grep -m1 '^%Warning' "$logs/planted.log")"
    echo "1 passed, 0 failed"
    exit 0
fi

# FPGA view, core level and pin level
# shellcheck disable=SC2086
lint fpga bvm_fpga $project_waivers $fpga_waivers $fpga_sources
# shellcheck disable=SC2086
lint top bvm_top $project_waivers $fpga_waivers flow/ecp5_prims.sv $fpga_sources rtl/fpga/bvm_top.sv

# Block in the ASIC view
# shellcheck disable=SC2086
lint block-asic bvm_block $project_waivers $block_waivers $block_sources

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
