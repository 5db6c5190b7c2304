#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_shift.sh
# Scan shift simulation through every chain
# ------------------------------------------------------------------------------

# usage: scan_shift.sh DATABASE.odb|NETLIST.v OUTPUT_FOLDER
set -u -o pipefail
export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../.." && pwd)
checks=$root/signoff/checks
source_file=${1:-}
out=${2:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
nldm=$flow_home/platforms/asap7/lib/NLDM
liberty=("$nldm/asap7sc7p5t_*_LVT_TT_*" "$nldm/asap7sc7p5t_*_RVT_TT_*" "$nldm/asap7sc7p5t_*_SLVT_TT_*")
sram_models=("$root"/tests/models/fakeram*.v)

fail() {
    echo "CHECK scan_shift FAIL $*"
    exit 1
}

# ---------------------------------------------------------------- inputs
[ -n "$source_file" ] && [ -n "$out" ] || fail "usage: scan_shift.sh DATABASE.odb|NETLIST.v OUTPUT_FOLDER"
[ -f "$source_file" ] || fail "missing $source_file"
[ -e "${sram_models[0]}" ] || fail "no SRAM models in tests/models"
mkdir -p "$out" || fail "cannot create $out"

# ---------------------------------------------------------------- netlist
case $source_file in
    *.odb)
        netlist=$out/netlist.v
        CHECK_ODB=$source_file CHECK_NETLIST=$netlist \
            openroad -exit -no_splash -threads 1 "$checks/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
            || fail "openroad could not write the netlist of $source_file (see $out/write_netlist.log)"
        ;;
    *.v)
        netlist=$source_file
        ;;
    *)
        fail "$source_file is neither a database nor a netlist"
        ;;
esac

# ---------------------------------------------------------------- models and expected chains
python3 "$checks/cell_models.py" "$netlist" "$out/cells.v" --models "${sram_models[@]}" \
    --liberty "${liberty[@]}" > "$out/models.log" 2>&1 \
    || fail "cell models not written (see $out/models.log)"

# A broken trace still runs the simulation, so that both verdicts are seen
python3 "$checks/scan_trace.py" "$netlist" "$out/expected.hex" --list "$out/chains.txt" \
    --liberty "${liberty[@]}" > "$out/trace.log" 2>&1
trace_status=$?
grep -q '^TRACE .* chains whole' "$out/trace.log" || fail "chain trace did not finish (see $out/trace.log)"

# ---------------------------------------------------------------- simulation
iverilog -g2012 -o "$out/shift.vvp" -s scan_shift_tb "$root/tests/scan/scan_shift_tb.sv" \
    "$netlist" "$out/cells.v" "${sram_models[@]}" > "$out/compile.log" 2>&1 \
    || fail "iverilog could not build the bench (see $out/compile.log)"

timeout 3600 vvp -n "$out/shift.vvp" +expected="$out/expected.hex" > "$out/shift.log" 2>&1 \
    || fail "simulation stopped with status $? (see $out/shift.log)"

# ---------------------------------------------------------------- verdict
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$out/shift.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $out/shift.log"
grep '^SCAN chain' "$out/shift.log" | grep -v 'as traced' | head -16
grep '^TRACE chain .* broken' "$out/trace.log"

lengths=$(grep -oE 'length [0-9]+' "$out/trace.log" | awk '{print $2}' | sort -n)
flops=$(echo "$lengths" | awk '{total += $1} END {print total + 0}')
shortest=$(echo "$lengths" | head -1)
longest=$(echo "$lengths" | tail -1)
figure="$(grep -c 'as traced' "$out/shift.log") of 16 chains shift as traced, $flops flops, lengths ${shortest:-0} to ${longest:-0}, on $source_file"

if [ "$trace_status" -eq 0 ] && [[ $verdict == "SCAN PASS"* ]] && ! grep -q '^SCAN FAIL' "$out/shift.log"; then
    echo "CHECK scan_shift PASS $figure"
    exit 0
fi
fail "$figure; $verdict"
