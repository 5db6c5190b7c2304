# ------------------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clock pins, timing repair
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts corners.tcl]

set start [clock seconds]
open_stage 5_place
set block [ord::get_db_block]

# ---------------------------------------------------------------- lane regions
# The lane columns served placement. The legalizer cannot fit the tree's
# buffers beside the full columns (DPL-0017), so the regions are dropped and
# the lane cells stay where placement left them
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------- settings
set clock_buffer  BUFx12_ASAP7_75t_L
set delay_buffer  BUFx4_ASAP7_75t_L
set balance_step  4
set setup_margin  5
set hold_margin   10
set repair_passes 6

# The platform's clock wire estimate is 51 ohm/um; the tree runs on M5 at 19
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------- tie cells
# One TIELO in the checker drives over 5,000 pins. Its slew of 8 ns makes
# nonsense of the delay tables of every gate behind it (negative delays,
# slews of 2 ns), so each load gets a tie cell of its own
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
detailed_placement

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the flops, so the SRAM clock pins leave the net now and join the register
# tree once it is built
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    $iterm disconnect
}
puts "CTS [llength $sram_pins] SRAM clock pins set aside"

# ---------------------------------------------------------------- trees
repair_clock_inverters

# The tree builder chooses its own clusters (20 to 30 sinks within 50 um in
# the large gated branches). Explicit clusters of 12 or 16 sinks within
# 20 um added an H-tree level below them, took the latest sink to 478 ps at
# SS and the port registers 64 to 73 ps from the mean, against 45.5 ps
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -repair_clock_nets

puts "CTS trees built after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------- leaf split
# The tree builder clusters the sinks of a net only from 200 sinks up, so
# the ungated clk_regs net (199 sinks) hung 25 registers over 24 x 21 um on
# one H-tree buffer, and the clock gates hang on leaves of up to 168 um.
# Those gave 72.5 and 73.5 ps of clock-pin slew at TT after routing (runs
# S2 and R1). The lanes' leaves of 18 to 21 sinks within 22 um stayed at
# 55 ps or less after routing, but estimated 56 ps at TT after the tree, too
# close to the bar (specification, section 7.6). Every leaf of registers or
# clock gates over cluster_size sinks or cluster_diameter um is split by
# bisection. Each part but the one nearest the driver gets a copy of the
# driver at its centre, fed from the driver's own input, so that the tree
# keeps its depth, and a driver farther than cluster_diameter from its own
# part moves to it.
#
# The tree builder puts the clock gates on its macro tree, in clusters of up
# to 4 within 168 um, and its latency balancer then hangs delay buffers on
# the same leaves. Such a leaf has loads other than clock pins, so its driver
# stays where it is, and each clock gate farther than gate_reach from it
# gets a copy of the driver at its clock pin, fed from the leaf itself.
# In run S6 the gate u_window_unit.u_gate_hold.u_icg stood 96 um from its
# leaf driver, beside a delay buffer, and reached 84.8 ps at TT after
# routing; the next gates, at 40 and 32 um, reached 39.3 and 28.2 ps. Each
# copy makes its gate's registers about a buffer later, so only gates
# beyond gate_reach get one: with copies for every gate over 22 um, the
# port registers of a trial on S6's placement stood 39.9 ps from the mean
# register arrival at SS at global route, against 27.8 ps in S6 and the
# 45.5 ps that sign-off allows after routing. Fed from the driver's input
# instead, as a split register leaf is, the copies moved their long wires
# to the upper nets of the gates' tree: the mean register arrival at SS
# came 15 ps later at global route, and hold repair there added 884
# buffers, against 148.
set cluster_size     16
set cluster_diameter 22
set gate_reach       50

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $iterm $x $y]
}

proc bisect {points size diameter} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $size && max($dx, $dy) <= $diameter * 1000} {
        return [list $points]
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
                   [bisect [lrange $sorted $half end] $size $diameter]]
}

