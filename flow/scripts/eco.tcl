# ------------------------------------------------------------------------------
# eco.tcl
# Port buffers and last repairs on the routed database
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts corners.tcl]

set start [clock seconds]
set ::clock_tree_built 1
open_stage 8_route
set block [ord::get_db_block]

set reports [file join $build_dir reports]
file mkdir $reports

# ---------------------------------------------------------------- settings
set hold_margin 10

set_routing_layers -signal M2-M7 -clock M4-M7

# The flow times scan_en as a free input, so that its port gets a buffer and
# the shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------- parasitics
# Repair works on the routed wires' extraction, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
foreach corner $corners {
    set spef_file [file join $build_dir 8_eco_in_$corner.spef]
    write_spef $spef_file
    read_spef -corner $corner $spef_file
}
report_clock_slacks eco_in

# ---------------------------------------------------------------- edits
# Every cell of the routed design keeps its place; only the cells that the
# edits add or resize may move
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ---------------------------------------------------------------- clock pin slew
# Sign-off holds clock-pin slew to 60 ps at the typical corner. The flow sees
# the slow corner, where a leaf net's slew is a few picoseconds higher, so
# each leaf with a register clock pin over 50 ps gets its driver upsized
set clock_slew_limit 50e-12
set clock_driver     BUFx24_ASAP7_75t_L
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set slew [[lindex [$pin vertices] 0] slew rise max]
    if {$slew <= $clock_slew_limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set slow_leaves [[$iterm getInst] getName] [format "%s %.1f ps" [$net getName] [expr {$slew * 1e12}]]
        }
    }
}
dict for {driver note} $slow_leaves {
    set inst [$block findInst $driver]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        puts "ECO clock driver $driver is [[$inst getMaster] getName], left as it is ($note)"
        continue
    }
    replace_cell [get_cells $driver] $clock_driver
    puts "ECO clock driver $driver upsized to $clock_driver ($note)"
}

global_route -start_incremental

# Sign-off wants a buffer between each switching port and the logic
buffer_ports -inputs -outputs

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0 -max_passes 2 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend changed $inst
    }
}
puts "ECO [llength $changed] cells added or resized"

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Detailed routing starts again from the new global routes. With the old
# wires kept and only the changed nets cleared, the router's first pass
# counted over 1.4 million violations and 28 GB, so every signal wire goes
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr rerouted
}
puts "ECO wires of $rerouted nets removed"

global_route -end_incremental -congestion_report_file [file join $reports 8_eco_congestion.rpt]

# ---------------------------------------------------------------- detailed route
set drc_report [file join $reports 8_eco_drc.rpt]
detailed_route \
    -output_drc           $drc_report \
    -drc_report_iter_step 10 \
    -verbose              1
check_placement -verbose
check_antennas -report_file [file join $reports 8_eco_antennas.rpt]

set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $channel
}
puts "ECO router violations $violations"

write_db [file join $build_dir 8_eco.odb]
puts "ECO done after [expr {[clock seconds] - $start}] s"
