# ------------------------------------------------------------------------------
# corners.tcl
# Slow and fast corners for the back-end stages
# ------------------------------------------------------------------------------

set project_root $::env(PROJECT_ROOT)
set build_dir    $::env(BUILD_DIR)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set corners      $::env(CORNERS)
set sdc_file     [file join $project_root constraints func.sdc]

# ---------------------------------------------------------------- libraries
# Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at both;
# the SRAM views are typical only and serve both corners
define_corners {*}$corners
foreach corner $corners {
    foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib_file
    }
}

# ---------------------------------------------------------------- helpers
source [file join $project_root flow scripts reports.tcl]

proc open_stage {name} {
    global build_dir platform_dir sdc_file
    read_db [file join $build_dir $name.odb]
    read_sdc $sdc_file
    source [file join $platform_dir setRC.tcl]
    foreach pattern $::env(DONT_USE_CELLS) {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# Port budgets follow the mean clock arrival, so the SDC is read again once
# the tree stands, with propagated clocks
proc constrain_built_tree {} {
    global sdc_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
}

# WNS and TNS of each clock at each corner, setup and hold
proc report_clock_slacks {stage} {
    global corners
    foreach side {max min} {
        foreach corner $corners {
            foreach clock_name {clk aclk} {
                set worst 0.0
                set total 0.0
                set count 0
                foreach path_end [find_timing_paths -path_delay $side -scenes $corner \
                                      -path_group $clock_name -group_path_count 1000000 \
                                      -endpoint_path_count 1 -slack_max 0] {
                    set slack [$path_end slack]
                    set worst [expr {min($worst, $slack)}]
                    set total [expr {$total + $slack}]
                    incr count
                }
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                puts [format "%-8s %-6s %-5s %-5s WNS %9.1f ps  TNS %11.1f ps  failing %6d" \
                    $stage $check $corner $clock_name [expr {$worst * 1e12}] [expr {$total * 1e12}] $count]
            }
        }
    }
}

# Registers and clock gates below a clock net, through buffers and inverters
proc clock_sinks {root_net} {
    set registers {}
    set gates {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match ICG* $name]} {
                lappend gates $inst
            } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                lappend registers $iterm
            } elseif {[regexp {^(BUF|INV|HB)} $name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $registers $gates]
}

# Mean, spread and offsets of the clock arrivals at the registers: whole
# trees, registers on port paths, each gated branch and the SRAM clock pins
proc report_clock_arrivals {stage} {
    global corners
    set block [ord::get_db_block]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

    # Registers on port paths
    set port_registers {}
    set inputs [get_ports -quiet {flow_* out_ready s_axi_* scan_in*}]
    foreach path_end [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
        dict set port_registers [get_full_name [[$path_end pin] instance]] 1
    }
    set outputs [get_ports -quiet {flow_ready out_valid out_data* s_axi_* scan_out*}]
    foreach path_end [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
        set start [[$path_end path] start_path]
        if {$start ne "NULL"} {
            dict set port_registers [get_full_name [[$start pin] instance]] 1
        }
    }

    foreach clock_name {clk aclk} {
        if {![dict exists $latencies $clock_name]} {
            puts "$stage $clock_name: no propagated arrivals"
            continue
        }
        set pins [dict get $latencies $clock_name]
        foreach corner $corners {
            set all {}
            set at_ports {}
            dict for {pin values} $pins {
                if {![dict exists $values $corner]} continue
                set time [expr {[dict get $values $corner] * 1e12}]
                lappend all $time
                if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                    lappend at_ports $time
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
            puts [format "%-8s arrival %-5s %-5s mean %6.1f ps  min %6.1f  max %6.1f  registers %d" \
                $stage $corner $clock_name $mean \
                [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all]]
            if {[llength $at_ports]} {
                set offset [tcl::mathfunc::max {*}[lmap time $at_ports {expr {abs($time - $mean)}}]]
                puts [format "%-8s ports   %-5s %-5s from mean %6.1f ps at worst  registers %d" \
                    $stage $corner $clock_name $offset [llength $at_ports]]
            }
            dict set means $clock_name $corner $mean
        }
    }

    # Gated branches against their clock's mean
    dict for {clock_name pins} $latencies {
        dict for {pin values} $pins {
            dict set by_instance [get_full_name [$pin instance]] [list $clock_name $values]
        }
    }
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated_net [[$inst findITerm GCLK] getNet]
        if {$gated_net eq "NULL"} continue
        set branch [lindex [clock_sinks $gated_net] 0]
        set offsets {}
        foreach corner $corners {
            set times {}
            foreach iterm $branch {
                set name [string map {\\ {}} [[$iterm getInst] getName]]
                if {![dict exists $by_instance $name]} continue
                lassign [dict get $by_instance $name] clock_name values
                if {[dict exists $values $corner]} {
                    lappend times [expr {[dict get $values $corner] * 1e12}]
                }
            }
            if {![llength $times]} continue
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            lappend offsets [format "%s %+6.1f" $corner [expr {$mean - [dict get $means $clock_name $corner]}]]
        }
        puts [format "%-8s gate    %-50s registers %4d  %s" $stage [$inst getName] \
            [llength $branch] [join $offsets "  "]]
    }

    # SRAM clock pins
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins [$inst getName]/clk]
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        foreach corner $corners {
            if {![dict exists $arrivals clk $corner]} continue
            set time [expr {[dict get $arrivals clk $corner] * 1e12}]
            puts [format "%-8s sram    %-5s %-40s %6.1f ps, %+6.1f from the register mean" \
                $stage $corner [$inst getName] $time [expr {$time - [dict get $means clk $corner]}]]
        }
    }
}
