#!/bin/sh
# Continuous session through the pipe transport
#
# usage: run_session.sh TESTBENCH MODEL WORK_DIR RUN...
#        RUN is NAME:CASE:agree, NAME:CASE:input-mismatch:N with the block-read fault on marked frame N,
#        NAME:CASE:soak for a run under faults, or NAME:CASE:drop for one with a planted drop

set -u
bench=$1
model=$2
work=$3
shift 3
limit=${SESSION_TIMEOUT:-900}
cycles=${SESSION_USB_CYCLES:-0}
holds=${SESSION_HOLDS:-3}
frames=${SESSION_FRAMES:-9}
session_args=${SESSION_ARGS:---holds $holds --interval-frames 3 --wait 600 --timeout 300}
here=$(cd "$(dirname "$0")/../.." && pwd)

test -x "$bench" || { echo "run_session: $bench missing"; echo "0 passed, 1 failed"; exit 1; }
test -x "$model" || { echo "run_session: $model missing"; echo "0 passed, 1 failed"; exit 1; }
test $# -gt 0 || { echo "run_session: no run named"; echo "0 passed, 1 failed"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# Split the session options between the link and the command
link_args=""
command_args=""
set_link=0
for word in $session_args; do
    if [ "$set_link" = 1 ]; then
        link_args="$link_args $word"
        set_link=0
    elif [ "$word" = "--timeout" ] || [ "$word" = "--attempts" ]; then
        link_args="$link_args $word"
        set_link=1
    else
        command_args="$command_args $word"
    fi
done

# Start every run
for run in "$@"; do
    name=${run%%:*}
    rest=${run#*:}
    case_name=${rest%%:*}
    dir=$work/$name
    mkdir -p "$dir"
    mkfifo "$dir/to_device" "$dir/to_host"
    fault=""
    case "$rest" in
        *:input-mismatch:*) fault="--block-read-fault ${rest##*:}" ;;
        *:soak) fault="--records-out $dir/bench_records.jsonl" ;;
        *:drop) fault="--records-out $dir/bench_records.jsonl --plant soak_drop" ;;
    esac
    echo "run_session: $name, testbench case $case_name $fault, session$link_args$command_args, folder $dir"
    (
        timeout "$limit" "$bench" "$case_name" --pipe-in "$dir/to_device" --pipe-out "$dir/to_host" \
            --usb-cycle-limit "$cycles" $fault > "$dir/bench.log" 2>&1
        echo $? > "$dir/bench.rc"
    ) &
    (
        PYTHONPATH="$here/host" timeout "$limit" python3 -m bvm_host --write "$dir/to_device" \
            --read "$dir/to_host" $link_args session "$dir/session" --model "$model" $command_args \
            > "$dir/session.log" 2>&1
        echo $? > "$dir/session.rc"
    ) &
done

