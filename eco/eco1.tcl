# ------------------------------------------------------------------------------
# eco1.tcl
# ECO 1: centre weight doubled in every vote sum
# ------------------------------------------------------------------------------

# Sourced by flow/scripts/revision.tcl. The centre port of vote_sum is gone
# in the flat database, so its loads are taken from each copy's module in the
# revision's netlist, whose kept boundary gives the cells their database names.
# The base drives the port with {1'b0, w} and ECO 1 with {w, 1'b0}.

set centre_bits 7

# ---------------------------------------------------------------- helpers
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The cell that drives a net, behind any buffers the flow inserted
proc root_driver {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc distance {inst_a inst_b} {
    lassign [$inst_a getLocation] xa ya
    lassign [$inst_b getLocation] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Loads of a net other than its driver
proc loads_of {net} {
    return [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
}

# ---------------------------------------------------------------- centre loads in the netlist
# Pin lists of centre[0..6] in every vote_sum module; each copy has its own
# module, named vote_sum$<top>.<path of the copy>
set modules {}
set module ""
set cell ""
set channel [open $::env(REV_NETLIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^module \\vote_sum\$[^.]+\.(\S+) \(} $line -> path]} {
        set module $path
        dict set modules $module 1
    } elseif {$module eq ""} {
        continue
    } elseif {[string match endmodule* $line]} {
        set module ""
    } elseif {[regexp {^\s+\S+\s+\\?(\S+)\s+\($} $line -> name]} {
        set cell $name
    } elseif {[regexp {^\s+\.(\w+)\(centre\[(\d+)\]\)} $line -> pin bit]} {
        lappend netlist_loads($module,$bit) [list $cell $pin]
    }
}
close $channel

if {![dict size $modules]} {
    error "ECO1 no vote_sum module in $::env(REV_NETLIST)"
}

# ---------------------------------------------------------------- copies in the database
# A copy's cells are named <path>/<cell>, with the brackets of the path
# escaped
set copies {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*(?:u_vote_sum|u_window_unit\.u_total))/} [$inst getName] -> prefix]} {
        dict set copies $prefix [string map {\\ {}} $prefix]
    }
}

set found [lsort [dict values $copies]]
if {$found ne [lsort [dict keys $modules]]} {
    error "ECO1 copies in the database ($found) differ from the netlist's vote_sum modules ([lsort [dict keys $modules]])"
}
puts "ECO1 vote_sum copies: [llength $found]"

# ---------------------------------------------------------------- edit
set total_moved  0
set total_reused 0
set total_shared 0
set total_removed 0
set total_swept  0

