#!/bin/bash
# Frame-store model runs

set -u
models=$1
out=$2
limit=${MODEL_TIMEOUT:-300}
jobs=${MODEL_JOBS:-4}
passed=0
failed=0
mkdir -p "$out"

# Each variant: model, name, constants and the check it must fail on.
# A dash in place of the check means the run must pass. Checks split by |
# are alternatives, for a bug that two checks catch at the same depth, since
# the search threads may reach either first.
variants=(
    "frame_store.m design SEED=0,CONTINUOUS_MODE=1 -"
    "frame_store.m seed-new-attempt-overruns-reader SEED=1,CONTINUOUS_MODE=1 invariant \"never read while written\" failed"
    "frame_store.m seed-gap-keeps-recording SEED=2,CONTINUOUS_MODE=1 invariant \"clip complete only after consecutive whole frames\" failed|grant without restart not the next stored frame after the last one granted"
    "frame_store.m seed-ring-writer-ignores-reader SEED=3,CONTINUOUS_MODE=1 invariant \"never read while written\" failed"
    "frame_store.m seed-new-attempt-waits-on-request SEED=4,CONTINUOUS_MODE=0 liveness property \"recording completes\" violated"
    "frame_store.m seed-stale-read-advances-replay SEED=5,CONTINUOUS_MODE=1 invariant \"replay never passes the recording\" failed"
    "frame_store.m seed-reset-restarts-attempt SEED=6,CONTINUOUS_MODE=1 attempt in use before an SDRAM-domain reset started again"
    "frame_store.m seed-skip-keeps-chain SEED=7,CONTINUOUS_MODE=1 grant without restart not the next stored frame after the last one granted"
    "frame_store.m seed-cut-after-grant-keeps-chain SEED=8,CONTINUOUS_MODE=1 grant without restart not the next stored frame after the last one granted"
    "frame_store.m seed-cut-before-grant-keeps-chain SEED=9,CONTINUOUS_MODE=1 grant without restart not the next stored frame after the last one granted"
    "frame_store.m seed-readback-granted-while-recording SEED=10,CONTINUOUS_MODE=1 read-back granted outside a complete clip"
    "frame_store.m seed-readback-hold-dropped-by-mode-change SEED=11,CONTINUOUS_MODE=1 invariant \"read-back holds its slot until it ends\" failed"
    "frame_store.m seed-readback-record-entry-ignores-hold SEED=12,CONTINUOUS_MODE=1 invariant \"never read while written\" failed"
    "frame_store.m seed-readback-hold-survives-sdram-reset SEED=13,CONTINUOUS_MODE=1 read-back asked while one is held"
    "frame_store.m seed-readback-request-delays-recording SEED=14,CONTINUOUS_MODE=0 liveness property \"recording completes\" violated"
    "hold.m hold-design SEED=0 -"
    "hold.m hold-seed-serve-during-marked-grant SEED=1 invariant \"held and marked numbers are the number served\" failed"
    "hold.m hold-seed-reset-clears-served SEED=2 a number names one frame"
    "hold.m hold-seed-release-ignores-readback SEED=3 invariant \"never read back while written\" failed"
    "hold.m hold-seed-release-moves-out-slot SEED=4 ring grant of the out slot"
    "hold.m hold-seed-abort-disarms SEED=5 liveness property \"hold request served\" violated"
    "hold.m hold-seed-readback-of-spare SEED=6 read-back granted for a slot that is not held"
    "hold.m hold-seed-writer-ignores-out-slot SEED=7 writer given the out slot"
    "hold.m hold-seed-end-serves-a-cycle-later SEED=8 liveness property \"hold request served\" violated"
    "hold.m hold-seed-hold-keeps-out-slot SEED=9 invariant \"held slot is the out slot\" failed"
    "hold.m hold-seed-ring-stops-while-held SEED=10 liveness property \"reader keeps delivering\" violated"
    "hold.m hold-seed-writer-never-takes-slot-23 SEED=11 no free ring slot"
    "hold.m hold-seed-writer-ignores-reader SEED=12 invariant \"never read while written\" failed"
    "hold.m hold-seed-test-entry-drops-read-back-slot SEED=13 invariant \"never read back while written\" failed"
    "hold.m hold-seed-test-entry-holds-marked-frame SEED=14 a number names one frame"
    "memtest.m memtest-design SEED=0 -"
    "memtest.m memtest-seed-engine-starts-at-entry SEED=1 invariant \"engine never runs beside a frame-store client\" failed"
    "memtest.m memtest-seed-marked-end-holds SEED=2 number lost by an entry into the memory test holds a frame|invariant \"nothing held in the memory test mode once the waits are over\" failed"
    "memtest.m memtest-seed-marked-abort-armed-again SEED=3 number lost by an entry into the memory test holds a frame"
    "memtest.m memtest-seed-idle-entry-keeps-clip SEED=4 clip read back after the memory test overwrote it|frame delivered after the memory test overwrote it"
    "memtest.m memtest-seed-engine-waits-for-armed SEED=5 liveness property \"memory test run starts\" violated"
    "memtest.m memtest-seed-engine-ignores-readback SEED=6 invariant \"engine never runs beside a frame-store client\" failed"
    "memtest.m memtest-seed-exit-keeps-run SEED=7 invariant \"engine never runs beside a frame-store client\" failed"
    "memtest.m memtest-seed-exit-forgets-release SEED=8 number lost by an entry into the memory test holds a frame"
    "memtest.m memtest-seed-test-mode-keeps-chain SEED=9 grant continues a chain that a mode change or an abort ended"
    "memtest.m memtest-seed-engine-ignores-writer SEED=10 invariant \"engine never runs beside a frame-store client\" failed"
    "memtest.m memtest-seed-engine-ignores-reader SEED=11 invariant \"engine never runs beside a frame-store client\" failed"
)

