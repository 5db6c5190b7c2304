# ------------------------------------------------------------------------------
# eco2_repair.tcl
# ECO 2: timing repair on the revision's own routed database
# ------------------------------------------------------------------------------

# Sourced by flow/scripts/revision.tcl in a second session, which opens the
# routed ECO 2 database with its own extraction of each corner. The cones
# that ECO 2 copies load base registers and nets on the base's worst path
# (u_axi_regs.start_pending to the configuration copy's enable, +14.5 ps at
# SS in the base), and their wires change its neighbours' routes, which took
# that path to -35.2 ps at SS in run S6, with one new net over the slew
# limit. Slew repair, then sizing, buffering and pin swaps, mend them on the
# extracted wires; unchanged cells stay locked. Once any net changes, every
# signal net is routed again from its guides (flow/scripts/revision.tcl),
# so setup and hold are repaired below their margins, not only below zero.
# With every corner above both margins and no slew miss nothing changes.

set setup_margin 15
set hold_margin  5

proc worst_slack {side} {
    global corners
    set worst 1.0
    foreach corner $corners {
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            error "ECO2 repair: no $side path at $corner"
        }
        set worst [expr {min($worst, [$path slack])}]
    }
    return $worst
}

set setup_before [worst_slack max]
set hold_before  [worst_slack min]
puts [format "ECO2 repair before: worst setup %.1f ps, worst hold %.1f ps" \
    [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]

# Slew first: one new cone input reached 322.1 ps at SS in S6, against the
# SDC's 320 ps. The small margin leaves base nets below the limit alone.
repair_design -slew_margin 3 -cap_margin 3

if {$setup_before < $setup_margin * 1e-12} {
    repair_timing -setup -setup_margin $setup_margin -max_passes 4 \
        -skip_gate_cloning -skip_buffer_removal
}
if {[worst_slack min] < $hold_margin * 1e-12} {
    repair_timing -hold -hold_margin $hold_margin
}

puts [format "ECO2 repair after (before routing): worst setup %.1f ps, worst hold %.1f ps" \
    [expr {[worst_slack max] * 1e12}] [expr {[worst_slack min] * 1e12}]]
