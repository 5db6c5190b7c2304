# ------------------------------------------------------------------------------
# global_place.tcl
# Global placement with the lanes in their columns
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts common.tcl]
source [file join $::env(PROJECT_ROOT) flow scripts lane_regions.tcl]

set start [clock seconds]
load_stage 4_scan
set_dont_use_cells

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ---------------------------------------------------------------- lane columns
# The placer's region mode counts every cell outside a region as a fixed
# obstacle inside it (negative target density, GPL-0302), so the lane
# columns are kept in two passes. The first places the design around the
# blocked lane area. Each lane is then scaled into its column and
# legalized there, and fixed while the second pass places the rest again
# around the lanes, free to fill the columns up to the target density.
set block [ord::get_db_block]
set first_density  0.90
set second_density 0.55

set lane_groups {}
set lane_blockages {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    set boxes {}
    foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend lane_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set lane_groups [$group getName] [list $boxes [lmap inst [$group getInsts] {$inst getName}]]
}

# ---------------------------------------------------------------- first pass
drop_regions
global_placement \
    -density   $first_density \
    -pad_left  1 \
    -pad_right 1

puts "PLACE first pass done after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------- lanes into columns
# Each lane keeps the order of its cells from the first pass. A cell's
# share of the lane's cell area below it in y (and west of it in x) sets its
# place in the column, so cell area, not cell count, spreads evenly over the
# column; by count, the large flops of the load copies packed the north of
# each column to about 90% (run P6). A cell that falls outside the column's
# boxes moves to the nearest one
proc spread {placed index low span} {
    set total 0.0
    foreach entry $placed {
        set total [expr {$total + [lindex $entry 3]}]
    }
    set below 0.0
    set spread_to {}
    foreach entry [lsort -integer -index $index $placed] {
        set share [expr {($below + [lindex $entry 3] / 2.0) / $total}]
        dict set spread_to [lindex $entry 0] [expr {$low + $span * $share}]
        set below [expr {$below + [lindex $entry 3]}]
    }
    return $spread_to
}

dict for {name entry} $lane_groups {
    lassign $entry boxes names
    set members [lane_members $names]
    set rx1 1e12; set ry1 1e12; set rx2 -1e12; set ry2 -1e12
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        set rx1 [expr {min($rx1, $bx1)}]; set rx2 [expr {max($rx2, $bx2)}]
        set ry1 [expr {min($ry1, $by1)}]; set ry2 [expr {max($ry2, $by2)}]
    }
    set placed {}
    foreach inst $members {
        set master [$inst getMaster]
        lappend placed [list $inst {*}[$inst getLocation] [expr {double([$master getWidth]) * [$master getHeight]}]]
    }
    set new_x [spread $placed 1 $rx1 [expr {$rx2 - $rx1 - 500}]]
    set new_y [spread $placed 2 $ry1 [expr {$ry2 - $ry1 - 300}]]
    foreach inst $members {
        set nx [dict get $new_x $inst]
        set ny [dict get $new_y $inst]
        set best {}
        set best_distance 1e18
        foreach box $boxes {
            lassign $box bx1 by1 bx2 by2
            set cx [expr {min(max($nx, $bx1), $bx2 - 500)}]
            set cy [expr {min(max($ny, $by1), $by2 - 300)}]
            set distance [expr {abs($cx - $nx) + abs($cy - $ny)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $cx $cy]
            }
        }
        $inst setLocation {*}[lmap value $best {expr {int($value)}}]
    }
}

foreach blockage $lane_blockages {
    odb::dbBlockage_destroy $blockage
}
# Lane cells may sit far from a free site of their column, so the
# legalizer's reach is the whole die here
make_regions $lane_groups
detailed_placement -max_displacement {2000 400}

# ---------------------------------------------------------------- second pass
drop_regions
dict for {name entry} $lane_groups {
    foreach inst [lane_members [lindex $entry 1]] {
        $inst setPlacementStatus FIRM
    }
}

global_placement \
    -skip_initial_place \
    -density   $second_density \
    -timing_driven \
    -timing_driven_net_reweight_overflow {60 30} \
    -pad_left  1 \
    -pad_right 1

# The lanes stay legal in their columns from here on. The regions are left
# out until the end, since the legalizer stalls on them once the rest of the
# design is placed around the lanes
dict for {name entry} $lane_groups {
    foreach inst [lane_members [lindex $entry 1]] {
        $inst setPlacementStatus PLACED
    }
}

puts "PLACE global placement done after [expr {[clock seconds] - $start}] s"

# The lane regions travel with the database to the later placement stages
make_regions $lane_groups
write_db [file join $build_dir 5_1_global.odb]
