#!/usr/bin/env bash
# Out-of-context timing of one unit
set -euo pipefail

top=${1:?usage: flow/ooc.sh <top> <clock MHz> <output dir> <sources...>}
mhz=${2:?usage: flow/ooc.sh <top> <clock MHz> <output dir> <sources...>}
out=${3:?usage: flow/ooc.sh <top> <clock MHz> <output dir> <sources...>}
shift 3
mkdir -p "$out"
printf '%s\n' flow/ecp5_prims.sv "$@" > "$out/rtl.f"

# Synthesize the unit alone
echo "ooc: synthesizing $top from $# files"
yosys -q -l "$out/yosys.log" -p "
    read_slang -D BVM_OOC -f $out/rtl.f --top $top
    hierarchy -top $top
    synth_ecp5 -nowidelut -top $top -json $out/$top.json
    tee -o $out/utilization.txt stat
"

# Place and route without I/O buffers at the target frequency
echo "ooc: placing and routing $top at $mhz MHz"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$out/$top.json" --freq "$mhz" \
    --placer static --seed 1 \
    --report "$out/report.json" --detailed-timing-report \
    --log "$out/pnr.log" --quiet
echo "ooc: $top done, log $out/pnr.log"
