#!/bin/bash
# Frame-store model runs

set -u
model=$1
out=$2
limit=${MODEL_TIMEOUT:-300}
passed=0
failed=0
mkdir -p "$out"

# Build one variant of the model and run its verifier under the time limit.
# A seeded variant passes only if the verifier fails on the expected check.
run() {
    local name=$1 seed=$2 expect=$3
    local dir=$out/$name
    mkdir -p "$dir"
    sed -E "s/^  SEED: [0-9]+;/  SEED: $seed;/" "$model" > "$dir/frame_store.m"
    if ! grep -q "^  SEED: $seed;" "$dir/frame_store.m"; then
        echo "FAIL $name: SEED line not found in $model"
        failed=$((failed + 1))
        return
    fi

    echo "== $name: generating and compiling the verifier"
    if ! rumur --quiet --output "$dir/verifier.c" "$dir/frame_store.m" \
        || ! gcc -std=c11 -O2 -mcx16 -o "$dir/verifier" "$dir/verifier.c" -lpthread; then
        echo "FAIL $name: build"
        failed=$((failed + 1))
        return
    fi

    echo "== $name: running (limit ${limit} s)"
    local start=$SECONDS status
    timeout "$limit" "$dir/verifier" > "$dir/verifier.log" 2>&1
    status=$?
    local elapsed=$((SECONDS - start))
    local summary
    summary=$(grep -E "states, .* rules fired" "$dir/verifier.log" | tail -1 | sed 's/^[[:space:]]*//')
    echo "   exit $status after ${elapsed} s: ${summary:-no summary}"

    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: time-out"
        failed=$((failed + 1))
    elif [ -z "$expect" ]; then
        if [ "$status" -eq 0 ] && grep -q "No error found" "$dir/verifier.log"; then
            echo "PASS $name"
            passed=$((passed + 1))
        else
            grep -E "failed|violated|error" "$dir/verifier.log" | head -3
            echo "FAIL $name: see $dir/verifier.log"
            failed=$((failed + 1))
        fi
    elif [ "$status" -ne 0 ] && grep -qF "$expect" "$dir/verifier.log"; then
        echo "PASS $name: caught by \"$expect\""
        passed=$((passed + 1))
    else
        grep -E "failed|violated|error" "$dir/verifier.log" | head -3
        echo "FAIL $name: expected a failure on \"$expect\""
        failed=$((failed + 1))
    fi
}

command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; echo "0 passed, 1 failed"; exit 1; }

run design 0 ""
run seed-new-attempt-overruns-reader 1 'invariant "never read while written" failed'
run seed-gap-keeps-recording 2 'invariant "clip complete only after consecutive whole frames" failed'
run seed-ring-writer-ignores-reader 3 'invariant "never read while written" failed'
run seed-new-attempt-waits-on-request 4 'liveness property "recording completes" violated'
run seed-stale-read-advances-replay 5 'invariant "replay never passes the recording" failed'
run seed-reset-restarts-attempt 6 'attempt in use before an SDRAM-domain reset started again'
run seed-skip-keeps-chain 7 'grant without restart not the next stored frame after the last one granted'
run seed-cut-after-grant-keeps-chain 8 'grant without restart not the next stored frame after the last one granted'
run seed-cut-before-grant-keeps-chain 9 'grant without restart not the next stored frame after the last one granted'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