# Write one variant of a model and compile its verifier.
build() {
    local model=$1 name=$2 settings=$3
    local dir=$out/$name
    local file=$dir/$model
    mkdir -p "$dir"
    rm -f "$dir/verifier" "$dir/build.log"
    cp "$models/$model" "$file"
    local setting constant value
    for setting in ${settings//,/ }; do
        constant=${setting%=*}
        value=${setting#*=}
        sed -i -E "s/^  $constant: [0-9]+;/  $constant: $value;/" "$file"
        if ! grep -q "^  $constant: $value;" "$file"; then
            echo "$constant line not found in $models/$model" > "$dir/build.log"
            return
        fi
    done
    rumur --quiet --output "$dir/verifier.c" "$file" >> "$dir/build.log" 2>&1 \
        && gcc -std=c11 -O2 -mcx16 -o "$dir/verifier" "$dir/verifier.c" -lpthread >> "$dir/build.log" 2>&1
}

# Print the first of the expected checks that a log reports as failed.
caught_by() {
    local check
    local IFS='|'
    for check in $1; do
        if grep -qF "$check" "$2"; then
            echo "$check"
            return 0
        fi
    done
    return 1
}

# Run one verifier under the time limit. A seeded variant passes only if the
# verifier fails on the expected check, and every run must report its states.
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
    local summary caught
    summary=$(grep -E "[0-9]+ states, .* rules fired" "$dir/verifier.log" | tail -1 | sed 's/^[[:space:]]*//')
    echo "   exit $status after ${elapsed} s: ${summary:-no summary}"

    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: time-out"
        failed=$((failed + 1))
    elif [ -z "$summary" ]; then
        tail -3 "$dir/verifier.log"
        echo "FAIL $name: no state count"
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
    elif [ "$status" -ne 0 ] && caught=$(caught_by "$expect" "$dir/verifier.log"); then
        echo "PASS $name: caught by \"$caught\""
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
    read -r model name settings _ <<< "$variant"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    build "$model" "$name" "$settings" &
done
wait

# Run them one after the other, each model's design first
for variant in "${variants[@]}"; do
    read -r _ name _ expect <<< "$variant"
    [ "$expect" = "-" ] && expect=""
    run "$name" "$expect"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
