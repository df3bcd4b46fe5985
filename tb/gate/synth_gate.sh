#!/usr/bin/env bash
# Gate-level netlist of bvm_fpga
set -euo pipefail

out=${1:?usage: synth_gate.sh <output dir> [-G NAME=VALUE ...]}
shift
mkdir -p "$out"

# Collect the FPGA view sources
{
    echo flow/ecp5_prims.sv
    find rtl/lib rtl/block rtl/wrap/fpga rtl/fpga -name '*.sv' ! -name bvm_top.sv | sort
} > "$out/rtl.f"
echo "gate: synthesizing bvm_fpga from $(wc -l < "$out/rtl.f") files"

# Keep the nets on the block ports, because the testbench watches them
block_ports="rst_core block_psel penable block_pready pix_tag res_valid res_ready res_sor res_eor res_space"
keep=""
for net in $block_ports; do
    keep="$keep w:$net"
done

# Synthesize as in the full flow, then rename the top for the gate wrapper
yosys -q -l "$out/yosys.log" -p "
    read_slang -f $out/rtl.f --top bvm_fpga $*
    hierarchy -top bvm_fpga
    setattr -set keep 1 $keep
    synth_ecp5 -nowidelut -top bvm_fpga
    tee -o $out/utilization.txt stat
    rename bvm_fpga bvm_fpga_netlist
    write_verilog -noattr $out/netlist.v
"
echo "gate: netlist $out/netlist.v"
grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18X18D|TRELLIS_DPR16X4|PFUMX|L6MUX21)$' "$out/utilization.txt" \
    | sed 's/^ */gate:   /'
