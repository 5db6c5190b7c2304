# ------------------------------------------------------------------------------
# report_congestion.tcl
# Gcell congestion of a global-routed or final database
# ------------------------------------------------------------------------------

set start    [clock seconds]
set odb_file $::env(CONGESTION_ODB)
set tag      $::env(CONGESTION_TAG)
set csv_file $::env(CONGESTION_CSV)

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ---------------------------------------------------------------- settings
# The layers and adjustments of global_route.tcl, so that capacity and
# blocked tracks are counted as the stage counted them
set layers {M2 M3 M4 M5 M6 M7}
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} {M2 0.50 M3 0.30 M4 0.20 M5 0.20 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
}
suppress_message GRT 280

# Usage and capacity of every gcell and layer, as the global router last
# stored them in the block. The router counts blocked tracks (layer
# adjustment, macros, keep-out, supply straps) as used.
proc gcell_usage {} {
    global block tech layers
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "no gcell grid in the block"
    }
    set columns [llength [$grid getGridX]]
    set rows    [llength [$grid getGridY]]
    set result  [dict create columns $columns rows $rows]
    foreach name $layers {
        set layer [$tech findLayer $name]
        set usage    {}
        set capacity {}
        for {set y 0} {$y < $rows} {incr y} {
            for {set x 0} {$x < $columns} {incr x} {
                lappend usage    [expr {int([$grid getUsage $layer $x $y])}]
                lappend capacity [expr {int([$grid getCapacity $layer $x $y])}]
            }
        }
        dict set result $name usage $usage
        dict set result $name capacity $capacity
    }
    return $result
}

set routed_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}

# ---------------------------------------------------------------- routes
# A global-routed stage keeps its own usage. On a detailed-routed database
# the router first counts the routed wires as used tracks and routes no
# net. The wires are then dropped in memory and the final netlist is global
# routed afresh, with the stage's settings but without pin access analysis
# and without timing, so no net is routed as critical. The database is
# never written.
if {$routed_nets == 0} {
    set source stage
    set routes [gcell_usage]
} else {
    set source final
    global_route -allow_congestion
    set wires [gcell_usage]

    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# ---------------------------------------------------------------- blocked tracks
# A route that skips every net of more than zero sinks leaves only the
# blocked tracks in the grid
global_route -skip_large_fanout_nets 0 -allow_congestion
set blocked [gcell_usage]

if {$source eq "final"} {
    global_route -skip_large_fanout_nets 1000000000 -congestion_iterations 100 -allow_congestion -verbose
    set routes [gcell_usage]
}
puts "CONGESTION $tag source $source, [file tail $odb_file], $routed_nets nets with detailed wires, after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------- per layer
# Free tracks are the capacity less the blocked tracks, demand is the
# global routes' usage of them, and overflow the demand over the free
# tracks. Columns over and full count the gcells above and at their free
# tracks. Wires are the tracks that the detailed wires take.
set columns [dict get $routes columns]
set rows    [dict get $routes rows]
set grid    [$block getGCellGrid]
set grid_x  [$grid getGridX]
set grid_y  [$grid getGridY]
set die     [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set csv [open $csv_file w]
puts $csv [format "# %s %s gcell %.3f %.3f die %.3f %.3f" $tag $source \
    [expr {double([lindex $grid_x 1] - [lindex $grid_x 0]) / $microns}] \
    [expr {double([lindex $grid_y 1] - [lindex $grid_y 0]) / $microns}] \
    [expr {double([$die xMax]) / $microns}] [expr {double([$die yMax]) / $microns}]]
puts $csv "layer,x,y,capacity,blocked,routes[expr {$source eq {final} ? {,wires} : {}}]"
set hot {}
set below 0

puts [format "CONGESTION %s %-5s %9s %9s %7s %9s %6s %6s %8s %9s" $tag layer free demand usage overflow over full worst wires]
foreach name $layers {
    set capacity [dict get $routes $name capacity]
    set usage    [dict get $routes $name usage]
    set blocking [dict get $blocked $name usage]
    set wire_usage [expr {$source eq "final" ? [dict get $wires $name usage] : {}}]
    set free_total 0
    set demand_total 0
    set overflow_total 0
    set wire_total 0
    set over_gcells 0
    set full_gcells 0
    set worst 0.0
    for {set index 0} {$index < [llength $capacity]} {incr index} {
        set cap    [lindex $capacity $index]
        set block_tracks [expr {min([lindex $blocking $index], $cap)}]
        set free   [expr {$cap - $block_tracks}]
        set demand [expr {max([lindex $usage $index] - $block_tracks, 0)}]
        if {[lindex $usage $index] < $block_tracks} {
            incr below
        }
        incr free_total $free
        incr demand_total $demand
        if {$demand > $free} {
            incr overflow_total [expr {$demand - $free}]
            incr over_gcells
        }
        set x [expr {$index % $columns}]
        set y [expr {$index / $columns}]
        set line "$name,$x,$y,$cap,$block_tracks,[lindex $usage $index]"
        if {$source eq "final"} {
            set wire [expr {max([lindex $wire_usage $index] - $block_tracks, 0)}]
            incr wire_total $wire
            append line ",[lindex $wire_usage $index]"
        }
        puts $csv $line
        if {$free > 0 && $demand >= $free} {
            incr full_gcells
        }
        if {$free > 0} {
            set ratio [expr {double($demand) / $free}]
            set worst [expr {max($worst, $ratio)}]
            if {$ratio >= 0.9} {
                lappend hot [list $ratio $demand $free $name $x $y]
            }
        } elseif {$demand > 0} {
            lappend hot [list 1e9 $demand 0 $name $x $y]
        }
    }
    set wire_text [expr {$source eq "final" ? [format "%9d" $wire_total] : [format "%9s" -]}]
    puts [format "CONGESTION %s %-5s %9d %9d %6.2f%% %9d %6d %6d %7.1f%% %s" $tag $name $free_total $demand_total \
        [expr {$free_total ? 100.0 * $demand_total / $free_total : 0.0}] $overflow_total $over_gcells $full_gcells \
        [expr {100.0 * $worst}] $wire_text]
}
close $csv

# The pins of a net that the blocked-track route skips count as blocked
# there but not in the full route, which leaves a few gcells along the
# macros' M4 pin edges with usage below the blocked tracks. Their demand is
# taken as zero.
puts "CONGESTION $tag gcells with usage below the blocked tracks, demand taken as zero: $below"

# ---------------------------------------------------------------- worst gcells
set hot [lsort -real -decreasing -index 0 [lsort -integer -decreasing -index 1 $hot]]
puts "CONGESTION $tag gcells at 90% or more of their free tracks: [llength $hot]"
foreach item [lrange $hot 0 9] {
    lassign $item ratio demand free name x y
    set x0 [lindex $grid_x $x]
    set y0 [lindex $grid_y $y]
    set x1 [expr {$x + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$x + 1}]] : [$die xMax]}]
    set y1 [expr {$y + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$y + 1}]] : [$die yMax]}]
    puts [format "CONGESTION %s hot %-3s gcell (%3d, %3d) at %7.2f %7.2f to %7.2f %7.2f um  demand %3d of %3d free tracks" \
        $tag $name $x $y [expr {double($x0) / $microns}] [expr {double($y0) / $microns}] \
        [expr {double($x1) / $microns}] [expr {double($y1) / $microns}] $demand $free]
}
puts "CONGESTION $tag done after [expr {[clock seconds] - $start}] s"
