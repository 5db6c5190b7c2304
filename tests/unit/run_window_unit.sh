#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_window_unit.sh
# Builds and runs the window unit testbench
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/window/unit}
seeds=${SEEDS:-"1 2 3"}

mkdir -p "$build"
cd "$root"

verilator --binary --timing -j 4 -Wno-fatal -Wno-LATCH \
    --x-assign unique --x-initial unique \
    --top-module window_unit_unit_tb \
    --Mdir "$build/obj" -o window_unit_unit_tb \
    tests/models/ICGx1_ASAP7_75t_R.v \
    tests/models/fakeram7_256x34.v \
    tests/models/fakeram7_256x32.v \
    rtl/clock_gate.sv \
    rtl/sram_256x34.sv \
    rtl/sram_256x32.sv \
    rtl/vote_sum.sv \
    rtl/weight_lookup.sv \
    rtl/window_unit.sv \
    tests/unit/window_unit_unit_tb.sv \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
for seed in $seeds; do
    log="$build/seed_$seed.log"
    if ! "$build/obj/window_unit_unit_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1; then
        status=1
    fi
    if [ "$(tail -n 1 "$log")" != "BENCH PASS" ] && ! grep -q "^BENCH PASS" "$log"; then
        status=1
    fi
    if grep -q -E "BENCH FAIL|%Error" "$log"; then
        status=1
    fi
    echo "seed $seed: $(grep -E '^BENCH|%Error' "$log" | head -n 1)"
done

# Four-state run, with unwritten macro words unknown
iverilog -g2012 -o "$build/window_unit_unit_tb.vvp" -s window_unit_unit_tb \
    tests/models/ICGx1_ASAP7_75t_R.v \
    tests/models/fakeram7_256x34.v \
    tests/models/fakeram7_256x32.v \
    rtl/clock_gate.sv \
    rtl/sram_256x34.sv \
    rtl/sram_256x32.sv \
    rtl/vote_sum.sv \
    rtl/weight_lookup.sv \
    rtl/window_unit.sv \
    tests/unit/window_unit_unit_tb.sv \
    > "$build/icarus_build.log" 2>&1 || { cat "$build/icarus_build.log"; exit 1; }

log="$build/icarus_seed_1.log"
vvp -n "$build/window_unit_unit_tb.vvp" +seed=1 > "$log" 2>&1 || status=1
if ! grep -q "^BENCH PASS" "$log" || grep -q -E "BENCH FAIL|ERROR|Error" "$log"; then
    status=1
fi
echo "icarus seed 1: $(grep -E '^BENCH|ERROR|Error' "$log" | head -n 1)"

exit $status
