#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_median_lane.sh
# Build and run the median lane unit test
# -----------------------------------------------------------------------------

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${root}/build/lanes/unit"
threads=4

sources=(
    "${root}/tests/models/ICGx1_ASAP7_75t_R.v"
    "${root}/rtl/clock_gate.sv"
    "${root}/rtl/vote_sum.sv"
    "${root}/rtl/median_engine.sv"
    "${root}/rtl/median_lane.sv"
    "${root}/rtl/output_stage.sv"
    "${root}/tests/unit/median_lane_unit_tb.sv"
)

for source in "${sources[@]}"; do
    if [[ ! -f "${source}" ]]; then
        echo "missing ${source}"
        exit 1
    fi
done

# One run: lane count, plusargs, and whether it must pass
run() {
    local lanes="$1"
    local plusargs="$2"
    local outcome="$3"
    local folder="${build}/lanes${lanes}"
    local log="${folder}/run_${plusargs//[^a-z0-9]/_}.log"

    if [[ ! -x "${folder}/Vmedian_lane_unit_tb" ]]; then
        verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
            --top-module median_lane_unit_tb -GLANES="${lanes}" \
            --build-jobs "${threads}" -Mdir "${folder}" \
            "${sources[@]}" > "${folder}.build.log" 2>&1 || {
            echo "build failed for LANES=${lanes}, see ${folder}.build.log"
            exit 1
        }
    fi

    local status=0
    "${folder}/Vmedian_lane_unit_tb" ${plusargs} > "${log}" 2>&1 || status=$?

    local passed=0
    if [[ ${status} -eq 0 ]] && grep -q "^UNIT PASS" "${log}" && ! grep -q "FAIL" "${log}"; then
        passed=1
    fi

    if [[ "${outcome}" == "pass" && ${passed} -eq 1 ]]; then
        echo "pass   LANES=${lanes} ${plusargs}: $(grep -E '^stream' "${log}")"
    elif [[ "${outcome}" == "fail" && ${passed} -eq 0 ]]; then
        echo "pass   LANES=${lanes} ${plusargs}: failed as it must ($(grep -c '^ERROR' "${log}") errors shown)"
    else
        echo "FAIL   LANES=${lanes} ${plusargs}: expected ${outcome}, see ${log}"
        failures=$((failures + 1))
    fi
}

rm -rf "${build}"
mkdir -p "${build}"
failures=0

for lanes in 5 6 4; do
    for seed in 1 2 3; do
        run "${lanes}" "+seed=${seed}" pass
    done
done

# The doubled centre weight of the later change must be seen as a mismatch
run 5 "+seed=1 +centre_scale=2" fail

if [[ ${failures} -ne 0 ]]; then
    echo "median lane unit test: ${failures} failing runs"
    exit 1
fi

echo "median lane unit test: all runs as expected"
