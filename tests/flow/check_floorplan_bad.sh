#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# check_floorplan_bad.sh
# The floorplan check fails on planted faults
# ------------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/snare_ofr}
folder=$build/check_bad
threads=${THREADS:-4}
mkdir -p "$folder"

export PROJECT_ROOT=$root BUILD_DIR=$build LANES=${LANES:-5}
export CHECK_SOURCE=$build/5_place.odb CHECK_FOLDER=$folder
run() { openroad -exit -no_splash -threads "$threads" "$@"; }

run "$root/tests/flow/damage.tcl" > "$folder/damage.log" 2>&1
run "$root/tests/flow/damage_chain.tcl" > "$folder/damage_chain.log" 2>&1
run "$root/tests/flow/damage_spares.tcl" > "$folder/damage_spares.log" 2>&1

# Each planted fault must fail the check, and on its own item
status=0
for case in macro_r90:macro_orient chain_cut:scan_chains spares_moved:spare_reach_gate spares_moved:spare_reach_flop; do
    database=${case%%:*}
    item=${case##*:}
    if CHECK_ODB=$folder/$database.odb run "$root/flow/scripts/check_floorplan.tcl" > "$folder/$database.log" 2>&1; then
        echo "FAIL $database: the check passed"
        status=1
    elif ! grep -q "CHECK FAIL $item" "$folder/$database.log"; then
        echo "FAIL $database: the check failed, but not on $item"
        status=1
    else
        echo "PASS $database: the check fails on $item"
    fi
done
exit $status
