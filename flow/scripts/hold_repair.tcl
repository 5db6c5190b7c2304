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
# wires, repairs hold below the margin, and routes only the nets that the
# repair changes. With nothing below the margin the database passes through
# unchanged.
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
# An incremental detailed route, in a session of its own that reads the
# database from disk, as the round's (eco_route.tcl). The router's first
# pass routes the new nets. On the round's database it also reports the
# markers that its checker finds in every routed database of this flow
# (runs/eco_round.rst, section 2), which no further pass removes: the first
# try of this stage in run S10 went through three more passes at 715 each.
# Three passes are run (-droute_end_iter 2, passes 0 to 2), and the stage
# fails if any marker that the router reports names a new cell or a net
# that the stage changed.
#
# The router can stop with DRT-1231 on a pin without access point: in run
# S11 it did so on the scan-enable pin of u_config_copy.cfg_width_m1[1], a
# flop whose nets the stage had not touched, 70% into the first pass. As in
# the round (eco_route.tcl), the nets of that cell then lose their wires as
# well, join the changed nets, and the router starts again in a new session
# from the database on disk, three times at most.
set drc_report [file join $reports 8_hold_drc.rpt]
set route_script [file join $build_dir 8_hold_route.tcl]
set route_log [file join $build_dir 8_hold_route.log]
set channel [open $route_script w]
puts $channel [list read_db [file join $build_dir 8_hold_groute.odb]]
puts $channel {set_routing_layers -signal M2-M7 -clock M4-M7}
puts $channel [list detailed_route -output_drc $drc_report -droute_end_iter 2 -verbose 1]
puts $channel [list check_antennas -report_file [file join $reports 8_hold_antennas.rpt]]
puts $channel [list write_db [file join $build_dir 8_hold.odb]]
close $channel
set attempts 0
while {1} {
    incr attempts
    file delete -force $drc_report $route_log [file join $build_dir 8_hold.odb]
    write_db [file join $build_dir 8_hold_groute.odb]
    puts "HOLD detailed route of the changed nets, attempt $attempts, in a new session"
    set failed [catch {
        exec openroad -exit -no_splash -threads [ord::thread_count] $route_script > $route_log 2>@1
    } message]
    set channel [open $route_log]
    set log [read $channel]
    close $channel
    puts -nonewline $log
    if {!$failed && [file exists [file join $build_dir 8_hold.odb]] && [file exists $drc_report]} break
    if {![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $log -> inst_name] || $attempts >= 3} {
        error "HOLD detailed route failed in attempt $attempts: $message"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "HOLD detailed route failed on $inst_name, which is not in the database"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set touched [$net getName] $net
        }
    }
    puts "HOLD router stopped on a pin of $inst_name without access; its nets are routed again"
}
puts "HOLD detailed route attempts $attempts"

set names {}
foreach inst $added {
    dict set names [$inst getName] 1
}
dict for {name net} $touched {
    dict set names $name 1
}
set markers 0
set on_changed 0
set channel [open $drc_report]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
        incr markers
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
            regsub {^(net|inst|iterm|bterm|blockage|obs):} $source {} source
            set source [string map {\\ {}} $source]
            if {[dict exists $names $source]} {
                incr on_changed
                puts "HOLD marker on a changed object: $line"
            }
        }
    }
}
close $channel
if {$markers == 0 && [file size $drc_report] > 0} {
    error "HOLD violation report $drc_report holds no line that this stage reads"
}
puts "HOLD router markers $markers, on new cells or changed nets $on_changed"
if {$on_changed} {
    error "HOLD detailed route left $on_changed markers on the changed nets"
}
puts "HOLD done after [expr {[clock seconds] - $start}] s"
