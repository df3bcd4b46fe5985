#!/bin/sh
# Smoke case on the RTL and on the gate-level netlist
#
# usage: run_gate_smoke.sh RTL_TESTBENCH GATE_TESTBENCH LOG_DIR [CASE]

set -u
rtl_bench=$1
gate_bench=$2
logs=$3
case_name=${4:-smoke}
mkdir -p "$logs"
passed=0
failed=0

# Run the case on one build and keep its transcript
run() {
    view=$1
    bench=$2
    log=$logs/$view.log
    echo "gate-smoke: case $case_name on the $view"
    if [ ! -x "$bench" ]; then
        echo "gate-smoke: $bench missing"
        failed=$((failed + 1))
        return
    fi
    start=$(date +%s)
    "$bench" "$case_name" > "$log" 2>&1
    code=$?
    echo "gate-smoke: $view finished in $(( $(date +%s) - start )) s"
    grep -E "FAIL|stopped|records match" "$log" | head -10 | sed 's/^/    /'
    if [ "$code" = 0 ] && grep -q "^1 passed, 0 failed" "$log"; then
        echo "gate-smoke: $view passed"
        passed=$((passed + 1))
    else
        echo "gate-smoke: $view FAILED, log $log"
        failed=$((failed + 1))
    fi
}

run rtl "$rtl_bench"
run gate "$gate_bench"

# Compare what the host saw: the frames taken by the block and every record
# checked against the model, with their order, generations, slots and scores
echo "gate-smoke: comparing the host transcripts"
for view in rtl gate; do
    if [ -f "$logs/$view.log" ]; then
        grep -E "block received source frame|records match the model|register|FPGA_ID|SOFT_RESET|VIDEO_STATUS" \
            "$logs/$view.log" | sed -E 's/ in [0-9]+ core cycles//; s/^ +//' > "$logs/$view.transcript"
    else
        : > "$logs/$view.transcript"
    fi
done
lines=$(wc -l < "$logs/rtl.transcript")
if [ "$lines" -gt 0 ] && cmp -s "$logs/rtl.transcript" "$logs/gate.transcript"; then
    echo "gate-smoke: netlist and RTL agree ($lines transcript lines)"
    passed=$((passed + 1))
else
    echo "gate-smoke: netlist and RTL DIFFER or a transcript is empty"
    diff "$logs/rtl.transcript" "$logs/gate.transcript" | head -20 | sed 's/^/    /'
    failed=$((failed + 1))
fi

# Name the checks that each build left out, and require none in the RTL
for view in rtl gate; do
    grep -h "^ *left out:" "$logs/$view.log" 2>/dev/null | sed -E 's/^ *left out: *//' > "$logs/$view.left-out"
done
if [ -s "$logs/rtl.left-out" ]; then
    echo "gate-smoke: the RTL build left out checks"
    sed 's/^/    /' "$logs/rtl.left-out"
    failed=$((failed + 1))
fi
if [ -s "$logs/gate.left-out" ]; then
    while read -r line; do
        echo "gate-smoke: left out in the gate build: $line"
    done < "$logs/gate.left-out"
else
    echo "gate-smoke: left out in the gate build: none"
fi

# Timing of the frames may differ where flops start from other values, so it is shown, not compared
for view in rtl gate; do
    grep -E "block received source frame" "$logs/$view.log" 2>/dev/null | head -3 | sed "s/^ */    $view: /"
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
