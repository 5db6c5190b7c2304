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

# Worst slew at register and SRAM clock pins over the loaded corners; pin
# properties are in the library's time unit, ps on ASAP7
proc report_clock_pin_slew {tag corner_names {limit 60.0}} {
    set block [ord::get_db_block]
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins 0
    set slews {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set iterm [$inst findITerm clk]
        } elseif {[$master isSequential]} {
            set iterm [$inst findITerm CLK]
        } else {
            continue
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr pins
        if {$slew > $limit} { incr over }
        lappend slews [list [$inst getName] $slew]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [$inst getName]
        }
    }
    puts [format "%s clock-pin slew %s worst %5.1f ps at %s, %d of %d pins over %.0f ps" \
        $tag $corner_names $worst $worst_pin $over $pins $limit]
    foreach entry [lrange [lsort -real -decreasing -index 1 $slews] 0 4] {
        puts [format "%s clock-pin slew   %5.1f ps  %s" $tag [lindex $entry 1] [lindex $entry 0]]
    }
}