# Show each new session line while the runs go on
started=$(date +%s)
while [ "$(ls "$work"/*/*.rc 2>/dev/null | wc -l)" -lt $(($# * 2)) ]; do
    sleep 5
    for run in "$@"; do
        name=${run%%:*}
        line=$(grep "^session: " "$work/$name/session.log" 2>/dev/null | tail -1)
        if [ -n "$line" ] && [ "$line" != "$(cat "$work/$name/shown" 2>/dev/null)" ]; then
            echo "run_session: $name, $(($(date +%s) - started)) s: $line"
            echo "$line" > "$work/$name/shown"
        fi
    done
done
wait

# Read one field of a testbench figure line
figure() {
    sed -n "s/^  figure $1 .* $2 \([0-9]*\).*/\1/p; s/^  figure $1 $2 \([0-9]*\).*/\1/p" "$3" | tail -1
}
at_least() {
    [ -n "$1" ] && [ "$1" -ge "$2" ]
}

# Judge every run
passed=0
failed=0
check() {
    if [ "$2" = 0 ]; then
        passed=$((passed + 1))
    else
        echo "  FAIL $1"
        failed=$((failed + 1))
    fi
}
for run in "$@"; do
    name=${run%%:*}
    rest=${run#*:}
    expect=${rest#*:}
    dir=$work/$name
    bench_rc=$(cat "$dir/bench.rc" 2>/dev/null || echo missing)
    session_rc=$(cat "$dir/session.rc" 2>/dev/null || echo missing)
    echo "run_session: $name, testbench exit $bench_rc, session exit $session_rc"
    grep -E "^(PASS|FAIL) " "$dir/bench.log" | sed 's/^/    /'
    grep -E "^  figure (session|readback_rate)" "$dir/bench.log" | sed 's/^  figure/    figure/'
    grep -E "^ *compared: " "$dir/bench.log" | sed 's/^ */    /'
    grep -E "^(hold  number| +[0-9]+ +[0-3] +|records:|frames:|holds:|could not check:|[0-9]+ passed)" \
        "$dir/session.log" | sed 's/^/    /'

    # Show the first failures of either side
    grep -m5 "FAIL at\|case stopped" "$dir/bench.log" | sed 's/^/    bench: /'
    grep -m3 "^bvm_host:\|Traceback" "$dir/session.log" | sed 's/^/    host: /'

    [ "$bench_rc" = 0 ] && grep -q "^1 passed, 0 failed" "$dir/bench.log"
    check "$name: the testbench did not pass" $?
    grep -q "^  figure readback_rate .* words_per_usb_cycle" "$dir/bench.log"
    check "$name: no read-back rate from the testbench" $?

    # A soak is judged by its exit status, its log against the testbench's records and its frame count
    case "$expect" in
        soak|drop)
            python3 "$here/tb/top/compare_session_log.py" "$dir/session/session.jsonl" "$dir/bench_records.jsonl" \
                > "$dir/compare.log" 2>&1
            check "$name: $(tail -1 "$dir/compare.log")" $?
            grep -E "^  figure soak" "$dir/bench.log" | sed 's/^  figure/    figure/'
            grep -E "^(records:|frames:|holds:|link:|fault:)" "$dir/session.log" | sed 's/^/    /'
            session_frames=$(sed -n 's/^frames: \([0-9]*\) scored .*/\1/p' "$dir/session.log")
            at_least "$session_frames" "$frames"
            check "$name: the session scored ${session_frames:-no} frames, at least $frames needed" $?
            if [ "$expect" = soak ]; then
                [ "$session_rc" = 0 ]
                check "$name: the session failed with no fault planted" $?
            else
                [ "$session_rc" = 1 ] && grep -Eq "^records: .*, [1-9][0-9]* dropped \(DROPPED_RECORDS\)$" \
                    "$dir/session.log"
                check "$name: the session did not fail on the planted drop" $?
            fi
            continue
            ;;
    esac

    # Check the testbench's own counts
    whole=$(figure session frames_whole "$dir/bench.log")
    unchecked=$(figure session unchecked_frames "$dir/bench.log")
    marked=$(figure session_holds marked "$dir/bench.log")
    scored=$(figure session_holds scored "$dir/bench.log")
    dropped=$(figure session_drops dropped_records "$dir/bench.log")
    at_least "$whole" "$frames" && [ "$unchecked" = 0 ]
    check "$name: the testbench compared the records of ${whole:-no} frames (${unchecked:-?} unchecked), at least $frames needed" $?
    at_least "$marked" "$holds" && at_least "$scored" "$holds"
    check "$name: the testbench saw ${marked:-no} marked frames and ${scored:-no} scored holds, at least $holds needed" $?
    [ "$dropped" = 0 ]
    check "$name: DROPPED_RECORDS read ${dropped:-nothing} after the session" $?

    # Check the session's own counts
    grep -Eq "^records: [0-9]+ received in .*, 0 lost in 0 sequence gaps, 0 dropped \(DROPPED_RECORDS\)$" \
        "$dir/session.log"
    check "$name: the session lost or dropped records" $?
    session_frames=$(sed -n 's/^frames: \([0-9]*\) scored .*/\1/p' "$dir/session.log")
    at_least "$session_frames" "$frames"
    check "$name: the session scored ${session_frames:-no} frames, at least $frames needed" $?
    ! grep -q "^could not check:" "$dir/session.log"
    check "$name: the session could not check a step" $?
    case "$expect" in
        agree)
            agree=$(sed -n 's/^holds: agree \([0-9]*\), input mismatch 0, arithmetic mismatch 0, not scored 0$/\1/p' \
                "$dir/session.log")
            [ "$session_rc" = 0 ] && at_least "$agree" "$holds" && grep -q "^$agree passed, 0 failed$" "$dir/session.log"
            check "$name: the session did not report at least $holds holds, all in agreement" $?
            ;;
        input-mismatch:*)
            hold=${expect#input-mismatch:}
            agree=$(sed -n 's/^holds: agree \([0-9]*\), input mismatch 1, arithmetic mismatch 0, not scored 0$/\1/p' \
                "$dir/session.log")
            [ "$session_rc" = 1 ] && at_least "$agree" $((holds - 1)) \
                && grep -q "^$agree passed, 1 failed$" "$dir/session.log" \
                && grep -Eq "^ +$hold +[1-3] +2[0-3] +[0-9]+ +differs +[a-z]+ +input mismatch" "$dir/session.log"
            check "$name: the session did not report an input mismatch in hold $hold alone" $?
            ;;
        *)
            check "$name: unknown expectation $expect" 1
            ;;
    esac
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
