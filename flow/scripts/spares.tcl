# ------------------------------------------------------------------------------
# spares.tcl
# Spare-cell groups for metal-only fixes
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts common.tcl]

set start [clock seconds]
load_stage 5_1_global
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- plan
source [file join $::env(PROJECT_ROOT) flow scripts spare_plan.tcl]
set group_content $spare_content
set tie_master    $spare_tie_master
set tie_loads     $spare_tie_loads

# ---------------------------------------------------------------- group sites
# Centres on a grid of spare_pitch, so that no point of a free area lies
# more than 17 um from one; a centre that falls on a macro, a channel or the
# keep-out moves to the nearest free row within half a pitch, or is dropped.
# Groups are then added where a placed logic cell is still over reach from
# every centre.
set pitch $spare_pitch
set reach $spare_reach
set row_height 270

set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cleared {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend cleared [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo 1080
    lappend cleared [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc inside {x y box} {
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

# Two rows of group width around the point: both on rows, clear of every
# macro, channel and the keep-out
set group_half_width 3000
proc free_site {x y} {
    global rows cleared row_height group_half_width
    foreach dy [list 0 $row_height] {
        foreach dx [list -$group_half_width 0 $group_half_width] {
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            set on_row 0
            foreach row $rows {
                if {[inside $px $py $row]} { set on_row 1; break }
            }
            if {!$on_row} { return 0 }
            foreach box $cleared {
                if {[inside $px $py $box]} { return 0 }
            }
        }
    }
    return 1
}

proc row_floor {y} {
    global core row_height
    set origin [$core yMin]
    return [expr {$origin + int(($y - $origin) / $row_height) * $row_height}]
}

proc nearest_free {x y span} {
    for {set ring 0} {$ring <= $span} {incr ring 540} {
        foreach dx [list 0 $ring -$ring] {
            foreach dy [list 0 $ring -$ring] {
                set px [expr {$x + $dx}]
                set py [row_floor [expr {$y + $dy}]]
                if {[free_site $px $py]} { return [list $px $py] }
            }
        }
    }
    return {}
}

# The lanes are copies of one module, so a fix there repeats in every lane:
# each lane column gets a column of groups on its centre line, in place of
# the grid points that fall across the columns
set lane_x1 1e18
set lane_x2 -1e18
set lane_centres {}
foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
        set lane_x1 [expr {min($lane_x1, [$box xMin])}]
        set lane_x2 [expr {max($lane_x2, [$box xMax])}]
        lappend lane_centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
}

set centres {}
set grid_dropped 0
set grid_points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {$x >= $lane_x1 && $x < $lane_x2} continue
        lappend grid_points [list $x $y]
    }
}
foreach lane $lane_centres {
    lassign $lane x y1 y2
    for {set y [expr {$y1 + $pitch / 2}]} {$y < $y2} {incr y $pitch} {
        lappend grid_points [list $x $y]
    }
}
foreach point $grid_points {
    set site [nearest_free {*}$point [expr {$pitch / 2}]]
    if {[llength $site]} {
        lappend centres $site
    } else {
        incr grid_dropped
    }
}
set grid_groups [llength $centres]

# Logic cells: placed standard cells other than taps, outside the channels
# (the SRAM clock buffers and their delay chains stand there) and outside
# the macros, which global placement may still overlap
proc in_cleared {x y} {
    global cleared
    foreach box $cleared {
        if {[inside $x $y $box]} { return 1 }
    }
    return 0
}

set logic_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[in_cleared $x $y]} continue
    lappend logic_points [list $x $y]
}

proc farthest_uncovered {points centres reach} {
    set worst 0
    set worst_point {}
    foreach point $points {
        lassign $point x y
        set nearest 1e18
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$distance < $nearest} { set nearest $distance }
            if {$nearest <= $reach} break
        }
        if {$nearest > $reach && $nearest > $worst} {
            set worst $nearest
            set worst_point $point
        }
    }
    return $worst_point
}