set split_nets 0
set split_buffers 0
set gate_buffers 0
set gate_copy_nets {}
set moved_drivers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set sinks {}
    set gates {}
    set other 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            lassign [$iterm getAvgXY] found output_x output_y
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [pin_point $iterm]
            if {[string match ICG* [$master getName]]} {
                lappend gates [pin_point $iterm]
            }
        } else {
            incr other
        }
    }
    if {$driver eq "NULL" || ![llength $sinks]} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue

    # Shared leaf: only the distant clock gates leave it
    if {$other} {
        set far {}
        foreach point $gates {
            if {abs([lindex $point 1] - $output_x) + abs([lindex $point 2] - $output_y) > $gate_reach * 1000} {
                lappend far $point
            }
        }
        if {![llength $far]} continue
        set groups [bisect $far $cluster_size $cluster_diameter]
        set nearest -1
        incr gate_buffers [llength $groups]
    } else {
        set groups [bisect $sinks $cluster_size $cluster_diameter]

        lassign [$driver getLocation] driver_x driver_y
        set nearest 0
        set best 1e18
        set index 0
        foreach group $groups {
            set cx [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
            set distance [expr {abs($cx - $driver_x) + abs($cy - $driver_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $index
                set near_x $cx
                set near_y $cy
            }
            incr index
        }
        if {[llength $groups] < 2 && $best <= $cluster_diameter * 1000} continue
        if {$best > $cluster_diameter * 1000} {
            $driver setLocation [expr {int($near_x)}] [expr {int($near_y)}]
            incr moved_drivers
        }
    }

    set input_net [[$driver findITerm A] getNet]
    if {$nearest < 0} {
        set input_net $net
    }
    if {$input_net eq "NULL"} {
        error "leaf split: [$driver getName] has no input net"
    }
    set index 0
    foreach group $groups {
        if {$index == $nearest} {
            incr index
            continue
        }
        set name "clkleaf_split_$split_buffers"
        make_instance $name [[$driver getMaster] getName]
        odb::dbNet_create $block $name
        connect_pin [get_nets [$input_net getName]] [get_pins $name/A]
        connect_pin [get_nets $name] [get_pins $name/Y]
        foreach point $group {
            set iterm [lindex $point 0]
            set pin [get_pins "[[$iterm getInst] getName]/CLK"]
            disconnect_pin [get_nets [$net getName]] $pin
            connect_pin [get_nets $name] $pin
        }
        set cx [expr {int([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group])}]
        set cy [expr {int([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group])}]
        set clone [$block findInst $name]
        if {$clone eq "NULL" || [$block findNet $name] eq "NULL"} {
            error "leaf split: $name not created"
        }
        $clone setLocation $cx $cy
        $clone setPlacementStatus PLACED
        [$block findNet $name] setSigType CLOCK
        if {$nearest < 0} {
            lappend gate_copy_nets $name
        }
        incr split_buffers
        incr index
    }
    incr split_nets
}
puts "CTS $split_nets leaves split by $split_buffers driver copies ($gate_buffers for clock gates on shared leaves), $moved_drivers drivers moved to their sinks (at most $cluster_size sinks within $cluster_diameter um)"

# ---------------------------------------------------------------- leaf drivers
# The lane columns hold 70 to 77% of their sites after repair, with few gaps
# as wide as a BUFx12, so the legalizer moved 18 leaf drivers of the lanes
# up to 35 um into the empty mouth of the forward channel, and their leaves
# reached 56 ps at TT before routing. Each leaf driver more than
# leaf_reach um from the centre of its sinks is therefore fixed on a legal
# site there first, and the cells that it covers move aside instead. A
# driver with a single sink, such as a clock gate's own copy, is fixed the
# same way; a driver that also feeds tree buffers stays where it is.
set leaf_reach 6.0
set site_width_dbu 54
set row_height_dbu 270
set core_origin    1080
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_span {taken y x1 x2} {
    if {![dict exists $taken $y]} { return 1 }
    foreach span [dict get $taken $y] {
        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} { return 0 }
    }
    return 1
}

set fixed_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set sinks {}
    set tree_loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [pin_point $iterm]
        } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
            incr tree_loads
        }
    }
    if {$driver eq "NULL" || ![llength $sinks] || $tree_loads || ![string match BUF* [[$driver getMaster] getName]]} continue
    set cx [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 1}]] / [llength $sinks]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 2}]] / [llength $sinks]}]
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - $cx}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $cy}]
    if {abs($dx) + abs($dy) <= $leaf_reach * 1000} continue

    # Nearest legal spot to the centre, searched outwards row by row
    set width [[$driver getMaster] getWidth]
    set placed 0
    for {set ring 0} {$ring < 12 && !$placed} {incr ring} {
        foreach row_step [list $ring [expr {-$ring}]] {
            set row_index [expr {int(round(($cy - $core_origin - $row_height_dbu / 2.0) / $row_height_dbu)) + $row_step}]
            set y [expr {$core_origin + $row_index * $row_height_dbu}]
            if {![dict exists $rows_at $y]} continue
            foreach shift {0 -20 20 -40 40 -60 60} {
                set x [expr {$core_origin + int(($cx - $width / 2 - $core_origin) / $site_width_dbu) * $site_width_dbu + $shift * $site_width_dbu}]
                set orient ""
                foreach row [dict get $rows_at $y] {
                    lassign $row rx1 rx2 row_orient
                    if {$x >= $rx1 && $x + $width <= $rx2} { set orient $row_orient }
                }
                if {$orient eq "" || ![free_span $taken $y $x [expr {$x + $width}]]} continue
                $driver setLocation $x $y
                $driver setOrient $orient
                $driver setPlacementStatus FIRM
                dict lappend taken $y [list $x [expr {$x + $width}]]
                lappend fixed_drivers $driver
                set placed 1
                break
            }
            if {$placed || $ring == 0} break
        }
    }
}
detailed_placement
foreach driver $fixed_drivers {
    $driver setPlacementStatus PLACED
}
puts "CTS [llength $fixed_drivers] leaf drivers placed at their sinks"

