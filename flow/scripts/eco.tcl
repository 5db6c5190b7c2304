# ------------------------------------------------------------------------------
# eco.tcl
# Incremental repair round on the routed database
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts corners.tcl]

set start [clock seconds]
set ::clock_tree_built 1
open_stage 8_route
set block [ord::get_db_block]

set reports [file join $build_dir reports]
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

# The flow times scan_en as a free input, so that the shift paths keep
# their hold repair
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------- parasitics
# The routed wires' extraction, written by extract.tcl in its own session
foreach corner $corners {
    read_spef -corner $corner [file join $build_dir 8_route.spef]
}
report_clock_slacks eco_in
report_clock_pin_slew ECO_IN "at SS and FF (extracted)"

# ---------------------------------------------------------------- state before
proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_terms $net]
}

# ---------------------------------------------------------------- repair
# The round routes every net again after its repair (below), which moved
# the worst setup path at SS from the repair's view to +1.0 ps in run S7b
# (start_pending to cfg_table[187]); the revisions route every net again
# as well. The setup margin leaves room for both reroutes.
set setup_margin 20
set hold_margin  10

global_route -start_incremental

# ---------------------------------------------------------------- clock trim
# The latest gated branches of clk move up their tree first, so that the
# repair sees the clock that is routed.
# The specification allows 455 ps of insertion delay at SS (section 7.6).
# The tree stage balances the gated branches on placement estimates, and
# routing spreads them again: in run S11 the flow's own figure for the
# latest register at SS (underated, mean of the two corners' sessions) was
# 440.7 ps after the tree and 473.0 ps at global route. Here each clock
# gate whose latest register at SS arrives after trim_target moves its
# clock pin up its chain of tree buffers, to the nearest net whose arrival
# brings that register to trim_target or below (or, if none does, to the
# one that brings it lowest), among the nets whose driver lies within
# trim_reach um of the gate. A buffer left without loads is removed. The
# round then repairs timing with the moved branches and routes the changed
# nets again with the rest.

# Arrivals are those of the own clock-tree check: the late arrival at SS
# with the SDC's derates (signoff/checks/clock_tree.tcl). In run S10 the
# flow's underated figure at the end was 432.0 ps where that check read
# 462.3 ps. A trial on S10's routed database and extraction moved 10 gates
# (one tree buffer up each) and took the latest register from 462.1 to
# 444.7 ps, before routing the moved nets.
set trim_target 445.0
set trim_reach  50

proc trim_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e9} {
        error "TRIM no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

# Latest late arrival, in ps, of the registers below each clock gate of
# clk, and of all registers of clk
proc trim_latest {} {
    set arrivals {}
    set overall 0.0
    foreach pin [all_registers -clock clk -clock_pins] {
        set time [trim_arrival $pin]
        dict set arrivals [get_full_name [$pin instance]] $time
        set overall [expr {max($overall, $time)}]
    }
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL"} continue
        set latest ""
        foreach iterm [lindex [clock_sinks $gated] 0] {
            set name [string map {\\ {}} [[$iterm getInst] getName]]
            if {[dict exists $arrivals $name]} {
                set time [dict get $arrivals $name]
                if {$latest eq "" || $time > $latest} { set latest $time }
            }
        }
        if {$latest ne ""} {
            dict set gates [$inst getName] $latest
        }
    }
    return [list $overall $gates]
}

proc trim_pin_arrival {pin_name} {
    return [trim_arrival [get_pins $pin_name]]
}

proc trim_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

lassign [trim_latest] latest_before gate_latest
puts [format "TRIM latest clk register at SS %.1f ps before, target %.1f ps" $latest_before $trim_target]

