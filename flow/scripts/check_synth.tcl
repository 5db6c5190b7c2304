# ------------------------------------------------------------------------------
# check_synth.tcl
# Vote-sum boundaries and cell counts of the netlist
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts common.tcl]

set netlist_file [file join $build_dir 1_synth.v]
set failures 0

# ---------------------------------------------------------------- vote_sum boundaries
# Each engine has one vote_sum and the window unit one for its total; every
# copy must survive as a module with its own 7-bit centre input
set handle  [open $netlist_file]
set netlist [read $handle]
close $handle

set modules   [regexp -all -inline {module\s+(\\?vote_sum\S*)\s*\(} $netlist]
set with_port 0
foreach {match name} $modules {
    set start [string first $match $netlist]
    set end   [string first endmodule $netlist $start]
    set body  [string range $netlist $start $end]
    if {[regexp {input\s+\[6:0\]\s+centre\s*;} $body]} {
        incr with_port
    }
}
set expected [expr {2 * $lanes + 1}]
set found    [expr {[llength $modules] / 2}]
puts [format "CHECK vote_sum modules %d, with a 7-bit centre input %d, expected %d" $found $with_port $expected]
if {$found != $expected || $with_port != $expected} {
    puts "CHECK FAIL vote_sum boundary"
    incr failures
}

# ---------------------------------------------------------------- cell counts
# By unit, from the flat netlist: cells, flops and area under each top
# instance, macros left out
read_verilog $netlist_file
link_design snare_ofr

set cells {}
set flops {}
set area  {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(g_lane\\\[\d+\\\])} $name -> unit]} {
        set unit [string map {\\ {}} $unit]
    } elseif {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    } else {
        set unit top
    }
    dict incr cells $unit
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
        dict incr flops $unit
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + $cell_area}]
}

set report [open [file join $build_dir 1_synth_cells.rpt] w]
set line [format "%-22s %8s %8s %10s" unit cells flops "area um2"]
puts $line
puts $report $line
set total_cells 0
set total_flops 0
set total_area  0.0
foreach unit [lsort [dict keys $cells]] {
    set unit_flops [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
    set line [format "%-22s %8d %8d %10.1f" $unit [dict get $cells $unit] $unit_flops [dict get $area $unit]]
    puts $line
    puts $report $line
    incr total_cells [dict get $cells $unit]
    incr total_flops $unit_flops
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
set line [format "%-22s %8d %8d %10.1f" total $total_cells $total_flops $total_area]
puts $line
puts $report $line
close $report

if {$failures} {
    exit 1
}
