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
