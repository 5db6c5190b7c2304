#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# eco_checks_bad.sh
# ECO budget and supply checks on damaged databases
# ------------------------------------------------------------------------------

# usage: eco_checks_bad.sh OUTPUT_FOLDER BASE.odb
# Each check must pass on the base against itself and fail on its damaged
# copy, for the reason that the damage gives; this script fails otherwise.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
checks=$root/signoff/checks
out=${1:-}
base=${2:-}

[ -n "$out" ] && [ -f "$base" ] || {
    echo "BADINPUT usage: eco_checks_bad.sh OUTPUT_FOLDER BASE.odb"
    exit 1
}
rm -rf "$out"
mkdir -p "$out" || exit 1

wrong=0

# Runs a check on BASE against REVISION; WANT is PASS or FAIL
run_check() {
    local name=$1 revision=$2 want=$3 reason=$4 tag=$5
    local log=$out/${name}_$tag.log line status
    CHECK_BASE_ODB=$base CHECK_ODB=$revision \
        openroad -exit -no_splash -threads 1 "$checks/$name.tcl" > "$log" 2>&1
    status=$?
    line=$(grep -E "^CHECK $name " "$log" | tail -1)
    if [ "$want" = PASS ] && [ "$status" -eq 0 ] && [[ $line == *" PASS "* ]]; then
        echo "BADINPUT $name passes on the base against itself: $line"
    elif [ "$want" = FAIL ] && [ "$status" -ne 0 ] && [[ $line == *" FAIL "* ]] && grep -qE -- "$reason" "$log"; then
        echo "BADINPUT $name seen to fail: $line"
    else
        echo "BADINPUT $name WRONG on $tag (status $status, wanted $want): ${line:-no CHECK line}"
        wrong=$((wrong + 1))
    fi
}

damage() {
    local kind=$1
    DAMAGE=$kind DAMAGE_IN=$base DAMAGE_OUT=$out/$kind.odb \
        openroad -exit -no_splash -threads 1 "$root/tests/checks/eco_damage.tcl" > "$out/damage_$kind.log" 2>&1
    if [ -f "$out/$kind.odb" ]; then
        grep '^DAMAGE' "$out/damage_$kind.log" | sed 's/^/BADINPUT   /'
        return 0
    fi
    echo "BADINPUT $kind damage not made (see $out/damage_$kind.log)"
    wrong=$((wrong + 1))
    return 1
}

# ---------------------------------------------------------------- budget: 1% and one cell moved
run_check eco_budget "$base" PASS "" clean
if damage moved; then
    run_check eco_budget "$out/moved.odb" FAIL 'over budget: added 0, moved [0-9]+' moved
fi

# ---------------------------------------------------------------- budget: one spare removed
if damage spare; then
    run_check eco_budget "$out/spare.odb" FAIL 'spare cells removed: .* 1 removed' spare
fi

# ---------------------------------------------------------------- supply: one extra strap
run_check supply_compare "$base" PASS "" clean
if damage supply; then
    run_check supply_compare "$out/supply.odb" FAIL 'SUPPLY VDD: 0 shapes of the base missing, 1 extra' supply
fi

# ---------------------------------------------------------------- verdict
if [ "$wrong" -eq 0 ]; then
    echo "BADINPUT PASS both ECO checks pass on the base and fail on their damaged copies"
    exit 0
fi
echo "BADINPUT FAIL $wrong runs gave the wrong verdict or could not be made"
exit 1
