#!/bin/sh
# Clip sign-off through the pipe transport
#
# usage: run_signoff.sh TESTBENCH MODEL WORK_DIR RUN...
#        RUN is NAME:CASE:agree or NAME:CASE:input-mismatch:SLOT, the latter with a block-read fault in SLOT
#
# Each run starts the testbench on two named pipes and the host tool's signoff command against it, side by
# side. A run that takes longer than SIGNOFF_TIMEOUT seconds (default 1500) is stopped and fails.

set -u
bench=$1
model=$2
work=$3
shift 3
limit=${SIGNOFF_TIMEOUT:-1500}
cycles=${SIGNOFF_USB_CYCLES:-0}
here=$(cd "$(dirname "$0")/../.." && pwd)

test -x "$bench" || { echo "run_signoff: $bench missing"; echo "0 passed, 1 failed"; exit 1; }
test -x "$model" || { echo "run_signoff: $model missing"; echo "0 passed, 1 failed"; exit 1; }
test $# -gt 0 || { echo "run_signoff: no run named"; echo "0 passed, 1 failed"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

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
    esac
    echo "run_signoff: $name, testbench case $case_name $fault, folder $dir"
    (
        timeout "$limit" "$bench" "$case_name" --pipe-in "$dir/to_device" --pipe-out "$dir/to_host" \
            --usb-cycle-limit "$cycles" $fault > "$dir/bench.log" 2>&1
        echo $? > "$dir/bench.rc"
    ) &
    (
        PYTHONPATH="$here/host" timeout "$limit" python3 -m bvm_host --write "$dir/to_device" --read "$dir/to_host" \
            --timeout 120 signoff "$dir/signoff" --model "$model" --wait "$limit" --poll 0.2 > "$dir/signoff.log" 2>&1
        echo $? > "$dir/signoff.rc"
    ) &
done
wait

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
    signoff_rc=$(cat "$dir/signoff.rc" 2>/dev/null || echo missing)
    echo "run_signoff: $name, testbench exit $bench_rc, sign-off exit $signoff_rc"
    sed -n 's/^  figure/    figure/p' "$dir/bench.log"
    grep -E "^(pass  slot|read-back:|verdicts:|could not check:|[0-9]+ passed)" "$dir/signoff.log" | sed 's/^/    /'

    # Show the first failures of either side
    grep -m5 "FAIL at\|case stopped" "$dir/bench.log" | sed 's/^/    bench: /'
    grep -m3 "^bvm_host:\|Traceback" "$dir/signoff.log" | sed 's/^/    host: /'

    [ "$bench_rc" = 0 ] && grep -q "^1 passed, 0 failed" "$dir/bench.log"
    check "$name: the testbench did not pass" $?
    grep -q "^  figure readback_rate .* words_per_usb_cycle" "$dir/bench.log"
    check "$name: no read-back rate from the testbench" $?
    case "$expect" in
        agree)
            [ "$signoff_rc" = 0 ] && grep -q "^verdicts: agree 20$" "$dir/signoff.log" \
                && grep -q "^20 passed, 0 failed$" "$dir/signoff.log"
            check "$name: the sign-off did not report all 20 slots in agreement" $?
            ;;
        input-mismatch:*)
            slot=${expect#input-mismatch:}
            [ "$signoff_rc" = 1 ] && grep -q "^verdicts: agree 19, input mismatch 1$" "$dir/signoff.log" \
                && grep -Eq "^ +1 +$slot +[0-9]+ +differs +[a-z]+ +input mismatch" "$dir/signoff.log"
            check "$name: the sign-off did not report an input mismatch in slot $slot alone" $?
            ;;
        *)
            check "$name: unknown expectation $expect" 1
            ;;
    esac
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