# ---------------------------------------------------------------- propagated clocks
# The constraints are read again once the trees are final
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay chains after the driver of each site's clock net, until the arrival
# that its measure gives comes within half a buffer of its target, measured
# on legal placements, since legalizing a stacked chain moves it. Each site
# is {name net location measure target}, both of them commands. Arrivals
# are the mean of the two corners: a chain of cells speeds up at FF more
# than the wire-heavy tree, so the residue is split between the corners.
proc delay_clock_nets {sites} {
    global delay_buffer balance_step
    upvar #0 delay_counts counts delay_per_buffer per_buffer
    set batches {}
    set lags {}
    for {set round 0} {$round < 8} {incr round} {
        set steps {}
        set measured {}
        foreach site $sites {
            lassign $site name net_name location measure target
            foreach command [list $measure $target] {
                if {![dict exists $measured $command]} {
                    dict set measured $command [eval $command]
                }
            }
            set lag [expr {[dict get $measured $target] - [dict get $measured $measure]}]
            if {[dict exists $batches $name] && [dict get $batches $name] > 0} {
                lappend steps [expr {([dict get $lags $name] - $lag) / [dict get $batches $name]}]
            }
            dict set lags $name $lag
        }
        if {[llength $steps]} {
            set per_buffer [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
        }

        set inserted 0
        foreach site $sites {
            lassign $site name net_name location measure target
            set lag [dict get $lags $name]
            set batch 0
            if {$lag > max($balance_step, $per_buffer / 2)} {
                set batch [expr {$per_buffer > 0 ? max(1, int(round($lag / $per_buffer))) : 1}]
            }
            dict set batches $name $batch
            for {set index 0} {$index < $batch} {incr index} {
                dict incr counts $name
                insert_buffer \
                    -net         $net_name \
                    -buffer_cell $delay_buffer \
                    -location    $location \
                    -buffer_name ${name}_delay_[dict get $counts $name] \
                    -net_name    ${name}_delay_[dict get $counts $name]
                incr inserted
            }
        }
        if {!$inserted} break
        detailed_placement
        estimate_parasitics -placement
    }
    foreach site $sites {
        set name [lindex $site 0]
        set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
        puts [format "CTS %-12s %3d delay buffers, %6.1f ps short of its target" $name $count [dict get $lags $name]]
    }
}

proc pin_arrival {pin_name} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
    return [expr {([dict get $arrivals clk slow] + [dict get $arrivals clk fast]) / 2 * 1e12}]
}

proc mean_arrival {clock_name} {
    return [expr {([mean_clock_arrival $clock_name slow] + [mean_clock_arrival $clock_name fast]) / 2}]
}

