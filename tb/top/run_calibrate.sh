#!/bin/sh
# Calibration through the pipe transport
#
# usage: run_calibrate.sh TESTBENCH WORK_DIR RUN...
#        RUN is NAME:CASE:pass, NAME:CASE:refuse for a calibration that must fail and restore the build-time
#        phases, or NAME:CASE:caught:PLANT for a planted fault that the testbench must catch

set -u
bench=$1
work=$2
shift 2
limit=${CALIBRATE_TIMEOUT:-1800}
link_args=${CALIBRATE_LINK:---timeout 120 --attempts 10}
calibrate_args=${CALIBRATE_ARGS:---full-count 16384 --check-words 256 --code-wait 30}
here=$(cd "$(dirname "$0")/../.." && pwd)

test -x "$bench" || { echo "run_calibrate: $bench missing"; echo "0 passed, 1 failed"; exit 1; }
test $# -gt 0 || { echo "run_calibrate: no run named"; echo "0 passed, 1 failed"; exit 1; }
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
    plant=""
    case "$rest" in
        *:caught:*) plant="--plant ${rest##*:}" ;;
    esac
    echo "run_calibrate: $name, testbench case $case_name $plant, calibrate $calibrate_args, folder $dir"
    (
        timeout "$limit" "$bench" "$case_name" --pipe-in "$dir/to_device" --pipe-out "$dir/to_host" $plant \
            > "$dir/bench.log" 2>&1
        echo $? > "$dir/bench.rc"
    ) &
    (
        PYTHONPATH="$here/host" timeout "$limit" python3 -m bvm_host --write "$dir/to_device" --read "$dir/to_host" \
            $link_args calibrate --output "$dir/calibration.json" $calibrate_args > "$dir/calibrate.log" 2>&1
        echo $? > "$dir/calibrate.rc"
    ) &
done

# Show each new window line while the runs go on
started=$(date +%s)
while [ "$(ls "$work"/*/*.rc 2>/dev/null | wc -l)" -lt $(($# * 2)) ]; do
    sleep 10
    for run in "$@"; do
        name=${run%%:*}
        line=$(grep "^calibrate: " "$work/$name/calibrate.log" 2>/dev/null | tail -1)
        if [ -n "$line" ] && [ "$line" != "$(cat "$work/$name/shown" 2>/dev/null)" ]; then
            echo "run_calibrate: $name, $(($(date +%s) - started)) s: $line"
            echo "$line" > "$work/$name/shown"
        fi
    done
done
wait

# Read one field of the testbench's calibration figure
figure() {
    sed -n "s/^  figure calibrate .* $1 \([0-9]*\).*/\1/p; s/^  figure calibrate $1 \([0-9]*\).*/\1/p" "$2" | tail -1
}

# Read the passed flag and a chosen step of the calibration file
document() {
    python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(d['passed'] if sys.argv[2] == 'passed' \
else d[sys.argv[2]]['chosen'])" "$1" "$2" 2>/dev/null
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
    expect=${expect%%:*}
    dir=$work/$name
    bench_rc=$(cat "$dir/bench.rc" 2>/dev/null || echo missing)
    host_rc=$(cat "$dir/calibrate.rc" 2>/dev/null || echo missing)
    echo "run_calibrate: $name, testbench exit $bench_rc, calibrate exit $host_rc"
    grep -E "^(PASS|FAIL) |^  figure calibrate" "$dir/bench.log" | sed 's/^ */    /'
    grep -E "window|widest|^calibrate: (pass|FAIL)|memtest: FAIL" "$dir/calibrate.log" | sed 's/^/    /'
    grep -m5 "FAIL at\|case stopped" "$dir/bench.log" | sed 's/^/    bench: /'
    grep -m3 "^bvm_host:\|Traceback\|timed out" "$dir/calibrate.log" | sed 's/^/    host: /'

    if [ "$expect" = caught ]; then
        [ "$bench_rc" != 0 ] && grep -q "^FAIL $(echo "$rest" | cut -d: -f1):" "$dir/bench.log"
        check "$name: the testbench did not fail on the plant" $?
        continue
    fi
    [ "$bench_rc" = 0 ] && grep -q "^1 passed, 0 failed" "$dir/bench.log"
    check "$name: the testbench did not pass" $?
    file_passed=$(document "$dir/calibration.json" passed)
    case "$expect" in
        pass)
            [ "$host_rc" = 0 ] && [ "$file_passed" = True ]
            check "$name: calibrate exit $host_rc, file passed ${file_passed:-unreadable}, expected a pass" $?
            [ "$(document "$dir/calibration.json" sdram)" = "$(figure sdram_step "$dir/bench.log")" ] &&
                [ "$(document "$dir/calibration.json" video)" = "$(figure video_step "$dir/bench.log")" ]
            check "$name: the chosen steps of the file differ from the phases that the testbench saw applied" $?
            ;;
        refuse)
            [ "$host_rc" = 1 ] && [ "$file_passed" = False ] && grep -q "restoring the build-time phases" "$dir/calibrate.log"
            check "$name: calibrate exit $host_rc, file passed ${file_passed:-unreadable}, expected a refusal" $?
            ;;
        *)
            check "$name: unknown expectation $expect" 1
            ;;
    esac
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
