#!/bin/sh
# Planted faults that the block testbench must catch
#
# usage: run_mutants.sh BUILD_FOLDER MODEL_LIB

build=$1
model_lib=$2
caught=0
missed=0

while IFS='	' read -r name file expression; do
    case $name in "#"* | "") continue ;; esac
    echo "mutant $name: $file"
    work=$build/mutants/$name
    rm -rf "$work"
    mkdir -p "$work/rtl"
    cp rtl/block/*.sv rtl/block/*.vlt "$work/rtl/" 2>/dev/null

    # Plant the fault and insist that it changed the file
    sed "$expression" "$file" > "$work/rtl/$(basename "$file")"
    if cmp -s "$file" "$work/rtl/$(basename "$file")"; then
        echo "mutant $name: pattern no longer matches $file"
        missed=$((missed + 1))
        continue
    fi

    if ! verilator --cc --exe --build -j 8 -Wno-fatal --top-module bvm_block -Mdir "$work/obj" \
        -CFLAGS "-std=c++17 -O2 -I$(pwd)/model/include -I$(pwd)/tb/block" -LDFLAGS "$model_lib" \
        "$work"/rtl/*.vlt "$work"/rtl/*.sv rtl/wrap/fpga/*.sv \
        "$(pwd)/tb/block/block_tb.cpp" "$(pwd)/tb/block/bench.cpp" -o Vbvm_block > "$work/build.log" 2>&1; then
        echo "mutant $name: build failed, see $work/build.log"
        missed=$((missed + 1))
        continue
    fi

    if "$work/obj/Vbvm_block" --view fpga --cases tests/cases > "$work/run.log" 2>&1; then
        echo "mutant $name: MISSED, every case passed"
        missed=$((missed + 1))
    else
        echo "mutant $name: caught ($(tail -n 1 "$work/run.log"))"
        grep -m 2 MISMATCH "$work/run.log"
        caught=$((caught + 1))
    fi
done < tb/block/mutants.txt

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
