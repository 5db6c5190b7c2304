#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_bad_inputs.sh
# Each own check run on a damaged input
# ------------------------------------------------------------------------------

# usage: run_bad_inputs.sh OUTPUT_FOLDER SCAN_DATABASE.odb TIMING_SOURCE [TIMING_SPEF]
# Each check must fail here; this script fails if any passes or its damage
# could not be made.
set -u -o pipefail
export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../.." && pwd)
checks=$root/signoff/checks
out=${1:-}
scan_source=${2:-}
timing_source=${3:-}
timing_spef=${4:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
nldm=$flow_home/platforms/asap7/lib/NLDM
liberty=("$nldm/asap7sc7p5t_*_LVT_TT_*" "$nldm/asap7sc7p5t_*_RVT_TT_*" "$nldm/asap7sc7p5t_*_SLVT_TT_*")

[ -n "$out" ] && [ -f "$scan_source" ] && [ -f "$timing_source" ] || {
    echo "BADINPUT usage: run_bad_inputs.sh OUTPUT_FOLDER SCAN_DATABASE.odb TIMING_SOURCE [TIMING_SPEF]"
    exit 1
}
rm -rf "$out"
mkdir -p "$out" || exit 1

wrong=0

# Runs a check that must fail, for the reason that the damage gives
expect_failure() {
    local name=$1 reason=$2
    shift 2
    local line
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    line=$(grep -E "^CHECK " "$out/$name.log" | tail -1)
    if [ "$status" -ne 0 ] && [[ $line == *" FAIL "* ]] && grep -qE -- "$reason" "$out/$name.log"; then
        echo "BADINPUT $name seen to fail: $line"
        grep -hoE -- "$reason" "$out/$name.log" | sort -u | head -3 | sed 's/^/BADINPUT   reason: /'
    else
        echo "BADINPUT $name WRONGLY PASSED (status $status, reason '$reason' seen: $(grep -cE -- "$reason" "$out/$name.log")): ${line:-no CHECK line}"
        wrong=$((wrong + 1))
    fi
}

damage_failed() {
    echo "BADINPUT $1 damage not made: $2"
    wrong=$((wrong + 1))
}

# ---------------------------------------------------------------- four-state: one reset removed
# flow_input's ready register loses the reset of the flag that it follows
rtl=$out/rtl
cp -r "$root/rtl" "$rtl"
sed -i '0,/accepting <= 1.b0;/{/accepting <= 1.b0;/d}' "$rtl/flow_input.sv"
if [ "$(diff "$root/rtl/flow_input.sv" "$rtl/flow_input.sv" | grep -c '^<')" -eq 1 ]; then
    expect_failure four_state 'flow_ready is [01]?[xz]' "$checks/four_state.sh" "$out/four_state" "$rtl"
else
    damage_failed four_state "reset of accepting not found in rtl/flow_input.sv"
fi

# ---------------------------------------------------------------- scan shift: one chain cut
# The middle flop of chain 3 loses its scan input
netlist=$out/scan_netlist.v
CHECK_ODB=$scan_source CHECK_NETLIST=$netlist \
    openroad -exit -no_splash -threads 1 "$checks/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
python3 "$checks/scan_trace.py" "$netlist" "$out/scan_expected.hex" --list "$out/scan_chains.txt" \
    --liberty "${liberty[@]}" > "$out/scan_trace.log" 2>&1
if python3 - "$netlist" "$out/scan_chains.txt" "$out/scan_cut.v" <<'PYTHON'
import re, sys
netlist, chains, output = sys.argv[1:]
order = {}
chain = None
for line in open(chains):
    if line.startswith('chain '):
        chain = int(line.split()[1])
        order[chain] = []
    elif line.strip():
        order[chain].append(line.strip())
victim = order[3][len(order[3]) // 2]
text = open(netlist).read()
name = re.escape(victim)
header = re.search(r'\s(?:\\%s|%s)\s+\(' % (name, name), text)
if not header:
    sys.exit('instance %s not found' % victim)
pin = re.compile(r'\.SI\((?:\\\S+ |[^()]*)\)')
match = pin.search(text, header.end())
if not match or text.find(';', header.end()) < match.start():
    sys.exit('SI of %s not found' % victim)
open(output, 'w').write(text[:match.start()] + '.SI()' + text[match.end():])
print('cut SI of %s, flop %d of %d in chain 3' % (victim, len(order[3]) // 2 + 1, len(order[3])))
PYTHON
then
    expect_failure scan_shift 'SCAN chain 3: no shifted copy' "$checks/scan_shift.sh" "$out/scan_cut.v" "$out/scan_shift"
    grep -E '^SCAN chain 3|^TRACE chain 3' "$out/scan_shift/shift.log" "$out/scan_shift/trace.log" | sed 's/^/BADINPUT   /'
else
    damage_failed scan_shift "no chain list from $scan_source (see $out/scan_trace.log)"
fi

# ---------------------------------------------------------------- clock tree and flat timing: damaged constraints
# Constraint copies: a clock-path slew limit that no tree meets, a late AXI
# clock source, and a core clock at a third of its period
make_constraints() {
    local folder=$out/$1
    shift
    cp -r "$root/constraints" "$folder"
    for mode in func shift; do
        printf '%s\n' "$@" >> "$folder/$mode.sdc"
    done
}

make_constraints constraints_slew "set_max_transition 1 -clock_path [get_clocks {clk aclk}]"
CHECK_CONSTRAINTS=$out/constraints_slew expect_failure clock_tree_slew 'over the 1 ps clock-path slew limit' \
    "$checks/timing_sessions.sh" clock_tree "$checks/clock_tree.tcl" slow "$out/clock_tree_slew" "$timing_source" $timing_spef

make_constraints constraints_late_aclk "set_clock_latency -source 1000 [get_clocks aclk]"
CHECK_CONSTRAINTS=$out/constraints_late_aclk expect_failure clock_tree_late_aclk 'aclk insertion [0-9.]+ ps over|apart' \
    "$checks/timing_sessions.sh" clock_tree "$checks/clock_tree.tcl" slow "$out/clock_tree_late_aclk" "$timing_source" $timing_spef

cp -r "$root/constraints" "$out/constraints_period"
sed -i 's/create_clock -name clk -period 909 /create_clock -name clk -period 303 /' "$out/constraints_period/func.sdc"
if grep -q 'period 303 ' "$out/constraints_period/func.sdc"; then
    CHECK_CONSTRAINTS=$out/constraints_period expect_failure flat_timing 'func  slow    FAIL setup_wns_ps=-' \
        "$checks/timing_sessions.sh" flat_timing "$checks/flat_timing.tcl" slow "$out/flat_timing" "$timing_source" $timing_spef
else
    damage_failed flat_timing "clk period not found in constraints/func.sdc"
fi

# ---------------------------------------------------------------- clock tree: a clock gate on a distant leaf
# In a copy of the database, the first clock gate by name leaves its own leaf
# for the buffered register leaf farthest from it; timed at TT on parasitics
# estimated from placement, its clock pin must be named over the limit
cat > "$out/distant_gate.tcl" <<'TCL'
read_db $::env(DAMAGE_ODB)
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]] && [string first {[} $name] < 0} {
        lappend gates $name
    }
}
set gate [$block findInst [lindex [lsort $gates] 0]]
set pin [$gate findITerm CLK]
lassign [$pin getAvgXY] found gate_x gate_y
set farthest NULL
set distance 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq [$pin getNet]} continue
    set driver NULL
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
            incr sinks
        }
    }
    if {$driver eq "NULL" || !$sinks || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found x y
    set span [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1e3}]
    if {$span > $distance} {
        set distance $span
        set farthest $net
    }
}
set own [[$pin getNet] getName]
$pin disconnect
$pin connect $farthest
puts [format "DAMAGE %s from %s to %s, %.1f um from its driver" [$gate getName] $own [$farthest getName] $distance]
write_db $::env(DAMAGE_OUT)
TCL
DAMAGE_ODB=$scan_source DAMAGE_OUT=$out/clock_gate_far.odb \
    openroad -exit -no_splash -threads 1 "$out/distant_gate.tcl" > "$out/distant_gate.log" 2>&1
gate=$(sed -n 's/^DAMAGE \([^ ]*\) from .*/\1/p' "$out/distant_gate.log")
if [ -n "$gate" ] && [ -f "$out/clock_gate_far.odb" ]; then
    grep '^DAMAGE' "$out/distant_gate.log" | sed 's/^/BADINPUT   /'
    expect_failure clock_tree_gate "clock gate clock pins over 60 ps at TT: (.*, )?${gate//./\\.}/CLK" \
        "$checks/timing_sessions.sh" clock_tree "$checks/clock_tree.tcl" typical "$out/clock_tree_gate" "$out/clock_gate_far.odb"
else
    damage_failed clock_tree_gate "no clock gate moved in a copy of $scan_source (see $out/distant_gate.log)"
fi

# ---------------------------------------------------------------- verdict
if [ "$wrong" -eq 0 ]; then
    echo "BADINPUT PASS every own check failed on its damaged input"
    exit 0
fi
echo "BADINPUT FAIL $wrong checks passed a damaged input or could not be damaged"
exit 1
