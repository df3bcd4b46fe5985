#!/usr/bin/env bash
# Place and route of bvm_top
set -euo pipefail

netlist=${1:?usage: flow/pnr.sh <netlist json> <output dir> <seed> [--pack-only]}
out=${2:?usage: flow/pnr.sh <netlist json> <output dir> <seed> [--pack-only]}
seed=${3:?usage: flow/pnr.sh <netlist json> <output dir> <seed> [--pack-only]}
mode=${4:-}
mkdir -p "$out"

device=(--85k --package CABGA756 --speed 8 --lpf constr/bvm_top.lpf)

# Pack only, for CI
if [ "$mode" = "--pack-only" ]; then
    echo "pnr: packing $netlist"
    nextpnr-ecp5 "${device[@]}" --json "$netlist" --pack-only --log "$out/pack.log" --quiet
    echo "pnr: pack log $out/pack.log"
    exit 0
fi

# Skip when the same netlist, constraints and scripts were routed with this seed
inputs=$( (cat "$netlist" constr/bvm_top.lpf flow/place_regions.py "$0"; echo "$seed") | sha256sum | cut -d' ' -f1)
if [ -f "$out/bvm_top.config" ] && [ "$(cat "$out/inputs.sha256" 2>/dev/null)" = "$inputs" ]; then
    echo "pnr: seed $seed inputs unchanged since the last run, results in $out kept"
    exit 0
fi
rm -f "$out/inputs.sha256"

# Place, route and time with the given seed
echo "pnr: seed $seed, log $out/pnr.log"
nextpnr-ecp5 "${device[@]}" --json "$netlist" \
    --placer static --seed "$seed" \
    --pre-place flow/place_regions.py \
    --report "$out/report.json" --detailed-timing-report \
    --placed-svg "$out/placed.svg" \
    --write "$out/routed.json" \
    --textcfg "$out/bvm_top.config" \
    --log "$out/pnr.log" --quiet
echo "$inputs" > "$out/inputs.sha256"
echo "pnr: seed $seed finished, config $out/bvm_top.config"
