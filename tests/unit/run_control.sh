#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_control.sh
# Build and run the control unit testbench
# -----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/control}
seeds=${SEEDS:-"1 2 3"}

mkdir -p "$build"
cd "$root"

# Build
verilator --binary --timing -j 4 --threads 1 \
    --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-LATCH -Wno-UNUSEDSIGNAL \
    --top-module control_unit_tb \
    --Mdir "$build/obj" -o control_unit_tb \
    rtl/clock_gate.sv rtl/reset_sync.sv rtl/reset_tree.sv rtl/axi_regs.sv rtl/config_copy.sv \
    tests/models/ICGx1_ASAP7_75t_R.v tests/unit/control_unit_tb.sv \
    > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

# Runs from random start states
status=0
for seed in $seeds; do
    log="$build/run_seed$seed.log"
    if "$build/obj/control_unit_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 \
        && grep -q '^BENCH PASS' "$log" && ! grep -q -E '^ERROR|BENCH FAIL' "$log"; then
        echo "seed $seed: pass"
    else
        echo "seed $seed: FAIL (see $log)"
        grep -E '^ERROR|BENCH' "$log" | head -20
        status=1
    fi
done
# Four-state run with unknown initial values
iverilog -g2012 -o "$build/control_unit_tb.vvp" -s control_unit_tb \
    rtl/clock_gate.sv rtl/reset_sync.sv rtl/reset_tree.sv rtl/axi_regs.sv rtl/config_copy.sv \
    tests/models/ICGx1_ASAP7_75t_R.v tests/unit/control_unit_tb.sv \
    > "$build/iverilog.log" 2>&1 || { cat "$build/iverilog.log"; exit 1; }
log="$build/run_icarus.log"
if vvp -n "$build/control_unit_tb.vvp" > "$log" 2>&1 \
    && grep -q '^BENCH PASS' "$log" && ! grep -q -E '^ERROR|BENCH FAIL' "$log"; then
    echo "icarus: pass"
else
    echo "icarus: FAIL (see $log)"
    grep -E '^ERROR|BENCH' "$log" | head -20
    status=1
fi

exit $status
