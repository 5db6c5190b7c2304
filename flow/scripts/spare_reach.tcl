# ------------------------------------------------------------------------------
# spare_reach.tcl
# Spare groups whole, unused and within reach
# ------------------------------------------------------------------------------

# Sourced by check_floorplan.tcl, with block and verdict defined there
source [file join $::env(PROJECT_ROOT) flow scripts spare_plan.tcl]

# ---------------------------------------------------------------- groups
set expected_kinds {}
foreach {kind master_name count} $spare_content {
    dict set expected_kinds $kind [list $master_name $count]
}

set groups {}
set spare_area 0.0
set misnamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> group kind index]} {
        lappend misnamed $name
        continue
    }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
    dict lappend groups $group [list $kind $inst]
}

set incomplete {}
set wrong_master {}
dict for {group members} $groups {
    set counts {}
    foreach member $members {
        lassign $member kind inst
        dict incr counts $kind
        if {$kind eq "tie"} {
            set expected_master $spare_tie_master
        } elseif {[dict exists $expected_kinds $kind]} {
            set expected_master [lindex [dict get $expected_kinds $kind] 0]
        } else {
            set expected_master ""
        }
        if {[[$inst getMaster] getName] ne $expected_master} {
            lappend wrong_master [$inst getName]
        }
    }
    dict for {kind entry} $expected_kinds {
        set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$count != [lindex $entry 1]} {
            lappend incomplete "$group:$kind:$count"
        }
    }
    if {![dict exists $counts tie]} {
        lappend incomplete "$group:tie:0"
    }
}
verdict [expr {[dict size $groups] > 0 && ![llength $incomplete] && ![llength $wrong_master] && ![llength $misnamed]}] \
    spare_groups [format "%d groups, %.1f um2; incomplete %s; other master %s; misnamed %s" \
        [dict size $groups] $spare_area [expr {[llength $incomplete] ? [lrange $incomplete 0 4] : "none"}] \
        [expr {[llength $wrong_master] ? [lrange $wrong_master 0 4] : "none"}] \
        [expr {[llength $misnamed] ? [lrange $misnamed 0 4] : "none"}]]

# ---------------------------------------------------------------- unused and protected
# An unused spare has every input on its group's tie net and no load; gates
# and tie cells are dont_touch. A used spare (a later fix) is counted, not
# judged here.
set used {}
set unprotected {}
set unsupplied {}
set gate_points {}
set flop_points {}
dict for {group members} $groups {
    foreach member $members {
        lassign $member kind inst
        foreach supply {VDD VSS} {
            set iterm [$inst findITerm $supply]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
                lappend unsupplied [$inst getName]/$supply
            }
        }
        set tied 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} { set tied 0 }
            } elseif {[$iterm isOutputSignal] && $kind ne "tie" && [$iterm getNet] ne "NULL"} {
                set tied 0
            }
        }
        if {!$tied} {
            lappend used [$inst getName]
            continue
        }
        if {$kind ne "flop" && ![$inst isDoNotTouch]} {
            lappend unprotected [$inst getName]
        }
        if {$kind eq "tie"} continue
        set box [$inst getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2e3}] [expr {([$box yMin] + [$box yMax]) / 2e3}]]
        if {$kind eq "flop"} {
            dict lappend flop_points $group $point
        } else {
            dict lappend gate_points $group $point
        }
    }
}
verdict [expr {![llength $unprotected]}] spare_protection \
    [format "%d unused gates or tie cells without dont_touch %s; %d spares used by a fix %s" \
        [llength $unprotected] [lrange $unprotected 0 4] [llength $used] [lrange $used 0 4]]
verdict [expr {![llength $unsupplied]}] spare_supply \
    [format "%d spare supply pins off VDD and VSS %s" [llength $unsupplied] [lrange $unsupplied 0 4]]

# ---------------------------------------------------------------- reach
# Distance from each logic cell's centre to the nearest unused spare of a
# kind. Groups are compact, so a group whose box lies farther than the best
# distance found so far is skipped.
proc group_boxes {points_by_group} {
    set boxes {}
    dict for {group points} $points_by_group {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] $points]
    }
    return $boxes
}

proc nearest_spare {x y boxes} {
    set best 1e18
    foreach box $boxes {
        lassign $box x1 y1 x2 y2 points
        set dx [expr {max($x1 - $x, 0.0, $x - $x2)}]
        set dy [expr {max($y1 - $y, 0.0, $y - $y2)}]
        if {hypot($dx, $dy) >= $best} continue
        foreach point $points {
            set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
            if {$distance < $best} { set best $distance }
        }
    }
    return $best
}

set channels {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend channels [list [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
}

set gate_boxes [group_boxes $gate_points]
set flop_boxes [group_boxes $flop_points]
set worst {gate {0.0 ""} flop {0.0 ""} channel_gate {0.0 ""} channel_flop {0.0 ""}}
set logic_cells 0
set channel_cells 0
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} continue
    if {[string match spare_* [$inst getName]]} continue
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2e3}]
    set y [expr {([$box yMin] + [$box yMax]) / 2e3}]
    set prefix ""
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { set prefix channel_ }
    }
    if {$prefix eq ""} { incr logic_cells } else { incr channel_cells }
    foreach {kind boxes} [list gate $gate_boxes flop $flop_boxes] {
        set distance [nearest_spare $x $y $boxes]
        if {$distance > [lindex [dict get $worst $prefix$kind] 0]} {
            dict set worst $prefix$kind [list $distance [format "%s at (%.1f, %.1f)" [$inst getName] $x $y]]
        }
    }
}
foreach kind {gate flop} {
    lassign [dict get $worst $kind] distance where
    verdict [expr {$logic_cells > 0 && $distance <= $spare_check_reach}] spare_reach_$kind \
        [format "%.1f um from a logic cell to its nearest spare %s, bound %.1f um, %d cells; worst %s" \
            $distance $kind $spare_check_reach $logic_cells $where]
}
lassign [dict get $worst channel_gate] gate_distance gate_where
lassign [dict get $worst channel_flop] flop_distance flop_where
puts [format "CHECK NOTE spare_reach_channels   %d cells in the macro channels, not judged (no spare may stand there): gate %.1f um, flop %.1f um; worst %s" \
    $channel_cells $gate_distance $flop_distance $gate_where]

# ---------------------------------------------------------------- utilization
set core [$block getCoreArea]
set die  [$block getDieArea]
set free_area [expr {double([$core dx]) * [$core dy] / 1e6}]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set free_area [expr {$free_area - [overlap [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] / 1e6}]
}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / 1e6}] }
}
puts [format "CHECK NOTE spare_utilization     placed cells %.0f um2 with spares, %.0f um2 without (spares %.1f um2); with macros %.2f%% and %.2f%% of the core less keep-out" \
    [expr {$logic_area + $spare_area}] $logic_area $spare_area \
    [expr {100.0 * ($logic_area + $spare_area + $macro_area) / $free_area}] [expr {100.0 * ($logic_area + $macro_area) / $free_area}]]
