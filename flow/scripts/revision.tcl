# ------------------------------------------------------------------------------
# revision.tcl
# ECO revision made on the base's final database
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts corners.tcl]

set start        [clock seconds]
set revision     $::env(REV)
set revision_dir $::env(REV_DIR)
set edit_script  [file join $project_root eco $revision.tcl]

set reports [file join $revision_dir reports]
file mkdir $reports

# ---------------------------------------------------------------- base database
set ::clock_tree_built 1
open_stage 6_final
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7

# The base's own extraction. Extraction is never run before the database is
# written, since it rewrites the wires of the database that it reads
foreach corner $corners {
    read_spef -corner $corner [file join $build_dir 6_final_$corner.spef]
}
constrain_built_tree
report_clock_slacks base

remove_fillers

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

# Placed standard cells, taps, fill and spare cells excluded, as the 1%
# budget counts them (specification section 11; signoff/checks/eco_budget.tcl)
proc budget_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
                  && [$inst isPlaced] && ![string match spare_* [$inst getName]]}]
}

set cells_before {}
set base_cells 0
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[budget_cell $inst]} {
        incr base_cells
    }
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_terms $net]
}
puts "REVISION $revision base: [dict size $cells_before] cells without fill, $base_cells placed standard cells without taps and spares"

# ---------------------------------------------------------------- edit
# The edit changes the netlist and places each new cell near its loads; it
# moves no cell of the base
global_route -start_incremental

puts "REVISION $revision edit: $edit_script"
source $edit_script

# ---------------------------------------------------------------- placement
# Only cells that the edit added or resized may move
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
set budget_moved 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend moved $inst
        if {[budget_cell $inst]} {
            incr budget_moved
        }
    }
}
set removed [lmap name [dict keys $cells_before] {
    if {[dict exists $present $name]} continue
    set name
}]
set budget_added [llength [lmap inst $added {
    if {![budget_cell $inst]} continue
    set inst
}]]

puts [format "REVISION %s cells added %d, removed %d, resized %d, moved %d" \
    $revision [llength $added] [llength $removed] [llength $resized] [llength $moved]]
foreach {kind list} [list added [lmap inst $added {$inst getName}] removed $removed \
                          resized [lmap inst $resized {$inst getName}] moved [lmap inst $moved {$inst getName}]] {
    foreach name $list {
        puts "REVISION $revision $kind $name"
    }
}
puts [format "REVISION %s added or moved %d of %d placed standard cells (%.4f%%, budget 1%%)" \
    $revision [expr {$budget_added + $budget_moved}] $base_cells \
    [expr {100.0 * ($budget_added + $budget_moved) / $base_cells}]]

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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "REVISION $revision nets changed [dict size $touched]"

global_route -end_incremental -congestion_report_file [file join $reports 7_eco_congestion.rpt]
puts "REVISION $revision global route done after [expr {[clock seconds] - $start}] s"

# A session without the memory for the detailed router stops here
if {[info exists ::env(REV_STOP)] && $::env(REV_STOP) eq "global_route"} {
    write_db [file join $revision_dir 7_eco_groute.odb]
    puts "REVISION $revision stopped after global route: [file join $revision_dir 7_eco_groute.odb]"
    exit 0
}

# ---------------------------------------------------------------- detailed route
# With no net changed the routed wires stand as they are. On the base with spare cells, the incremental detailed route of ECO 1
# stopped with DRT-1231 twice in run S7b, each time on the scan-enable pin
# of a flop that the revision leaves alone (voting[18], stage_window[496]),
# as the base's ECO round had done three times in run S7. The first
# detailed route and the base's ECO round, which route every net from its
# guides, have not stopped so. With any net changed, every signal net
# therefore loses its wires here too and is routed again from its guides.
# Cells, their places, the clock tree's cells and the pins stay as they
# are; sign-off's nets_rerouted then counts the whole design, and the line
# above counts the nets that the revision changed.
source [file join $project_root flow scripts eco_route.tcl]
if {[dict size $touched]} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unrouted
        }
    }
    puts "REVISION $revision wires of $unrouted further nets removed; every signal net is routed again"
    eco_detailed_route $block [file join $reports 8_eco_drc.rpt] "REVISION $revision"
} else {
    puts "REVISION $revision detailed route attempts 0"
    puts "REVISION $revision router violations 0"
}
puts "REVISION $revision detailed route done after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------- fill
set fill_cells {}
foreach tag {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file [file join $reports 8_eco_antennas.rpt]

# ---------------------------------------------------------------- final views
# Database and DEF first, since extraction drops the router's patches
write_db  [file join $revision_dir 6_final.odb]
write_def [file join $revision_dir 6_final.def]

set physical_only [list {*}$fill_cells TAPCELL_ASAP7_75t_L]
write_verilog -remove_cells $physical_only [file join $revision_dir 6_final.v]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]

foreach corner $corners {
    set spef_file [file join $revision_dir 6_final_$corner.spef]
    write_spef $spef_file
    read_spef -corner $corner $spef_file
}
write_spef [file join $revision_dir 6_final_typical.spef]

# Port budgets resolved against the revision's own extraction
constrain_built_tree
write_sdc -no_timestamp [file join $revision_dir 6_final.sdc]

puts "REVISION $revision written after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------- reports
report_clock_slacks $revision
foreach corner $corners {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
        puts [format "REVISION %s worst %-5s %-5s %8.1f ps  %s" $revision $check $corner \
            [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
        report_checks -path_delay $side -scenes $corner -fields {slew cap fanout} \
            > [file join $reports 6_final_${check}_$corner.rpt]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports 6_final_electrical.rpt]

puts "REVISION $revision done after [expr {[clock seconds] - $start}] s"
