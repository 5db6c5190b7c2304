# ------------------------------------------------------------------------------
# report_crossing.tcl
# Slack of the paths between the clk and aclk domains, one corner a session
# ------------------------------------------------------------------------------

# The constraints time every path between the domains as a synchronous path
# of one clk period, with no phase error between the two clock ports. The
# worst setup slack of each direction is the late error of aclk against clk
# (or the early one) that the block absorbs, and the worst hold slack the
# error the other way. Each line names the direction, check, slack and
# endpoint; a direction without a path is an error, not a zero.

source [file join $::env(PROJECT_ROOT) signoff checks load_corner.tcl]

set corner $::env(CHECK_CORNER)
set found 0
foreach {from to} {clk aclk aclk clk} {
    foreach {side check} {max setup min hold} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
            -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "crossing: no $check path from $from to $to at $corner"
        }
        set path [lindex $paths 0]
        puts [format "CROSSING %-7s %-4s to %-4s %-5s %8.1f ps  %s" $corner $from $to $check \
            [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
        incr found
    }
}
puts "CROSSING $corner $found of 4 checks reported ($parasitics, clocks $clocks)"
