#!/usr/bin/env bash
# Pin-level smoke run of bvm_top in Icarus
#
# usage: run_pin_smoke.sh BUILD_DIR [selftest]

set -u
cd "$(dirname "$0")/../.."
out=${1:?usage: run_pin_smoke.sh BUILD_DIR [selftest]}
mode=${2:-}
cells=/usr/local/share/yosys/ecp5
mkdir -p "$out"
passed=0
failed=0
started=$(date +%s)

for tool in iverilog vvp; do
    if ! command -v $tool > /dev/null; then
        echo "pins: $tool not found"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
if [ ! -f $cells/common_sim.vh ]; then
    echo "pins: $cells/common_sim.vh not found"
    echo "0 passed, 1 failed"
    exit 1
fi

# List the design with the IOLOGIC mapping of the I/O registers switched on
# in front of each of their files, then the cell and board models
{
    find rtl/lib rtl/block rtl/wrap/fpga rtl/fpga -name '*.sv' | sort \
        | sed 's|^\(rtl/fpga/io/.*\)$|tb/pins/iologic.svh\n\1|'
    echo $cells/common_sim.vh
    ls tb/pins/*.sv
} > "$out/files.f"
echo "pins: $(grep -c '^rtl/' "$out/files.f") RTL files, Yosys cell models from $cells"

# Compile, and report every construct that Icarus refuses. The sensitivity
# note on constant selects in always_* is not a refusal.
compile() {
    local list=$1 log=$2
    iverilog -g2012 -I$cells -o "$out/pins.vvp" -s pins_tb -c "$list" > "$log" 2>&1
    local status=$?
    grep -v 'sorry: constant selects' "$log" | grep -E 'sorry|error' > "$log.refused"
    return $status
}

echo "pins: compiling"
if ! compile "$out/files.f" "$out/compile.log"; then
    echo "pins: compilation failed, Icarus refuses part of the design, log $out/compile.log"
    sed 's/^/    /' "$out/compile.log.refused"
    echo "$passed passed, 1 failed"
    exit 1
fi

# Run one case and judge its log
run() {
    local name=$1 expect=$2 pattern=$3
    shift 3
    local log=$out/$name.log
    local start
    start=$(date +%s)
    echo "pins: running $name"
    timeout 1800 vvp -n "$out/pins.vvp" "$@" > "$log" 2>&1
    local status=$?
    grep -E '^pins: (pass|FAIL|block|continuous|planted)|ERROR' "$log" | head -60 | sed 's/^/    /'
    tail -n 3 "$log" | grep -E '^[0-9]+ passed' | sed 's/^/    /'
    echo "pins: $name took $(( $(date +%s) - start )) s"
    if [ "$expect" = pass ]; then
        if [ "$status" = 0 ] && grep -q '^[0-9]* passed, 0 failed' "$log"; then
            echo "pins: $name passed"
            passed=$((passed + 1))
        else
            echo "pins: $name FAILED, log $log"
            failed=$((failed + 1))
        fi
    elif [ "$status" != 0 ] && grep -q "$pattern" "$log"; then
        echo "pins: planted $name caught, $(grep -m1 "$pattern" "$log")"
        passed=$((passed + 1))
    else
        echo "pins: planted $name NOT caught, log $log"
        failed=$((failed + 1))
    fi
}

if [ "$mode" = selftest ]; then
    run never-lock fail '^pins: FAIL system PLL locked' +pll_never_lock=pll_sys
    run wr-unknown fail '^pins: FAIL usb_wr_n .*unknown' +plant=wr_n
    run step-ack fail '^pins: FAIL SDRAM protocol' +rows=8 +plant=step_ack
    run frozen-phase fail '^pins: FAIL PHASE_VIDEO' +rows=8 +pll_frozen_phase
else
    run smoke pass '' +rows=8
    run usb-cut pass '' +rows=8 +usb_cut +pll_unlock_periods=2000
fi
echo "pins: $(( $(date +%s) - started )) s in all"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
