# ------------------------------------------------------------------------------
# clock_trim.tcl
# Latest gated branches of clk moved up their tree, on the routed extraction
# ------------------------------------------------------------------------------

# Sourced by eco.tcl once the routed extraction is read, before its repair.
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
