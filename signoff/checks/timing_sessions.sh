#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# timing_sessions.sh
# Runs a timing check in each mode and corner
# ------------------------------------------------------------------------------

# usage: timing_sessions.sh NAME SCRIPT.tcl "CORNERS" OUTPUT_FOLDER DATABASE.odb
#        timing_sessions.sh NAME SCRIPT.tcl "CORNERS" OUTPUT_FOLDER NETLIST.v SPEF_WITH_CORNER
# SPEF_WITH_CORNER names each corner's SPEF, with the word CORNER in place of
# slow, fast or typical. A database alone is timed on estimated parasitics.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
name=${1:-}
script=${2:-}
corners=${3:-}
out=${4:-}
source_file=${5:-}
spef_pattern=${6:-}
jobs=${CHECK_JOBS:-3}
modes="func shift"

fail() {
    echo "CHECK ${name:-timing} FAIL $*"
    exit 1
}

# ---------------------------------------------------------------- inputs
[ -n "$name" ] && [ -f "$script" ] && [ -n "$corners" ] && [ -n "$out" ] || fail "usage: see timing_sessions.sh"
[ -f "$source_file" ] || fail "missing ${source_file:-design}"
mkdir -p "$out" || fail "cannot create $out"

sessions=()
for mode in $modes; do
    for corner in $corners; do
        case $source_file in
            *.odb)
                settings="CHECK_ODB=$source_file"
                ;;
            *.v)
                spef=${spef_pattern//CORNER/$corner}
                [ -n "$spef_pattern" ] && [ -f "$spef" ] || fail "missing SPEF ${spef:-pattern} for $corner"
                settings="CHECK_NETLIST=$source_file CHECK_SPEF=$spef"
                ;;
            *)
                fail "$source_file is neither a database nor a netlist"
                ;;
        esac
        sessions+=("$mode $corner $settings")
        rm -f "$out/${mode}_$corner.log" "$out/${mode}_$corner.status"
    done
done

# ---------------------------------------------------------------- sessions
# A netlist with SPEF is timed in sta; a database needs openroad for its
# placement-based estimate
run_session() {
    local mode=$1 corner=$2
    shift 2
    local tool="sta -no_splash -exit"
    [[ $1 == CHECK_ODB=* ]] && tool="openroad -no_splash -exit -threads 1"
    cd "$root" && env PROJECT_ROOT="$root" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" CHECK_MODE="$mode" \
        CHECK_CORNER="$corner" "$@" timeout 3600 $tool "$script" > "$out/${mode}_$corner.log" 2>&1
    echo "$?" > "$out/${mode}_$corner.status"
}
export -f run_session
export root script out

printf '%s\n' "${sessions[@]}" | xargs -P "$jobs" -L 1 bash -c 'run_session "$@"' _

# ---------------------------------------------------------------- verdict
passed=0
problems=()
results=()
for entry in "${sessions[@]}"; do
    set -- $entry
    log=$out/${1}_$2.log
    line=$(grep -E '^SESSION ' "$log" 2>/dev/null | tail -1)
    status=$(cat "$out/${1}_$2.status" 2>/dev/null || echo missing)
    if [ -z "$line" ]; then
        problems+=("$1 $2 gave no result (status $status, see $log)")
        continue
    fi
    echo "$line"
    results+=("$line")
    if [ "$status" = 0 ] && [[ $line == *" PASS "* ]] && ! grep -qE '^\[ERROR|^Error' "$log"; then
        passed=$((passed + 1))
    else
        problems+=("$1 $2 failed (status $status)")
    fi
done

# Worst figure over the sessions: least for slack, greatest for the rest
worst=$(printf '%s\n' "${results[@]}" | grep -oE '[a-z_]+=-?[0-9.]+' | awk -F= '
    { if (!($1 in value)) { value[$1] = $2; order[++count] = $1 }
      else if ($1 ~ /wns|tns/) { if ($2 + 0 < value[$1] + 0) value[$1] = $2 }
      else if ($2 + 0 > value[$1] + 0) value[$1] = $2 }
    END { for (i = 1; i <= count; i++) printf "%s%s %s", (i > 1 ? ", " : ""), order[i], value[order[i]] }')

total=${#sessions[@]}
summary="$passed of $total sessions (modes $modes, corners $corners) pass; worst: ${worst:-none}; on $source_file"
if [ "$passed" -eq "$total" ]; then
    echo "CHECK $name PASS $summary"
    exit 0
fi
fail "$summary; ${problems[*]}"
