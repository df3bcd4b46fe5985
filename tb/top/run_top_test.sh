#!/bin/sh
# Run the top-level cases in parallel
#
# usage: run_top_test.sh TESTBENCH LOG_DIR JOBS [planted|coverage]
#        run_top_test.sh MUTANT_DIR LOG_DIR JOBS mutants   (runs from TOP_MUTANT_RUNS)
#
# A case that runs past CASE_TIMEOUT seconds (default 1200) is stopped and fails.

set -u
bench=$1
logs=$2
jobs=$3
mode=${4:-}
limit=${CASE_TIMEOUT:-1200}

if [ "$mode" = mutants ]; then
    test -d "$bench" || { echo "run_top_test: $bench missing"; echo "0 passed, 1 failed"; exit 1; }
else
    test -x "$bench" || { echo "run_top_test: $bench missing"; echo "0 passed, 1 failed"; exit 1; }
fi
rm -rf "$logs"
mkdir -p "$logs"

# Planted runs must each fail with their own message. They load the contrast table
# through the host, so that a block without its reset fill cannot hide the plant.
if [ "$mode" = planted ]; then
    runs="record:smoke source:smoke sdram:smoke sequence:smoke status:smoke slot:smoke replay:cex_new_attempt_overruns_reader link:usb_clock_loss restart:smoke count:smoke marker:smoke undecidable:smoke pass:restart_clip_two_passes readback:readback_limits hold_mark:hold_three_in_a_row hold_status:hold_three_in_a_row hold_crc:hold_three_in_a_row hold_refusal:finding15_readback_modes hold_words:hold_three_in_a_row hold_verdict:hold_three_in_a_row hold_numbering:finding18_sdram_reset_mid_readback hold_end_late:hold_three_in_a_row poll_slow:finding20_polls_small"
    expect_record="word 15 (second frame score) model"
    expect_source="equals no source frame"
    expect_sdram="SDRAM timing violation"
    expect_sequence="sequence gap"
    expect_status="VIDEO_STATUS 0x00000100, expected sticky bits 0x08"
    expect_slot="before capture had it whole"
    expect_replay="reached the block first with slot 1"
    expect_link="sequence gap"
    expect_restart="has the restart flag"
    expect_count="persistence count"
    expect_marker="by its first pixel"
    expect_undecidable="undecidable restart"
    expect_pass="the first pass sent"
    expect_readback="expected 0x[0-9a-f]* of source frame"
    expect_hold_mark="carries hold number"
    expect_hold_status="HOLD_STATUS reads"
    expect_hold_crc="HOLD_CRC reads"
    expect_hold_refusal="the derived hold gives 7"
    expect_hold_words="source frame [0-9]* has 0x"
    expect_hold_verdict="the host's verdict is"
    expect_hold_numbering="frame(s) began since the reset"
    expect_hold_end_late="HOLD_INFO reads"
    expect_poll_slow="DROPPED_RECORDS reads [1-9]"
elif [ "$mode" = mutants ]; then
    # Each design copy breaks one frame-store rule, and every case named with it must fail
    runs=${TOP_MUTANT_RUNS:-}
    test -n "$runs" || { echo "run_top_test: TOP_MUTANT_RUNS is empty"; echo "0 passed, 1 failed"; exit 1; }
else
    runs=$("$bench" --list | grep -v 'outside CI')
fi

echo "run_top_test: $(echo $runs | wc -w) run(s), $jobs at a time, logs in $logs"
for run in $runs; do
    echo "$run"
done | xargs -P "$jobs" -I{} sh -c '
    run={}
    bench='"$bench"'
    logs='"$logs"'
    mode='"$mode"'
    limit='"$limit"'
    case "$mode" in
        planted) plant=${run%%:*}; name=${run#*:}; log=$logs/$plant.log
                 timeout "$limit" "$bench" "$name" --plant "$plant" --load-tables > "$log" 2>&1; echo $? > "$log.rc" ;;
        mutants) copy=${run%%:*}; name=${run#*:}; log=$logs/$copy.$name.log
                 timeout "$limit" "$bench/$copy/top_tb" "$name" > "$log" 2>&1; echo $? > "$log.rc" ;;
        coverage) log=$logs/$run.log
                  timeout "$limit" "$bench" "$run" --coverage "$logs/$run.dat" > "$log" 2>&1; echo $? > "$log.rc" ;;
        *) log=$logs/$run.log
           timeout "$limit" "$bench" "$run" > "$log" 2>&1; echo $? > "$log.rc" ;;
    esac
    echo "  $(tail -2 "$log" | head -1)"
'

# Add up the results
passed=0
failed=0
for rc in "$logs"/*.rc; do
    log=${rc%.rc}
    code=$(cat "$rc")
    name=$(basename "$log" .log)
    if [ "$mode" = planted ]; then
        eval "pattern=\$expect_$name"
        if [ "$code" != 0 ] && grep "FAIL at" "$log" | grep -q "$pattern"; then
            echo "planted $name: caught, $(grep 'FAIL at' "$log" | grep -m1 "$pattern" | sed 's/^ *//' | cut -c1-200)"
            passed=$((passed + 1))
        else
            echo "planted $name: NOT caught"
            failed=$((failed + 1))
        fi
    elif [ "$mode" = mutants ]; then
        if [ "$code" != 0 ] && [ "$code" != 124 ] && grep -q "FAIL at" "$log"; then
            echo "mutant $name: caught, $(grep -m1 'FAIL at' "$log" | sed 's/^ *//' | cut -c1-220)"
            passed=$((passed + 1))
        else
            echo "mutant $name: NOT caught (exit $code)"
            failed=$((failed + 1))
        fi
    elif [ "$code" = 0 ] && grep -q "^1 passed, 0 failed" "$log"; then
        passed=$((passed + 1))
    else
        echo "case $name failed, see $log:"
        [ "$code" = 124 ] && echo "    stopped after $limit s"
        grep -m5 "FAIL\|stopped" "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
