# ------------------------------------------------------------------------------
# clock_tree.tcl
# Insertion delay, tree balance and clock slew
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) signoff checks load_corner.tcl]

# ---------------------------------------------------------------- limits
# The specification sets no insertion delay, so the late arrival at every
# sink is held to half the core period, 455 ps, in both modes and at every
# corner. The 5% early and late derates cost about a tenth of the insertion
# delay on a path whose branches part at the root, so this keeps that cost
# within 5% of the period.
set insertion_limit 455.0

# Core and AXI paths are timed in one core period and cross between the
# trees, so the trees' mean arrivals are held to the figure that sign-off
# gives registers on port paths for ASAP7 (30 ps, below 5% of 909 ps).
# Skew at the port registers themselves is judged by sign-off's clocks check
# and is not repeated here.
set offset_limit 30.0

# Every clock pin, of registers, SRAMs and clock gates alike, is held to
# 60 ps of slew at TT (specification, section 7.6). Insertion and balance
# are judged at the slow and fast corners, clock-pin slew at typical.
set pin_slew_limit 60.0

set failures {}
set figures  {}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so shift mode's case analysis on scan_en would leave the gated registers
# unclocked here. The tree is the same in both modes and the gate's CLK to
# GCLK arc does not depend on SE, so scan_en is released for this check.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

if {!$::clock_tree_built} {
    puts "SESSION $mode $corner FAIL no clock tree in $source_name ($clocks)"
    exit 1
}

# ---------------------------------------------------------------- insertion delay
set register_pins [dict create]
set means [dict create]
foreach clock {clk aclk} {
    set arrivals {}
    set unclocked 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set register_pins [get_full_name $pin] 1
        if {$corner eq "typical"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
            lappend arrivals $arrival
        } else {
            incr unclocked
        }
    }
    if {$corner eq "typical"} continue
    if {$unclocked} {
        lappend failures "$unclocked $clock register clock pins get no rising clock edge"
    }
    if {[llength $arrivals] == 0} {
        lappend failures "$clock reaches no register"
        continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $clock $mean
    lappend figures [format "insertion_%s_ps=%.1f (mean %.1f, earliest %.1f, %d sinks)" $clock $latest $mean $earliest [llength $arrivals]]
    if {$latest > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps over %.0f" $clock $latest $insertion_limit]
    }
}

# ---------------------------------------------------------------- balance
if {[dict size $means] == 2} {
    set offset [expr {abs([dict get $means clk] - [dict get $means aclk])}]
    lappend figures [format "tree_offset_ps=%.1f" $offset]
    if {$offset > $offset_limit} {
        lappend failures [format "trees' mean arrivals %.1f ps apart, over %.0f" $offset $offset_limit]
    }
}

# ---------------------------------------------------------------- clock-pin slew at TT
# Register and SRAM clock pins are those that a clock reaches; a clock gate's
# is its CLK pin, when a clock reaches it. A spare flop whose clock is tied
# is no sink and is not counted.
proc pin_slew {pin} {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || max(abs($rise), abs($fall)) > 1e9} {
        return ""
    }
    return [expr {max($rise, $fall)}]
}

if {$corner eq "typical"} {
    set kinds {register SRAM "clock gate"}
    foreach kind $kinds {
        dict set kind_pins $kind {}
    }
    foreach clock {clk aclk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            set kind [expr {[get_property [get_lib_cells -of_objects $cell] is_memory] ? "SRAM" : "register"}]
            dict lappend kind_pins $kind $pin
        }
    }
    foreach cell [get_cells -quiet * -filter "ref_name =~ ICG*"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK" && [get_property $pin is_clock]} {
                dict lappend kind_pins "clock gate" $pin
            }
        }
    }

    foreach kind $kinds {
        set label [dict get {register register SRAM sram "clock gate" gate} $kind]
        set measured {}
        set unmeasured 0
        foreach pin [dict get $kind_pins $kind] {
            set slew [pin_slew $pin]
            if {$slew eq ""} {
                incr unmeasured
                continue
            }
            lappend measured [list [get_full_name $pin] $slew]
        }
        if {![llength [dict get $kind_pins $kind]]} {
            lappend failures "no $kind clock pin is reached by a clock"
            continue
        }
        if {$unmeasured} {
            lappend failures "$unmeasured $kind clock pins without a slew"
        }
        if {![llength $measured]} continue
        set measured [lsort -real -decreasing -index 1 $measured]
        lassign [lindex $measured 0] worst_pin worst
        lappend figures [format "clock_pin_slew_%s_ps=%.1f (%s, %d pins, worst at %s)" \
            $label $worst $kind [llength $measured] $worst_pin]
        set over {}
        foreach entry $measured {
            if {[lindex $entry 1] > $pin_slew_limit} {
                lappend over [format "%s %.1f ps" {*}$entry]
            }
        }
        if {[llength $over]} {
            lappend failures [format "%d of %d %s clock pins over %.0f ps at TT: %s" [llength $over] \
                [llength $measured] $kind $pin_slew_limit [join [lrange $over 0 4] {, }]]
        }
    }
}