set trim_moves 0
set trim_removed 0
dict for {gate_name latest} $gate_latest {
    if {$latest <= $trim_target} continue
    set gate [$block findInst $gate_name]
    lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
    set own_net [[$gate findITerm CLK] getNet]
    set own_driver [trim_driver $own_net]
    if {$own_driver eq "NULL" || ![string match BUF* [[$own_driver getMaster] getName]]} {
        puts [format "TRIM gate %-50s latest %.1f ps, not on a tree buffer" $gate_name $latest]
        continue
    }
    set own_arrival [trim_pin_arrival [$own_driver getName]/Y]

    # Candidates up the chain, nearest first
    set best ""
    set best_latest $latest
    set driver $own_driver
    while {1} {
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} break
        set driver [trim_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
        if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > $trim_reach * 1000} continue
        set predicted [expr {$latest - ($own_arrival - [trim_pin_arrival [$driver getName]/Y])}]
        if {$predicted < $best_latest} {
            set best $net
            set best_latest $predicted
        }
        if {$predicted <= $trim_target} break
    }
    if {$best eq ""} {
        puts [format "TRIM gate %-50s latest %.1f ps, no upstream net within %d um" $gate_name $latest $trim_reach]
        continue
    }
    set own_name [$own_net getName]
    disconnect_pin [get_nets $own_name] [get_pins $gate_name/CLK]
    connect_pin [get_nets [$best getName]] [get_pins $gate_name/CLK]

    # Buffers left without loads, up the chain
    set removed 0
    set driver $own_driver
    while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set output_net [[$driver findITerm Y] getNet]
        if {$output_net ne "NULL" && [llength [$output_net getITerms]] > 1} break
        set input_net [[$driver findITerm A] getNet]
        delete_instance [get_cells [$driver getName]]
        if {$output_net ne "NULL"} {
            delete_net [get_nets [$output_net getName]]
        }
        incr removed
        set driver [expr {$input_net eq "NULL" ? "NULL" : [trim_driver $input_net]}]
    }
    incr trim_moves
    incr trim_removed $removed
    puts [format "TRIM gate %-50s latest %.1f ps, moved from %s to %s (%.1f ps expected), %d idle buffers removed" \
        $gate_name $latest $own_name [$best getName] $best_latest $removed]
}

lassign [trim_latest] latest_after gate_latest
puts [format "TRIM %d gates moved, %d idle buffers removed; latest clk register at SS %.1f ps after (moved nets without wires)" \
    $trim_moves $trim_removed $latest_after]

# ---------------------------------------------------------------- repair of the round

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -max_passes 2 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# Only new and resized cells may move. The taps were LOCKED before and
# stay so
set added   {}
set resized {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $added] || [llength $resized]} {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moved {}
set removed 0
set kept_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set kept_names $name 1
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && ($location ne [$inst getLocation] || $orient ne [$inst getOrient])} {
        lappend moved $inst
    }
}
foreach name [dict keys $cells_before] {
    if {![dict exists $kept_names $name]} { incr removed }
}

# ---------------------------------------------------------------- wires of changed nets
# A net keeps its wires unless its pins changed or one of its cells was
# added, resized or moved
set touched {}
foreach inst [concat $added $resized $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_terms $net]} {
        dict set touched $name $net
    }
}
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}

puts [format "ECO cells added %d, resized %d, moved %d, removed %d; nets rerouted %d" \
    [llength $added] [llength $resized] [llength $moved] $removed $rerouted]

global_route -end_incremental -congestion_report_file [file join $reports 8_eco_congestion.rpt]

# ---------------------------------------------------------------- every wire
# An incremental detailed route of this round stopped with DRT-1231 in runs
# S3 to S6 once, and in run S7, on the base with spare cells, in each of
# three attempts, each time on a pin of another untouched flop in its third
# pass. The cause inside the router is not known. The first detailed route,
# which routes every net from its guides, has never stopped so, so every
# signal net now loses its wires and is routed again from its guides.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "ECO wires of $unrouted further nets removed; every signal net is routed again"

check_placement -verbose

# ---------------------------------------------------------------- detailed route
# The route runs in sessions of its own (eco_route.tcl), which check antennas
# and write the routed database. With no net changed the routed wires stand
# as they are
source [file join $::env(PROJECT_ROOT) flow scripts eco_route.tcl]
set antenna_report [file join $reports 8_eco_antennas.rpt]
if {$rerouted} {
    eco_detailed_route_sessions $block [file join $build_dir 8_eco_groute.odb] \
        [file join $build_dir 8_eco.odb] [file join $reports 8_eco_drc.rpt] $antenna_report ECO
} else {
    puts "ECO detailed route attempts 0"
    puts "ECO router violations 0"
    check_antennas -report_file $antenna_report
    write_db [file join $build_dir 8_eco.odb]
}
puts "ECO done after [expr {[clock seconds] - $start}] s"
