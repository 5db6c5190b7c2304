# ------------------------------------------------------------------------------
# hold_repair.tcl
# Hold repair on the ECO round's routed database
# ------------------------------------------------------------------------------

# The ECO round repairs on the extraction of the first route and then routes
# every net again (eco.tcl), so its margins are spent on wires that then
# change. In run S10 the round repaired hold to 10 ps and the rerouted base
# left one scan input, scan_in[6] to the first flop of its chain, at -4.6 ps
# at FF in the flow's view and -7.4 ps in sign-off's, whose port budget
# counts from another mean-arrival register. This stage times the rerouted
# wires, repairs hold below the margin with every other cell locked, and
# then routes every signal net again from its guides, as the round does.
# With nothing below the margin the database passes through unchanged.
#
# The session loads the fast corner alone (CORNERS=fast, from backend.mk).
# With the slow corner loaded as well, the port budgets at FF count from the
# slow mean arrival: scan_in[6] had 229.2 ps of input delay at FF against
# 207.8 ps in a session of its own, and showed +16.8 ps of hold slack
# against -4.6 ps. The round (eco.tcl) loads both corners, which is how the
# miss got past its repair.

source [file join $::env(PROJECT_ROOT) flow scripts corners.tcl]

set start [clock seconds]
set ::clock_tree_built 1
open_stage 8_eco
set block [ord::get_db_block]

set reports [file join $build_dir reports]
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

# The shift paths keep their hold repair, as in the round
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------- parasitics
# The rerouted wires' extraction, written by extract_stage.tcl
foreach corner $corners {
    read_spef -corner $corner [file join $build_dir 8_eco.spef]
}
report_clock_slacks hold_in

# ---------------------------------------------------------------- repair
# The margin covers the gap between the flow's and sign-off's port budgets
# (2.8 ps at FF on scan_in[6] in run S10). Setup, at the slow corner, is not
# timed here; the added cells are hold buffers on short paths, and sign-off
# and the own flat_timing check judge every corner after finish.
set hold_margin 8

proc worst_hold {} {
    return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
set hold_before [worst_hold]
puts [format "HOLD before: worst hold %.1f ps, setup %.1f ps" $hold_before \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]

set names_before {}
foreach inst [$block getInsts] {
    dict set names_before [$inst getName] [[$inst getMaster] getName]
}

if {$hold_before >= $hold_margin} {
    puts "HOLD no endpoint below the $hold_margin ps margin; database unchanged"
    puts "HOLD cells added 0; nets rerouted 0"
    write_db [file join $build_dir 8_hold.odb]
    puts "HOLD done after [expr {[clock seconds] - $start}] s"
    return
}

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1

# Only the new cells may move; every other cell is locked around the
# legalization, and the taps stay LOCKED
set added  {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $names_before $name]} {
        lappend added $inst
    } elseif {[dict get $names_before $name] ne [[$inst getMaster] getName]} {
        error "HOLD repair resized [$inst getName], which this stage does not route again"
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[llength $added]} {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts [format "HOLD after repair (before routing): worst hold %.1f ps, setup %.1f ps" \
    [worst_hold] [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# ---------------------------------------------------------------- wires of changed nets
# Only the nets of the new cells lose their wires: a hold buffer splits one
# net into two, and every other net keeps its route
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach inst $added {
    puts "HOLD added [$inst getName] [[$inst getMaster] getName]"
}
puts [format "HOLD cells added %d; nets rerouted %d" [llength $added] [dict size $touched]]

global_route -end_incremental -congestion_report_file [file join $reports 8_hold_congestion.rpt]
check_placement -verbose

# ---------------------------------------------------------------- detailed route
# Every signal net loses its wires and is routed again from its guides, in
# the round's sessions (eco_route.tcl), which must end with no router
# violation. In run S11 an incremental route of the changed nets (403 hold
# buffers, 804 nets) stopped twice in its third pass with DRT-1231 on the
# scan-enable pin of u_config_copy.cfg_width_m1[1], a flop whose nets it
# had not touched, and a third try, with that cell's nets routed again as
# well, left 15 of its 744 markers on the changed nets. The round's routes
# of every net from their guides have never stopped so (eco.tcl).
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "HOLD wires of $unrouted further nets removed; every signal net is routed again"
source [file join $::env(PROJECT_ROOT) flow scripts eco_route.tcl]
file delete -force [file join $build_dir 8_hold.odb]
eco_detailed_route_sessions $block [file join $build_dir 8_hold_groute.odb] \
    [file join $build_dir 8_hold.odb] [file join $reports 8_hold_drc.rpt] \
    [file join $reports 8_hold_antennas.rpt] HOLD
set violations [eco_count_violations [file join $reports 8_hold_drc.rpt] HOLD]
if {$violations} {
    error "HOLD route of every net left $violations router violations"
}
puts "HOLD done after [expr {[clock seconds] - $start}] s"
