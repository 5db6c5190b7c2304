# ------------------------------------------------------------------------------
# scan_order.tcl
# Orders each scan chain by clock leaf after the tree
# ------------------------------------------------------------------------------

# Placement stitched each chain by location, before the tree existed, so
# neighbouring flops of a chain often sit on different leaves or behind
# different clock gates, and every such hop needs hold repair in shift
# mode. Once the tree stands, each chain keeps its flops, its first and its
# last flop, and visits its gated branches one after another, each branch's
# leaves one after another, and each leaf's flops by nearest neighbour.

set block [ord::get_db_block]

# Leaf net and gated branch of a flop: the branch is the clock gate (or the
# clock port) above the leaf, reached through the tree's buffers
proc clock_branch {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return [$driver getName]
        }
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} {
            return [$driver getName]
        }
        set net $input
    }
}

proc flop_place {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Greedy nearest-neighbour tour over {key x y} entries from a start point
proc nearest_tour {entries x y} {
    set tour {}
    while {[llength $entries]} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach entry $entries {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set entry [lindex $entries $best]
        set entries [lreplace $entries $best $best]
        lappend tour [lindex $entry 0]
        lassign [lrange $entry 1 2] x y
    }
    return $tour
}

proc centroid {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [flop_place $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# ---------------------------------------------------------------- chains from placement
set chains {}
set channel [open [file join $build_dir scan_chains.txt]]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\S+) (\S+) length (\d+)} $line -> chain_in chain_out length]} {
        set current [list $chain_in $chain_out]
        dict set chains $current {}
    } elseif {[string trim $line] ne ""} {
        set inst [$block findInst [string trim $line]]
        if {$inst eq "NULL"} {
            error "scan flop [string trim $line] of $chain_in not in the database"
        }
        dict lappend chains $current $inst
    }
}
close $channel

# ---------------------------------------------------------------- hops between leaves and branches
proc count_hops {order leaf_of branch_of} {
    set leaves 0
    set branches 0
    set previous ""
    foreach inst $order {
        if {$previous ne ""} {
            if {[dict get $leaf_of $previous] ne [dict get $leaf_of $inst]} { incr leaves }
            if {[dict get $branch_of $previous] ne [dict get $branch_of $inst]} { incr branches }
        }
        set previous $inst
    }
    return [list $leaves $branches]
}

set leaf_of {}
set branch_of {}
set branch_cache {}
dict for {ends flops} $chains {
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        set leaf_name [$leaf getName]
        if {![dict exists $branch_cache $leaf_name]} {
            dict set branch_cache $leaf_name [clock_branch $leaf]
        }
        dict set leaf_of $inst $leaf_name
        dict set branch_of $inst [dict get $branch_cache $leaf_name]
    }
}

# ---------------------------------------------------------------- new order
set left_nets {}
set totals_before {0 0}
set totals_after  {0 0}
set report [open [file join $build_dir scan_chains_ordered.txt] w]
set lengths {}
dict for {ends flops} $chains {
    lassign $ends chain_in chain_out
    set first [lindex $flops 0]
    set last  [lindex $flops end]
    set inner [lrange $flops 1 end-1]

    # Branches, then leaves, then flops, each by nearest neighbour
    set by_branch {}
    foreach inst $inner {
        dict lappend by_branch [dict get $branch_of $inst] $inst
    }
    set branch_entries {}
    dict for {branch members} $by_branch {
        lappend branch_entries [list $branch {*}[centroid $members]]
    }
    lassign [flop_place $first] x y
    set order [list $first]
    foreach branch [nearest_tour $branch_entries $x $y] {
        set by_leaf {}
        foreach inst [dict get $by_branch $branch] {
            dict lappend by_leaf [dict get $leaf_of $inst] $inst
        }
        set leaf_entries {}
        dict for {leaf members} $by_leaf {
            lappend leaf_entries [list $leaf {*}[centroid $members]]
        }
        foreach leaf [nearest_tour $leaf_entries $x $y] {
            set flop_entries [lmap inst [dict get $by_leaf $leaf] {list $inst {*}[flop_place $inst]}]
            set tour [nearest_tour $flop_entries $x $y]
            lappend order {*}$tour
            lassign [flop_place [lindex $tour end]] x y
        }
    }
    lappend order $last

    lassign [count_hops $flops $leaf_of $branch_of] leaves branches
    set totals_before [list [expr {[lindex $totals_before 0] + $leaves}] [expr {[lindex $totals_before 1] + $branches}]]
    lassign [count_hops $order $leaf_of $branch_of] leaves branches
    set totals_after [list [expr {[lindex $totals_after 0] + $leaves}] [expr {[lindex $totals_after 1] + $branches}]]

    # Each scan input takes the QN net of the flop before it. The timer's
    # own edit commands keep it in step with the database.
    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [lindex $order [expr {$index - 1}]]
        set qn_net [[$previous findITerm QN] getNet]
        if {$qn_net eq "NULL"} {
            set net_name "[$previous getName]_scan_qn"
            odb::dbNet_create $block $net_name
            connect_pin [get_nets $net_name] [get_pins "[$previous getName]/QN"]
            set qn_net [$block findNet $net_name]
        }
        set inst [lindex $order $index]
        set si [$inst findITerm SI]
        set old_net [$si getNet]
        if {$old_net ne $qn_net} {
            set pin [get_pins "[$inst getName]/SI"]
            disconnect_pin [get_nets [$old_net getName]] $pin
            connect_pin [get_nets [$qn_net getName]] $pin
            dict set left_nets [$old_net getName] 1
        }
    }

    puts $report "chain $chain_in $chain_out length [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    lappend lengths [llength $order]
}
close $report

# ---------------------------------------------------------------- dead buffers
# Placement repair buffered some long hops. A net that the new order left
# without loads goes, with the buffer that drove it, back to the flop's QN
# net. Only such nets are searched, so the tree's dummy loads stay.
set removed 0
foreach name [dict keys $left_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL"} {
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"
            || ![string match BUF* [[$driver getMaster] getName]]} break
        set input [[$driver findITerm A] getNet]
        delete_instance [get_cells [$driver getName]]
        delete_net [get_nets [$net getName]]
        incr removed
        set net $input
    }
}

puts "SCAN chains ordered by leaf: lengths $lengths"
puts "SCAN hops between leaves [lindex $totals_before 0] before, [lindex $totals_after 0] after"
puts "SCAN hops between gated branches [lindex $totals_before 1] before, [lindex $totals_after 1] after"
puts "SCAN $removed buffers left without loads removed"
