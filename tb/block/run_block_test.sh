#!/bin/sh
# Block testbench in both wrapper views
#
# usage: run_block_test.sh BUILD_FOLDER [case...]
#
# Without named cases, every CI case runs, with the long saturation case in a
# process of its own beside the others in each view.

build=$1
shift
long=persistence_saturation
passed=0
failed=0

# Run one part of the cases in one view, keeping its log and transcript
run_part() {
    view=$1
    part=$2
    shift 2
    "$build/tb-$view/Vbvm_block" --view "$view" --cases tests/cases \
        --transcript "$build/tb-$view/transcript-$part.txt" "$@" > "$build/tb-$view/run-$part.log" 2>&1
}

echo "block-test: running the fpga and asic views side by side"
for view in fpga asic; do
    rm -f "$build/tb-$view"/run*.log "$build/tb-$view"/transcript*.txt
    [ -x "$build/tb-$view/Vbvm_block" ] || continue
    if [ $# -eq 0 ]; then
        run_part $view 1 --except $long &
        run_part $view 2 $long &
    else
        run_part $view 1 "$@" &
    fi
done
wait

# Collect each part's result line
for view in fpga asic; do
    binary=$build/tb-$view/Vbvm_block
    echo "block-test: $view view"
    if [ ! -x "$binary" ]; then
        echo "block-test: $binary was not built"
        failed=$((failed + 1))
        continue
    fi
    parts=1
    [ $# -eq 0 ] && parts=2
    for part in $(seq 1 $parts); do
        log=$build/tb-$view/run-$part.log
        cat "$log"
        result=$(tail -n 1 "$log")
        case $result in
        *" passed, "*" failed")
            passed=$((passed + ${result%% passed*}))
            rest=${result#* passed, }
            failed=$((failed + ${rest%% failed*}))
            ;;
        *)
            echo "block-test: no result line from part $part of the $view view"
            failed=$((failed + 1))
            ;;
        esac
        cat "$build/tb-$view/transcript-$part.txt" >> "$build/tb-$view/transcript.txt" 2>/dev/null
    done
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