set added_groups 0
while {1} {
    set point [farthest_uncovered $logic_points $centres $reach]
    if {![llength $point]} break
    set site [nearest_free {*}$point [expr {$reach / 2}]]
    if {![llength $site] || [incr added_groups] > 20} {
        error "SPARES no free site for a group near ($point)"
    }
    lappend centres $site
}

# ---------------------------------------------------------------- insertion
# Members stand in two rows around the centre, unlegalized; the legalizer of
# the next stage places them with the rest. Gates and tie cells are
# dont_touch, so that no repair sizes, uses or removes them. Flops stay free,
# since a dont_touch flop stops the tree builder (ODB-0370), and no repair
# touches them while their clock is tied.
proc make_cell {master_name name x y} {
    global block db
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "SPARES no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "SPARES cannot create $name" }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}

set counts {}
set areas  {}
set group_index 0
set protected_all {}
foreach centre $centres {
    lassign $centre cx cy
    set prefix [format "spare_%02d" $group_index]

    set members {}
    foreach {kind master_name count} $group_content {
        for {set index 0} {$index < $count} {incr index} {
            lappend members [list ${prefix}_${kind}_$index $master_name $kind]
        }
    }

    # Lay the members out along two rows from the west end of the group
    set rows_x [list [expr {$cx - $group_half_width}] [expr {$cx - $group_half_width}]]
    set row 0
    set inputs {}
    set protected {}
    foreach member $members {
        lassign $member name master_name kind
        set master [$db findMaster $master_name]
        set x [lindex $rows_x $row]
        set inst [make_cell $master_name $name [expr {$x + [$master getWidth] / 2}] [expr {$cy + $row * $row_height}]]
        lset rows_x $row [expr {$x + [$master getWidth]}]
        set row [expr {1 - $row}]
        if {$kind ne "flop"} { lappend protected $inst }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        dict incr counts $kind
        dict set areas $kind [expr {([dict exists $areas $kind] ? [dict get $areas $kind] : 0.0) \
            + [$master getWidth] * [$master getHeight] / 1e6}]
    }

    # Tie cells, each holding at most tie_loads inputs low
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
        set master [$db findMaster $tie_master]
        set x [lindex $rows_x $row]
        set tie [make_cell $tie_master ${prefix}_tie_$tie_index [expr {$x + [$master getWidth] / 2}] [expr {$cy + $row * $row_height}]]
        lset rows_x $row [expr {$x + [$master getWidth]}]
        set row [expr {1 - $row}]
        set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] {
            $iterm connect $net
        }
        lappend protected $tie $net
        dict incr counts tie
        dict set areas tie [expr {([dict exists $areas tie] ? [dict get $areas tie] : 0.0) \
            + [$master getWidth] * [$master getHeight] / 1e6}]
        incr tie_index
    }
    lappend protected_all {*}$protected
    incr group_index
}

# Supply pins first, since the database connects no pin of a dont_touch
# cell: in run S7 global_connect after the mark left 1,026 spare gates and
# tie cells without VDD and VSS, and sign-off's grid and IR checks failed
global_connect
foreach object $protected_all {
    $object setDoNotTouch 1
}

# ---------------------------------------------------------------- report
set total_cells 0
set total_area  0.0
foreach kind [dict keys $counts] {
    incr total_cells [dict get $counts $kind]
    set total_area [expr {$total_area + [dict get $areas $kind]}]
}
set design_cells 0
set design_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match spare_* [$inst getName]]} continue
    incr design_cells
    set design_area [expr {$design_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

puts [format "SPARES %d groups (%d on the grid, %d grid points dropped, %d added for reach), %d cells, %.1f um2" \
    [llength $centres] $grid_groups $grid_dropped $added_groups $total_cells $total_area]
puts [format "SPARES %-6s %6s %9s" kind cells "area um2"]
foreach kind [lsort [dict keys $counts]] {
    puts [format "SPARES %-6s %6d %9.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "SPARES %.2f%% of %d design cells (taps excluded), %.2f%% of their %.0f um2" \
    [expr {100.0 * $total_cells / $design_cells}] $design_cells [expr {100.0 * $total_area / $design_area}] $design_area]

write_db [file join $build_dir 5_2_spares.odb]
puts "SPARES done after [expr {[clock seconds] - $start}] s"
