# ------------------------------------------------------------------------------
# reports.tcl
# Port buffer and clock-pin slew reports
# ------------------------------------------------------------------------------

# Ports whose net reaches logic other than buffers, clocks excepted
proc report_unbuffered_ports {tag} {
    set block [ord::get_db_block]
    set unbuffered {}
    set ports 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in {clk aclk} || [$bterm getSigType] in {POWER GROUND}} continue
        incr ports
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set others 0
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr others }
        }
        if {$others} {
            lappend unbuffered $name
        }
    }
    puts "$tag [llength $unbuffered] of $ports ports without a buffer: [lrange $unbuffered 0 19]"
}

# Worst slew at the clock pins of registers, SRAMs and clock gates, by kind,
# over the loaded corners or at one scene; pin properties are in the
# library's time unit, ps on ASAP7. A pin that the clock does not reach,
# such as a spare flop's tied clock, is no clock sink and is skipped.
proc report_clock_pin_slew {tag corner_names {limit 60.0} {scene ""}} {
    set block [ord::get_db_block]
    set kinds {register SRAM "clock gate"}
    foreach kind $kinds {
        dict set worst $kind 0.0
        dict set worst_pin $kind ""
        dict set over $kind 0
        dict set pins $kind 0
    }
    set slews {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set kind SRAM
            set iterm [$inst findITerm clk]
        } elseif {[string match ICG* [$master getName]]} {
            set kind "clock gate"
            set iterm [$inst findITerm CLK]
        } elseif {[$master isSequential]} {
            set kind register
            set iterm [$inst findITerm CLK]
        } else {
            continue
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {![get_property $pin is_clock]} continue
        if {$scene eq ""} {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        } else {
            set vertex [lindex [$pin vertices] 0]
            set scenes [list [sta::find_scene $scene]]
            set slew [expr {max([$vertex slew_scenes_string rise $scenes max 0 3], \
                                [$vertex slew_scenes_string fall $scenes max 0 3])}]
        }
        dict incr pins $kind
        if {$slew > $limit} { dict incr over $kind }
        lappend slews [list [$inst getName] $slew]
        if {$slew > [dict get $worst $kind]} {
            dict set worst $kind $slew
            dict set worst_pin $kind [$inst getName]
        }
    }
    foreach kind $kinds {
        puts [format "%s clock-pin slew %s %-10s worst %5.1f ps at %s, %d of %d pins over %.0f ps" \
            $tag $corner_names $kind [dict get $worst $kind] [dict get $worst_pin $kind] \
            [dict get $over $kind] [dict get $pins $kind] $limit]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $slews] 0 4] {
        puts [format "%s clock-pin slew   %5.1f ps  %s" $tag [lindex $entry 1] [lindex $entry 0]]
    }
}
