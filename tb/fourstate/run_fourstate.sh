#!/usr/bin/env bash
# Four-state run of bvm_fpga in Icarus
#
# usage: run_fourstate.sh BUILD_DIR [selftest]

set -u
cd "$(dirname "$0")/../.."
out=${1:?usage: run_fourstate.sh BUILD_DIR [selftest]}
mode=${2:-}
mkdir -p "$out"
passed=0
failed=0

# Collect the FPGA view sources
find rtl/lib rtl/block rtl/wrap/fpga rtl/fpga -name '*.sv' ! -name bvm_top.sv | sort > "$out/rtl.f"
echo "four-state: $(wc -l < "$out/rtl.f") RTL files"

# Compile, and report every construct that Icarus refuses. The sensitivity
# note on constant selects in always_* is not a refusal.
compile() {
    local list=$1 image=$2 log=$3
    iverilog -g2012 -o "$image" -s fourstate_tb tb/fourstate/fourstate_tb.sv -c "$list" > "$log" 2>&1
    local status=$?
    grep -v 'sorry: constant selects' "$log" | grep -E 'sorry|error' > "$log.refused"
    return $status
}

# Rewrite 'x inside {A, B}' as '(x == A || x == B)' in a copy of each file
# that Icarus refuses for it, so the rest of the design still runs
rewrite_inside() {
    local list=$1 copies=$2
    mkdir -p "$copies"
    python3 - "$list" "$copies" <<'EOF'
import re
import sys
from pathlib import Path

listing, copies = Path(sys.argv[1]), Path(sys.argv[2])
pattern = re.compile(r"([A-Za-z_][\w\[\]\.]*)\s+inside\s*\{([^}]*)\}")
files = []
for name in listing.read_text().split():
    text = Path(name).read_text()
    if not pattern.search(text):
        files.append(name)
        continue
    for number, line in enumerate(text.splitlines(), 1):
        if pattern.search(line):
            print(f"four-state: rewriting {name}:{number}: {line.strip()}")
    def expand(match):
        return "(" + " || ".join(f"{match.group(1)} == {value.strip()}" for value in match.group(2).split(",")) + ")"
    copy = copies / Path(name).name
    copy.write_text(pattern.sub(expand, text))
    files.append(str(copy))
listing.write_text("\n".join(files) + "\n")
EOF
}

# Run one image and judge its log
run() {
    local name=$1 image=$2 expect=$3
    shift 3
    local log=$out/$name.log
    vvp -n "$image" "$@" > "$log" 2>&1
    local status=$?
    local asserts
    asserts=$(grep -c '^ERROR:' "$log")
    grep -E '^fourstate: (FAIL|pass register)|^ERROR:' "$log" | head -12 | sed 's/^/    /'
    tail -n 3 "$log" | grep -E '^[0-9]+ passed' | sed 's/^/    /'
    if [ "$expect" = pass ]; then
        if [ "$status" = 0 ] && [ "$asserts" = 0 ] && grep -q '^[0-9]* passed, 0 failed' "$log"; then
            echo "four-state: $name passed"
            passed=$((passed + 1))
        else
            echo "four-state: $name FAILED ($asserts assertion error(s)), log $log"
            failed=$((failed + 1))
        fi
    else
        if [ "$status" != 0 ] && grep -q '^fourstate: FAIL' "$log"; then
            echo "four-state: planted $name caught"
            passed=$((passed + 1))
        else
            echo "four-state: planted $name NOT caught, log $log"
            failed=$((failed + 1))
        fi
    fi
}

rewritten=0
if ! compile "$out/rtl.f" "$out/fourstate.vvp" "$out/compile.log"; then
    echo "four-state: Icarus refuses part of the RTL:"
    sed 's/^/    /' "$out/compile.log.refused"
    if grep -q 'inside' "$out/compile.log.refused"; then
        rewrite_inside "$out/rtl.f" "$out/rewritten"
        rewritten=$(ls "$out/rewritten" | wc -l)
    fi
    if ! compile "$out/rtl.f" "$out/fourstate.vvp" "$out/compile.log"; then
        echo "four-state: compilation failed, log $out/compile.log"
        sed 's/^/    /' "$out/compile.log.refused"
        echo "$passed passed, 1 failed"
        exit 1
    fi
fi

if [ "$mode" = selftest ]; then
    # A reset removed from the heartbeat counter leaves led[0] unknown
    planted=$out/planted
    mkdir -p "$planted"
    sed 's/core_heartbeat <= '"'"'0;/core_heartbeat <= core_heartbeat;/' rtl/fpga/bvm_fpga.sv > "$planted/bvm_fpga.sv"
    if cmp -s rtl/fpga/bvm_fpga.sv "$planted/bvm_fpga.sv"; then
        echo "four-state: planted fault heartbeat did not apply"
        failed=$((failed + 1))
    else
        sed "s|^rtl/fpga/bvm_fpga.sv\$|$planted/bvm_fpga.sv|" "$out/rtl.f" > "$planted/rtl.f"
        if compile "$planted/rtl.f" "$planted/heartbeat.vvp" "$planted/compile.log"; then
            run heartbeat "$planted/heartbeat.vvp" fail
        else
            echo "four-state: planted fault heartbeat does not compile"
            failed=$((failed + 1))
        fi
    fi

    # An unknown RXF# from the host must spoil the register reads
    run rxf "$out/fourstate.vvp" fail +plant=rxf
else
    echo "four-state: running the reset check"
    run reset "$out/fourstate.vvp" pass
    if [ "$rewritten" != 0 ]; then
        echo "four-state: FAILED because $rewritten file(s) ran as rewritten copies, see above"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
