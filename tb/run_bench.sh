#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_bench.sh
# Builds the top-level testbench and runs its runs
# -----------------------------------------------------------------------------

# usage: tb/run_bench.sh DESIGN_JSON [RTL_FOLDER]
#
# Runs each plusargs entry of the design description's bench, as signoff does,
# on that description's RTL or on the same file names in RTL_FOLDER. The
# environment can set BUILD_DIR, EXTRA (plusargs added to every run), RUNS
# (plusargs entries separated by ';', in place of the description's), JOBS
# (build jobs, default 4) and SIMULATOR (verilator or icarus). The build is
# reused while no source is newer than it.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-}
rtl_folder=${2:-}
simulator=${SIMULATOR:-verilator}
extra=${EXTRA:-}

[ -f "$root/$design" ] || [ -f "$design" ] || {
    echo "usage: tb/run_bench.sh DESIGN_JSON [RTL_FOLDER]"
    echo "0 passed, 1 failed"
    exit 1
}
cd "$root"
name=$(basename "$design" .json)
build=${BUILD_DIR:-$root/build/bench_runs/$name}
mkdir -p "$build"

# Files and runs from the description
mapfile -t files < <(python3 - "$design" "$rtl_folder" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
folder = sys.argv[2]
for path in design["files"]:
    print(os.path.join(folder, os.path.basename(path)) if folder else path)
EOF
)
if [ -n "${RUNS:-}" ]; then
    IFS=';' read -r -a runs <<< "$RUNS"
else
    mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi
models=(tests/models/ICGx1_ASAP7_75t_R.v tests/models/fakeram_256x128.v
        tests/models/fakeram7_256x34.v tests/models/fakeram7_256x32.v)
bench=(tb/snare_ofr_tb_pkg.sv tb/snare_ofr_tb.sv)

for file in "${files[@]}"; do
    [ -f "$file" ] || { echo "missing RTL file $file"; echo "0 passed, 1 failed"; exit 1; }
done

# Build, unless the last build is newer than every source
binary=$build/obj/bench
[ "$simulator" = icarus ] && binary=$build/bench.vvp
stale=1
if [ -f "$binary" ] && [ -f "$build/sources" ] \
    && [ "$(printf '%s\n' "${models[@]}" "${files[@]}" "${bench[@]}")" = "$(cat "$build/sources")" ] \
    && [ -z "$(find "${models[@]}" "${files[@]}" "${bench[@]}" -newer "$binary")" ]; then
    stale=0
fi
start=$(date +%s)
if [ $stale -eq 0 ]; then
    true
elif [ "$simulator" = icarus ]; then
    iverilog -g2012 -o "$build/bench.vvp" -s snare_ofr_tb \
        "${models[@]}" "${files[@]}" "${bench[@]}" > "$build/build.log" 2>&1
else
    verilator --binary --timing --timescale 1ns/1ps -j "${JOBS:-4}" --threads 1 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --x-assign unique --x-initial unique --output-groups 4 --output-split-cfuncs 1000 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --top-module snare_ofr_tb --Mdir "$build/obj" -o bench \
        "${models[@]}" "${files[@]}" "${bench[@]}" > "$build/build.log" 2>&1
fi
if [ $? -ne 0 ]; then
    tail -n 30 "$build/build.log"
    echo "build failed: $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi
printf '%s\n' "${models[@]}" "${files[@]}" "${bench[@]}" > "$build/sources"
echo "build: $(( $(date +%s) - start )) s"

# Runs
passed=0
failed=0
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
for entry in "${runs[@]}"; do
    label=$(echo "$entry $extra" | tr -s ' ' | sed 's/^ //; s/ $//; s/+//g; s/ /,/g')
    log="$build/run.$label.log"
    read -r -a arguments <<< "$entry $extra"
    start=$(date +%s.%N)
    if [ "$simulator" = icarus ]; then
        timeout 1800 vvp -n "$build/bench.vvp" "${arguments[@]}" +period_ns="$period" > "$log" 2>&1
    else
        timeout 1800 "$build/obj/bench" +verilator+seed+1 "${arguments[@]}" +period_ns="$period" > "$log" 2>&1
    fi
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v -E '^- |^\s*$' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q -E 'BENCH FAIL|ERROR|%Error|Assertion failed' "$log"; then
        passed=$((passed + 1))
        printf '%-48s pass  %6.1f s\n' "$label" "$seconds"
    else
        failed=$((failed + 1))
        printf '%-48s FAIL  %6.1f s  %s\n' "$label" "$seconds" "$log"
        grep -E 'ERROR|BENCH FAIL|%Error' "$log" | head -n 5 | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