# ---------------------------------------------------------------- clock-path slew
# Limits come from set_max_transition -clock_path in this mode's SDC and the
# constraint files that it names
set mode_sdc [file join $sdc_folder $mode.sdc]
set handle [open $mode_sdc]
set mode_text [read $handle]
close $handle
set sdc_files [list $mode_sdc]
foreach other [glob -nocomplain [file join $sdc_folder *.sdc]] {
    if {$other ne $mode_sdc && [string first [file tail $other] $mode_text] >= 0} {
        lappend sdc_files $other
    }
}

set slew_limits {}
foreach sdc_file $sdc_files {
    set handle [open $sdc_file]
    foreach line [split [read $handle] \n] {
        set line [regsub {#.*$} $line {}]
        if {![regexp {^\s*set_max_transition\s} $line] || [string first -clock_path $line] < 0} continue
        set value [lindex [regexp -all -inline {(?:^|\s)([0-9]+(?:\.[0-9]+)?)(?=\s|$)} $line] 1]
        set limited_clocks {clk aclk}
        regexp {get_clocks\s+\{?([^\]\}]+)} $line -> limited_clocks
        if {$value eq ""} {
            lappend failures "unread clock-path limit in [file tail $sdc_file]: $line"
            continue
        }
        foreach clock $limited_clocks {
            dict set slew_limits $clock $value
        }
    }
    close $handle
}

# Every pin from the clock port to the sinks: buffers, gates, muxes and clock pins
proc tree_pins {clock_port register_pins} {
    set found {}
    set queue [list [get_nets $clock_port]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net] {
            lappend found $pin
            if {[get_property $pin direction] ne "input" || [dict exists $register_pins [get_full_name $pin]]} continue
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                lappend found $output
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && $next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

if {[dict size $slew_limits] == 0} {
    lappend figures "clock-path slew not limited by [join [lmap file $sdc_files {file tail $file}] {, }]"
} else {
    dict for {clock limit} $slew_limits {
        set worst 0.0
        set worst_pin ""
        set over 0
        set pins [tree_pins $clock $register_pins]
        set unmeasured 0
        foreach pin $pins {
            set rise [get_property $pin slew_max_rise]
            set fall [get_property $pin slew_max_fall]
            if {![string is double -strict $rise] || ![string is double -strict $fall] || max(abs($rise), abs($fall)) > 1e9} {
                incr unmeasured
                continue
            }
            set slew [expr {max($rise, $fall)}]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $limit} {
                incr over
            }
        }
        lappend figures [format "clock_slew_%s_ps=%.1f (limit %s, %d pins, worst at %s)" $clock $worst $limit [llength $pins] $worst_pin]
        if {$over} {
            lappend failures "$over $clock tree pins over the $limit ps clock-path slew limit"
        }
        if {$unmeasured} {
            lappend failures "$unmeasured $clock tree pins without a slew"
        }
    }
}

# ---------------------------------------------------------------- verdict
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "SESSION %-5s %-7s %s %s (%s)%s" $mode $corner $verdict [join $figures ", "] $parasitics \
    [expr {[llength $failures] ? ": [join $failures {; }]" : ""}]]
