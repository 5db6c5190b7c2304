# ------------------------------------------------------------------------------
# report_endpoints.tcl
# Endpoints of one mode and corner, timed or not
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) signoff checks load_corner.tcl]

# Shift mode holds scan_en at 1, and OpenSTA then passes no edge through a
# clock gate, so the gated registers go untimed. CHECK_RELEASE_SCAN_EN=1
# releases scan_en as flat_timing.tcl does, which also times the functional D
# paths at the shift period.
set scan_en_state held
if {$mode eq "shift" && [info exists ::env(CHECK_RELEASE_SCAN_EN)] && $::env(CHECK_RELEASE_SCAN_EN)} {
    unset_case_analysis [get_ports scan_en]
    set scan_en_state released
}

# ---------------------------------------------------------------- endpoints
# An endpoint is timed when a clocked path reaches it for setup or for hold.
# Slack properties are in the library's time unit, ps on ASAP7.
proc slack_text {slack} {
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) >= 1e9} {
        return "-"
    }
    return [format %.1f $slack]
}

set endpoint_names {}
foreach pin [sta::endpoints] {
    dict set endpoint_names [get_full_name $pin] $pin
}

set timed   0
set untimed 0
foreach name [lsort [dict keys $endpoint_names]] {
    set pin   [dict get $endpoint_names $name]
    set setup [slack_text [get_property $pin slack_max]]
    set hold  [slack_text [get_property $pin slack_min]]
    if {$setup eq "-" && $hold eq "-"} {
        set state untimed
        incr untimed
    } else {
        set state timed
        incr timed
    }
    puts [format "ENDPOINT %-7s %-8s %8s %8s  %s" $mode $state $setup $hold $name]
}

# ---------------------------------------------------------------- data pins that are not endpoints
# A register data pin or output port that the timer does not treat as an
# endpoint, with the logic value that it holds (0 or 1 for a constant)
set data_pins {}
foreach pin [concat [all_registers -data_pins] [lmap port [all_outputs] {sta::get_port_pin $port}]] {
    dict set data_pins [get_full_name $pin] $pin
}

set others 0
foreach name [lsort [dict keys $data_pins]] {
    if {[dict exists $endpoint_names $name]} continue
    set value [sta::pin_sim_logic_value [dict get $data_pins $name]]
    puts [format "NOT_ENDPOINT %-7s value %-2s %s" $mode $value $name]
    incr others
}

puts [format "ENDPOINTS %s %s: %d endpoints, %d timed, %d untimed, %d data pins or outputs not endpoints (scan_en %s, %s, clocks %s, on %s)" \
    $mode $corner [dict size $endpoint_names] $timed $untimed $others $scan_en_state $parasitics $clocks $source_name]

# A session in which nothing is timed has read no clock or no design
if {!$timed} {
    error "report_endpoints: no endpoint is timed in $mode at $corner"
}