# ---------------------------------------------------------------- gated branches
# The tree builder hangs the clock gates on its macro tree, under chains of
# its own delay buffers, and balances the gated branches coarsely. A late
# gated branch adds to the insertion delay of the latest sink (455 ps at SS,
# specification section 7.6), and a skew between a lane's gated vote and
# decision branches comes out of the decision loop's reserve (specification,
# section 7.1). Each gated branch of clk is therefore brought to the
# register mean, by the mean of the two corners:
# - a late branch's gate moves up its chain of tree buffers, to the net
#   whose arrival brings the branch nearest the mean, among the nets whose
#   driver lies within gate_reach um of the gate, so that the gate's clock
#   pin keeps a short wire; a buffer left without loads is removed;
# - an early branch's gate gets a delay buffer of its own at its clock pin,
#   which joins the delay chains below (one more buffer a time while the
#   branch is still more than half a buffer early).
# Only branches more than gate_tolerance ps from the mean are touched.
set gate_tolerance 10.0

# Arrival of every register of clk, in ps, mean of the two corners
proc register_arrivals {} {
    sta::worst_slack_cmd max
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set arrivals {}
    dict for {pin values} [dict get $latencies clk] {
        if {![dict exists $values slow] || ![dict exists $values fast]} continue
        dict set arrivals [get_full_name [$pin instance]] \
            [expr {([dict get $values slow] + [dict get $values fast]) / 2 * 1e12}]
    }
    return $arrivals
}

# Mean arrival of a gate's registers, from register_arrivals
proc branch_mean {arrivals gate} {
    set times {}
    foreach iterm [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {[dict exists $arrivals $name]} {
            lappend times [dict get $arrivals $name]
        }
    }
    if {![llength $times]} { return "" }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc gate_branch_arrival {gate_name} {
    set gate [[ord::get_db_block] findInst $gate_name]
    return [branch_mean [register_arrivals] $gate]
}

# Offsets of the gated branches of clk from the register mean
proc gate_offsets {} {
    set arrivals [register_arrivals]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set offsets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
        set branch [branch_mean $arrivals $inst]
        if {$branch eq ""} continue
        dict set offsets [$inst getName] [expr {$branch - $mean}]
    }
    return $offsets
}

