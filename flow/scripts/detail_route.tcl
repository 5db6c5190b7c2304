# ------------------------------------------------------------------------------
# detail_route.tcl
# Detailed routing on the global routes
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts corners.tcl]

set start [clock seconds]
set ::clock_tree_built 1
open_stage 7_groute

set reports [file join $build_dir reports]
file mkdir $reports

# ---------------------------------------------------------------- detailed route
# The global routes' layers: signals on M2 to M7, clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

set drc_report [file join $reports 8_route_drc.rpt]

detailed_route \
    -output_drc           $drc_report \
    -drc_report_iter_step 10 \
    -verbose              1

puts "DROUTE routed after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------- checks
check_antennas -report_file [file join $reports 8_antennas.rpt]

set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $channel
}
puts "DROUTE router violations $violations"

write_db [file join $build_dir 8_route.odb]

puts "DROUTE done after [expr {[clock seconds] - $start}] s"
