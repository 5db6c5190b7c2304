# ------------------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold of the flat design, one mode and corner
# ------------------------------------------------------------------------------

# Snare-OFR is one flat level, so this session times the whole design
source [file join $::env(PROJECT_ROOT) signoff checks load_corner.tcl]

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so with
# shift mode's case analysis every gated register would go untimed (run S2
# passed shift hold here while sign-off found a -6.8 ps scan hop). In shift
# mode scan_en is released, which times the functional D paths at the shift
# period as well and can only add paths
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# ---------------------------------------------------------------- slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# ---------------------------------------------------------------- verdict
# An infinite slack means that nothing was timed
set timed [expr {abs($setup_wns) < 1e9 && abs($hold_wns) < 1e9}]
set met   [expr {$timed && $setup_wns >= 0 && $hold_wns >= 0}]
puts [format "SESSION %-5s %-7s %s setup_wns_ps=%.1f setup_tns_ps=%.1f hold_wns_ps=%.1f hold_tns_ps=%.1f (%s, clocks %s)" \
    $mode $corner [expr {$met ? "PASS" : "FAIL"}] $setup_wns $setup_tns $hold_wns $hold_tns $parasitics $clocks]