# Nets above a clock pin through the tree's buffers, nearest first, each
# with its driver
proc upstream_nets {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal]} { set driver [$net_iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        lappend chain [list $net $driver]
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# Tree buffers left without loads, removed up the chain
proc remove_idle_buffers {start} {
    set removed 0
    set driver $start
    while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set output_net [[$driver findITerm Y] getNet]
        if {$output_net ne "NULL" && [llength [$output_net getITerms]] > 1} break
        set input_net [[$driver findITerm A] getNet]
        set name [$driver getName]
        delete_instance [get_cells $name]
        if {$output_net ne "NULL"} {
            delete_net [get_nets [$output_net getName]]
        }
        incr removed
        set driver NULL
        if {$input_net ne "NULL"} {
            foreach net_iterm [$input_net getITerms] {
                if {[$net_iterm isOutputSignal]} { set driver [$net_iterm getInst] }
            }
        }
    }
    return $removed
}

proc balance_gates {} {
    global block gate_tolerance gate_reach delay_buffer gate_site_of
    set gate_moves 0
    set gate_removed 0
    set gate_sites {}
    set delayed 0
    set offsets [gate_offsets]
    foreach {gate_name offset} $offsets {
        set gate [$block findInst $gate_name]
        set clock_pin [$gate findITerm CLK]
        lassign [$clock_pin getAvgXY] found gate_x gate_y
        if {$offset > $gate_tolerance} {
            set chain [upstream_nets $clock_pin]
            if {[llength $chain] < 2} continue
            lassign [lindex $chain 0] own_net own_driver
            set own_arrival [pin_arrival [$own_driver getName]/Y]
            set best {}
            set best_residue $offset
            foreach link [lrange $chain 1 end] {
                lassign $link net driver
                lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
                if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > $gate_reach * 1000} continue
                set residue [expr {$offset - ($own_arrival - [pin_arrival [$driver getName]/Y])}]
                if {abs($residue) < abs($best_residue)} {
                    set best_residue $residue
                    set best $net
                }
            }
            if {$best eq "" || abs($best_residue) > $offset - 5.0} {
                puts [format "CTS gate %-50s %+6.1f ps, no upstream net within %d um brings it nearer" \
                    $gate_name $offset $gate_reach]
                continue
            }
            set own_name [$own_net getName]
            disconnect_pin [get_nets $own_name] [get_pins $gate_name/CLK]
            connect_pin [get_nets [$best getName]] [get_pins $gate_name/CLK]
            set removed [remove_idle_buffers $own_driver]
            incr gate_removed $removed
            incr gate_moves
            puts [format "CTS gate %-50s %+6.1f ps, moved from %s to %s (%+.1f ps expected), %d idle buffers removed" \
                $gate_name $offset $own_name [$best getName] $best_residue $removed]
        }
    }

    # The estimator must see the moved loads before a buffer goes in (EST-0104)
    foreach {gate_name offset} $offsets {
        if {$offset < -$gate_tolerance} {
            estimate_parasitics -placement
            lassign [[[$block findInst $gate_name] findITerm CLK] getAvgXY] found gate_x gate_y
            # A gate delayed before keeps its chain, which grows
            if {[dict exists $gate_site_of $gate_name]} {
                set site [dict get $gate_site_of $gate_name]
                if {[$block findNet [lindex $site 1]] ne "NULL"} {
                    lappend gate_sites $site
                    puts [format "CTS gate %-50s %+6.1f ps, on its delay chain" $gate_name $offset]
                    continue
                }
            }
            set site_name "gate_[dict size $gate_site_of]"
            set location [list [expr {$gate_x / 1e3}] [expr {$gate_y / 1e3}]]
            insert_buffer \
                -load_pins   [get_pins $gate_name/CLK] \
                -buffer_cell $delay_buffer \
                -location    $location \
                -buffer_name ${site_name}_delay_0 \
                -net_name    ${site_name}_delay_0
            # The tool appends a number to the given net name
            set gate_net [[[[$block findInst $gate_name] findITerm CLK] getNet] getName]
            set site [list $site_name $gate_net $location \
                [list gate_branch_arrival $gate_name] {mean_arrival clk}]
            dict set gate_site_of $gate_name $site
            lappend gate_sites $site
            incr delayed
            puts [format "CTS gate %-50s %+6.1f ps, delay buffer %s_delay_0 at its clock pin" \
                $gate_name $offset $site_name]
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts "CTS $gate_moves gates moved up their chains ($gate_removed idle buffers removed), $delayed early gates given a delay buffer, [llength $gate_sites] early gates on delay chains"
    return $gate_sites
}

# Buffers inserted and the delay of one buffer, learnt by each call of
# delay_clock_nets and kept for the next
set gate_site_of {}
set delay_counts {}
set delay_per_buffer 0.0

# ---------------------------------------------------------------- SRAMs on the register tree
# Each SRAM gets a clock buffer of its own, fed from a net of the ungated clk
# tree that arrives at least early_margin ahead of the mean register
# arrival, and is then delayed to that mean, so that the SRAMs are clocked
# with the flops that they exchange data with. The buffer and its delay
# chain stand at the SRAM's clock pin, so that the long wire lies ahead of
# them, where the buffers' delay tables see it; with the buffer beside the
# tree net, backward SRAM 0 was clocked 35.7 ps late after routing (run R1).
# Among the early nets a micron to the SRAM weighs as much as wire_weight ps
# of delay chain. The buffer and the wire ahead of it add 100 to 120 ps, so
# with a margin of 80 ps the backward SRAMs were clocked 25 to 29 ps after
# the register mean. A clock gate's own copy net is no candidate, so that an
# SRAM's long wire never loads that gate: in a trial of this stage on the
# placement of run S6, the four forward SRAMs took the copy net of the gate
# u_window_unit.u_gate_window.u_icg, with wires of 48 to 92 um.
set early_margin 140
set wire_weight  4.0
set register_mean [mean_arrival clk]

set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net ne "NULL"} {
            lappend pending $output_net
        }
    }
}

set candidates {}
foreach net $tree_nets {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [$net getName] in $gate_copy_nets} continue
    set gap [expr {$register_mean - $early_margin - [pin_arrival [$driver getName]/Y]}]
    if {$gap < 0} continue
    lappend candidates [list $net $gap {*}[$driver getLocation]]
}
puts "CTS [llength $candidates] of [llength $tree_nets] ungated clk nets are early enough for an SRAM"

