#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_front_end.sh
# Builds and runs the front-end unit testbench
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/front/unit}
seeds=${SEEDS:-"1 2 3"}

mkdir -p "$build"
cd "$root"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-LATCH \
    --x-assign unique --x-initial unique \
    --top-module front_end_unit_tb \
    --Mdir "$build/obj" -o front_end_unit_tb \
    tests/models/ICGx1_ASAP7_75t_R.v \
    tests/models/fakeram_256x128.v \
    rtl/clock_gate.sv \
    rtl/sram_256x128.sv \
    rtl/carry_save_tree.sv \
    rtl/squarer.sv \
    rtl/line_buffer.sv \
    rtl/occlusion_check.sv \
    rtl/flow_input.sv \
    tests/unit/front_end_unit_tb.sv \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

status=0
for seed in $seeds; do
    log="$build/seed_$seed.log"
    if ! "$build/obj/front_end_unit_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1; then
        status=1
    fi
    if [ "$(tail -n 1 "$log")" != "BENCH PASS" ] && ! grep -q "^BENCH PASS" "$log"; then
        status=1
    fi
    if grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
        status=1
    fi
    echo "seed $seed: $(grep -E '^BENCH|%Error|Assertion' "$log" | head -n 1)"
done

exit $status
