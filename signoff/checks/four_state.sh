#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# four_state.sh
# Four-state reset simulation of the RTL
# ------------------------------------------------------------------------------

# usage: four_state.sh OUTPUT_FOLDER [RTL_FOLDER]
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-}
rtl=${2:-$root/rtl}

fail() {
    echo "CHECK four_state FAIL $*"
    exit 1
}

# ---------------------------------------------------------------- sources
[ -n "$out" ] || fail "usage: four_state.sh OUTPUT_FOLDER [RTL_FOLDER]"
mkdir -p "$out" || fail "cannot create $out"

# design.json gives the RTL files in order; RTL_FOLDER stands in for rtl/
files=$(python3 - "$root/design.json" "$rtl" <<'PYTHON'
import json, os, sys
for name in json.load(open(sys.argv[1]))['files']:
    if not name.startswith('rtl/'):
        sys.exit('design file %s is outside rtl/' % name)
    print(os.path.join(sys.argv[2], name[len('rtl/'):]))
PYTHON
) || fail "design.json not read"

models=("$root"/tests/models/*.v)
for file in $files "${models[@]}" "$root/tests/four_state/four_state_tb.sv"; do
    [ -f "$file" ] || fail "missing $file"
done

# ---------------------------------------------------------------- simulation
# Icarus leaves every register at X until a reset or a load sets it
iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb "${models[@]}" $files \
    "$root/tests/four_state/four_state_tb.sv" > "$out/compile.log" 2>&1 \
    || fail "iverilog could not build the bench (see $out/compile.log)"

timeout 600 vvp -n "$out/four_state.vvp" > "$out/four_state.log" 2>&1 \
    || fail "simulation stopped with status $? (see $out/four_state.log)"

# ---------------------------------------------------------------- verdict
verdict=$(grep -E '^FOURSTATE (PASS|FAIL)' "$out/four_state.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $out/four_state.log"
grep -E '^FOURSTATE .* is ' "$out/four_state.log"

if [[ $verdict == "FOURSTATE PASS"* ]] && ! grep -q '^FOURSTATE FAIL' "$out/four_state.log"; then
    echo "CHECK four_state PASS no control output unknown: ${verdict#FOURSTATE PASS }, rst_n 8 clk and aresetn 4 aclk cycles, RTL in $rtl"
    exit 0
fi
fail "${verdict#FOURSTATE FAIL }, RTL in $rtl"