set sites {}
set sram_index 0
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_cost 1e18
    foreach candidate $candidates {
        lassign $candidate net gap dx dy
        set cost [expr {(abs($dx - $x) + abs($dy - $y)) / 1e3 * $wire_weight + $gap}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $candidate
        }
    }
    lassign $best net gap dx dy
    set pin_name [[$iterm getInst] getName]/clk
    set location [list [expr {$x / 1e3}] [expr {$y / 1e3}]]

    # The estimator must see the new load before the buffer goes in (EST-0104)
    connect_pin [get_nets [$net getName]] [get_pins $pin_name]
    estimate_parasitics -placement
    insert_buffer \
        -load_pins   [get_pins $pin_name] \
        -buffer_cell $clock_buffer \
        -location    $location \
        -buffer_name sram_clock_$sram_index \
        -net_name    sram_clock_$sram_index
    puts [format "CTS %s on %s, %.0f ps early, %.1f um away" [[$iterm getInst] getName] [$net getName] \
        $gap [expr {(abs($dx - $x) + abs($dy - $y)) / 1e3}]]

    lappend sites [list sram_$sram_index [[$iterm getNet] getName] $location \
        [list pin_arrival $pin_name] {mean_arrival clk}]
    incr sram_index
}

# ---------------------------------------------------------------- aclk against clk
# Register-file and status reads cross between the clocks, so the aclk tree,
# which is far smaller, is delayed at its root until its mean register
# arrival meets that of clk
set aclk_box [[$block findBTerm aclk] getBBox]
lappend sites [list aclk [[[$block findBTerm aclk] getNet] getName] \
    [list [expr {[$aclk_box xMin] / 1e3}] 1.0] \
    {mean_arrival aclk} {mean_arrival clk}]

detailed_placement
estimate_parasitics -placement

# The gated branches are balanced once the SRAMs hang on the tree, since an
# SRAM's wire on a net delays the whole subtree below it, and once more
# after the delay chains, which move the mean
delay_clock_nets [concat $sites [balance_gates]]
delay_clock_nets [concat $sites [balance_gates]]

# ---------------------------------------------------------------- scan order
source [file join $project_root flow scripts scan_order.tcl]

# ---------------------------------------------------------------- constraints after the tree
detailed_placement
constrain_built_tree
estimate_parasitics -placement

report_clock_arrivals cts_tree
report_clock_slacks cts_tree

# ---------------------------------------------------------------- timing repair
# Both corners are loaded, so hold is repaired at SS and FF together
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes -repair_tns 100

set before_hold {}
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
repair_timing -hold  -hold_margin $hold_margin
set hold_count 0
set hold_area  0.0
foreach inst [$block getInsts] {
    if {[dict exists $before_hold [$inst getName]]} continue
    set master [$inst getMaster]
    incr hold_count
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "CTS hold repair added %d cells, %.1f um2" $hold_count $hold_area]

puts "CTS repair done after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------- detailed placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- insertion guard
# The specification allows 455 ps of insertion delay at SS (section 7.6),
# which the own clock-tree check judges after routing. The stage stops,
# without a database, while the latest register by this estimate is later
# than insertion_guard, so that a tree that cannot meet the target is not
# routed
set insertion_guard 450.0
sta::worst_slack_cmd max
set latest 0.0
set latest_pin ""
dict for {pin values} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {![dict exists $values slow]} continue
    set time [expr {[dict get $values slow] * 1e12}]
    if {$time > $latest} {
        set latest $time
        set latest_pin [get_full_name $pin]
    }
}
puts [format "CTS latest clk arrival at SS %.1f ps at %s, guard %.1f ps" $latest $latest_pin $insertion_guard]
if {$latest > $insertion_guard} {
    error [format "CTS latest clk arrival at SS %.1f ps exceeds the guard of %.1f ps" $latest $insertion_guard]
}
write_db [file join $build_dir 6_cts.odb]

# ---------------------------------------------------------------- reports
report_clock_arrivals cts
report_clock_slacks cts
report_clock_pin_slew CTS "at SS" 60.0 slow
report_unbuffered_ports CTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

puts "CTS done after [expr {[clock seconds] - $start}] s"
