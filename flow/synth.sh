#!/usr/bin/env bash
# Full-design synthesis
set -euo pipefail

out=${1:?usage: flow/synth.sh <output dir> [extra sources...]}
shift
mkdir -p "$out"

# Collect the FPGA view sources
{
    echo flow/ecp5_prims.sv
    find rtl/lib rtl/block rtl/wrap/fpga rtl/fpga -name '*.sv' | sort
    find rtl/wrap -maxdepth 1 -name '*.sv' | sort
    for extra in "$@"; do echo "$extra"; done
} > "$out/rtl.f"
echo "synth: $(wc -l < "$out/rtl.f") source files listed in $out/rtl.f"

# Skip when the netlist was made from the same content, whatever the file dates
inputs=$( { cat "$out/rtl.f"; xargs -d '\n' cat "$0" < "$out/rtl.f"; } | sha256sum | cut -d' ' -f1)
if [ -f "$out/bvm_top.json" ] && [ "$(cat "$out/inputs.sha256" 2>/dev/null)" = "$inputs" ]; then
    echo "synth: inputs unchanged since the last run, netlist $out/bvm_top.json kept"
    touch "$out/bvm_top.json"
    exit 0
fi
rm -f "$out/inputs.sha256"

# Elaborate, synthesize and write the netlist
yosys -q -l "$out/yosys.log" -p "
    read_slang -f $out/rtl.f --top bvm_top
    hierarchy -top bvm_top
    synth_ecp5 -nowidelut -top bvm_top -json $out/bvm_top.json
    tee -o $out/utilization.txt stat
"
echo "$inputs" > "$out/inputs.sha256"
echo "synth: netlist $out/bvm_top.json"
