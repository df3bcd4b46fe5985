#!/bin/bash
# Frame-store model runs

set -u
model=$1
out=$2
limit=${MODEL_TIMEOUT:-300}
jobs=${MODEL_JOBS:-4}
passed=0
failed=0
mkdir -p "$out"

# Each variant: name, SEED, CONTINUOUS_MODE and the check it must fail on.
# A dash in place of the check means the run must pass.
variants=(
    "design 0 1 -"
    "seed-new-attempt-overruns-reader 1 1 invariant \"never read while written\" failed"
    "seed-gap-keeps-recording 2 1 invariant \"clip complete only after consecutive whole frames\" failed"
    "seed-ring-writer-ignores-reader 3 1 invariant \"never read while written\" failed"
    "seed-new-attempt-waits-on-request 4 0 liveness property \"recording completes\" violated"
    "seed-stale-read-advances-replay 5 1 invariant \"replay never passes the recording\" failed"
    "seed-reset-restarts-attempt 6 1 attempt in use before an SDRAM-domain reset started again"
    "seed-skip-keeps-chain 7 1 grant without restart not the next stored frame after the last one granted"
    "seed-cut-after-grant-keeps-chain 8 1 grant without restart not the next stored frame after the last one granted"
    "seed-cut-before-grant-keeps-chain 9 1 grant without restart not the next stored frame after the last one granted"
    "seed-readback-granted-while-recording 10 1 read-back granted outside a complete clip"
    "seed-readback-hold-dropped-by-mode-change 11 1 invariant \"read-back holds its slot until it ends\" failed"
    "seed-readback-record-entry-ignores-hold 12 1 invariant \"never read while written\" failed"
    "seed-readback-hold-survives-sdram-reset 13 1 read-back asked while one is held"
    "seed-readback-request-delays-recording 14 0 liveness property \"recording completes\" violated"
)

# Write one variant of the model and compile its verifier.
build() {
    local name=$1 seed=$2 continuous=$3
    local dir=$out/$name
    mkdir -p "$dir"
    rm -f "$dir/verifier" "$dir/build.log"
    sed -E "s/^  SEED: [0-9]+;/  SEED: $seed;/; s/^  CONTINUOUS_MODE: [0-9]+;/  CONTINUOUS_MODE: $continuous;/" \
        "$model" > "$dir/frame_store.m"
    if ! grep -q "^  SEED: $seed;" "$dir/frame_store.m" \
        || ! grep -q "^  CONTINUOUS_MODE: $continuous;" "$dir/frame_store.m"; then
        echo "SEED or CONTINUOUS_MODE line not found in $model" > "$dir/build.log"
        return
    fi
    rumur --quiet --output "$dir/verifier.c" "$dir/frame_store.m" >> "$dir/build.log" 2>&1 \
        && gcc -std=c11 -O2 -mcx16 -o "$dir/verifier" "$dir/verifier.c" -lpthread >> "$dir/build.log" 2>&1
}

# Run one verifier under the time limit. A seeded variant passes only if the
# verifier fails on the expected check.
run() {
    local name=$1 expect=$2
    local dir=$out/$name
    if [ ! -x "$dir/verifier" ]; then
        head -3 "$dir/build.log"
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

# Compile the verifiers, several at a time, since each takes a few seconds
echo "== generating and compiling ${#variants[@]} verifiers, $jobs at a time"
for variant in "${variants[@]}"; do
    read -r name seed continuous _ <<< "$variant"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    build "$name" "$seed" "$continuous" &
done
wait

# Run them one after the other, the design first
for variant in "${variants[@]}"; do
    read -r name _ _ expect <<< "$variant"
    [ "$expect" = "-" ] && expect=""
    run "$name" "$expect"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