dict for {prefix path} $copies {

    # Load pins of each bit, and the nets that carry them now
    for {set bit 0} {$bit < $centre_bits} {incr bit} {
        set pins($bit) {}
        set nets($bit) {}
        if {![info exists netlist_loads($path,$bit)]} {
            error "ECO1 $path: centre\[$bit\] has no load in the netlist"
        }
        foreach load $netlist_loads($path,$bit) {
            lassign $load cell pin
            set inst [$block findInst "$prefix/$cell"]
            if {$inst eq "NULL"} {
                error "ECO1 $path: cell $cell of centre\[$bit\] is not in the database"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "ECO1 $path: pin $cell/$pin of centre\[$bit\] is not connected"
            }
            lappend pins($bit) $iterm
            if {[lsearch -exact $nets($bit) [$iterm getNet]] < 0} {
                lappend nets($bit) [$iterm getNet]
            }
        }
    }

    # Bits 0 to 5 carry the weight, each from its own cell; bit 6 is tied low
    set roots {}
    for {set bit 0} {$bit < $centre_bits - 1} {incr bit} {
        set bit_roots [lsort -unique [lmap net $nets($bit) {root_driver $net}]]
        if {[llength $bit_roots] != 1 || $bit_roots eq "NULL"
            || [string match TIE* [[[lindex $bit_roots 0] getMaster] getName]]} {
            error "ECO1 $path: centre\[$bit\] is not driven by one logic cell"
        }
        if {[lsearch -exact $roots $bit_roots] >= 0} {
            error "ECO1 $path: centre\[$bit\] shares its driver with a lower bit"
        }
        lappend roots $bit_roots
    }
    set ties {}
    foreach net $nets(6) {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            error "ECO1 $path: centre\[6\] net [$net getName] is not tied low"
        }
        lappend ties [$driver getInst]
    }

    # Loads of bit k to the nearest net of bit k-1, so no cell is added
    set moves {}
    for {set bit 1} {$bit < $centre_bits} {incr bit} {
        set lower [expr {$bit - 1}]
        foreach iterm $pins($bit) {
            set best NULL
            foreach net $nets($lower) {
                set length [distance [$iterm getInst] [[driver_of $net] getInst]]
                if {$best eq "NULL" || $length < $best_length} {
                    set best $net
                    set best_length $length
                }
            }
            lappend moves $iterm $best
        }
        puts [format "ECO1 %-50s centre\[%d\] %d loads to %s (from %s)" $path $bit [llength $pins($bit)] \
            [join [lmap net $nets($lower) {$net getName}] " "] [[lindex $roots $lower] getName]]
    }
    foreach {iterm net} $moves {
        $iterm disconnect
        $iterm connect $net
    }

    # Bit 0 to the nearest tie cells that bit 6 has freed
    set free {}
    foreach tie $ties {
        set net [[output_of $tie] getNet]
        if {![llength [loads_of $net]] && [lsearch -exact $free $tie] < 0} {
            lappend free $tie
        }
    }
    set reused {}
    foreach iterm $pins(0) {
        set candidates [expr {[llength $free] ? $free : $reused}]
        if {![llength $candidates]} {
            error "ECO1 $path: no tie-low cell for centre\[0\]"
        }
        set best [lindex $candidates 0]
        foreach tie $candidates {
            if {[distance [$iterm getInst] $tie] < [distance [$iterm getInst] $best]} {
                set best $tie
            }
        }
        if {[llength $free]} {
            set free [lsearch -all -inline -not -exact $free $best]
            lappend reused $best
        } else {
            incr total_shared
        }
        $iterm disconnect
        $iterm connect [[output_of $best] getNet]
        puts "ECO1 $path centre\[0\] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to tie [$best getName]"
    }

    # Tie cells left without loads
    foreach tie $free {
        set net [[output_of $tie] getNet]
        odb::dbInst_destroy $tie
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }

    # Buffers of the weight bits left without loads. The nearest net of bit
    # k-1 can take every load of bit k, so a buffered branch may drive nothing.
    set swept 0
    for {set bit 0} {$bit < $centre_bits - 1} {incr bit} {
        set live $nets($bit)
        set changed 1
        while {$changed} {
            set changed 0
            foreach net $live {
                set driver [driver_of $net]
                if {$driver eq "NULL" || [llength [loads_of $net]]} continue
                set inst [$driver getInst]
                if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
                set live [lsearch -all -inline -not -exact $live $net]
                puts "ECO1 $path centre\[$bit\] buffer [$inst getName] left without loads, removed"
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr swept
                set changed 1
                break
            }
        }
    }

    set moved [expr {[llength $moves] / 2 + [llength $pins(0)]}]
    puts [format "ECO1 %-50s pins moved %d, tie cells reused %d, removed %d, buffers removed %d" \
        $path $moved [llength $reused] [llength $free] $swept]
    incr total_swept $swept
    incr total_moved   $moved
    incr total_reused  [llength $reused]
    incr total_removed [llength $free]
}

puts [format "ECO1 done: %d copies, pins moved %d, tie cells reused %d, removed %d, buffers removed %d, shared %d, cells added 0" \
    [dict size $copies] $total_moved $total_reused $total_removed $total_swept $total_shared]
