#!/bin/sh
# Block testbench in both wrapper views
#
# usage: run_block_test.sh BUILD_FOLDER [case...]

build=$1
shift
passed=0
failed=0

# Run the two views side by side, each keeping its log and transcript
echo "block-test: running the fpga and asic views side by side"
for view in fpga asic; do
    binary=$build/tb-$view/Vbvm_block
    rm -f "$build/tb-$view/run.log" "$build/tb-$view/transcript.txt"
    if [ -x "$binary" ]; then
        "$binary" --view $view --cases tests/cases --transcript "$build/tb-$view/transcript.txt" "$@" \
            > "$build/tb-$view/run.log" 2>&1 &
    fi
done
wait

# Collect each view's result line
for view in fpga asic; do
    binary=$build/tb-$view/Vbvm_block
    log=$build/tb-$view/run.log
    echo "block-test: $view view"
    if [ ! -x "$binary" ]; then
        echo "block-test: $binary was not built"
        failed=$((failed + 1))
        continue
    fi
    cat "$log"
    result=$(tail -n 1 "$log")
    case $result in
    *" passed, "*" failed")
        passed=$((passed + ${result%% passed*}))
        rest=${result#* passed, }
        failed=$((failed + ${rest%% failed*}))
        ;;
    *)
        echo "block-test: no result line from the $view view"
        failed=$((failed + 1))
        ;;
    esac
done

# Compare the two views
echo "block-test: comparing the views"
if [ -f "$build/tb-fpga/transcript.txt" ] && [ -f "$build/tb-asic/transcript.txt" ] &&
    cmp "$build/tb-fpga/transcript.txt" "$build/tb-asic/transcript.txt"; then
    echo "block-test: views identical ($(wc -l < "$build/tb-fpga/transcript.txt") transcript lines)"
    passed=$((passed + 1))
else
    echo "block-test: views differ or a transcript is missing"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
