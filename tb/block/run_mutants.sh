#!/bin/sh
# Planted faults that the block testbench must catch
#
# usage: run_mutants.sh BUILD_FOLDER MODEL_LIB [JOBS]

build=$1
model_lib=$2
jobs=${3:-3}
results=$build/mutants/results
rm -rf "$build/mutants"
mkdir -p "$results"

# Work from a copy of the list, so that an edit during the run changes nothing
list=$build/mutants/list.txt
grep -v -e '^#' -e '^$' tb/block/mutants.txt > "$list"

# Build and run one mutant, leaving its verdict in the results folder
run_one() {
    name=$1
    file=$2
    expression=$3
    work=$build/mutants/$name
    mkdir -p "$work/rtl"
    cp rtl/block/*.sv rtl/block/*.vlt "$work/rtl/" 2>/dev/null

    # Plant the fault and insist that it changed the file
    sed "$expression" "$file" > "$work/rtl/$(basename "$file")"
    if cmp -s "$file" "$work/rtl/$(basename "$file")"; then
        echo "mutant $name: pattern no longer matches $file" | tee "$results/$name.missed"
        return
    fi

    if ! verilator --cc --exe --build -j 4 -Wno-fatal --top-module bvm_block -Mdir "$work/obj" \
        -CFLAGS "-std=c++17 -O2 -I$(pwd)/model/include -I$(pwd)/tb/block" -LDFLAGS "$model_lib" \
        "$work"/rtl/*.vlt "$work"/rtl/*.sv rtl/wrap/fpga/*.sv \
        "$(pwd)/tb/block/block_tb.cpp" "$(pwd)/tb/block/bench.cpp" -o Vbvm_block > "$work/build.log" 2>&1; then
        echo "mutant $name: build failed, see $work/build.log" | tee "$results/$name.missed"
        return
    fi

    if "$work/obj/Vbvm_block" --view fpga --cases tests/cases --fail-fast > "$work/run.log" 2>&1; then
        echo "mutant $name: MISSED, every case passed" | tee "$results/$name.missed"
    else
        {
            echo "mutant $name: caught by $(awk '/^case /{name = $2} /^  FAIL/{print name; exit}' "$work/run.log")"
            grep -m 2 MISMATCH "$work/run.log"
        } | tee "$results/$name.caught"
    fi
}

# Run the mutants a few at a time, each away from the list on standard input
running=0
equivalent=0
while IFS='	' read -r name file expression status; do
    if [ "$status" = "equivalent" ]; then
        if sed "$expression" "$file" | cmp -s - "$file"; then
            echo "mutant $name: pattern no longer matches $file" | tee "$results/$name.missed"
        else
            echo "mutant $name: listed as equivalent, not run"
            equivalent=$((equivalent + 1))
        fi
        continue
    fi
    echo "mutant $name: $file"
    run_one "$name" "$file" "$expression" < /dev/null &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait
        running=0
    fi
done < "$list"
wait

caught=$(find "$results" -name '*.caught' | wc -l)
missed=$(find "$results" -name '*.missed' | wc -l)
listed=$(($(wc -l < "$list") - equivalent))
if [ $((caught + missed)) -ne "$listed" ]; then
    echo "mutants: $listed to run, $((caught + missed)) gave a verdict"
    missed=$((listed - caught))
fi
echo "mutants: $equivalent listed as equivalent"
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
