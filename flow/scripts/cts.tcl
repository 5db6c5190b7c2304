# ------------------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clock pins, timing repair
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts corners.tcl]

set start [clock seconds]
open_stage 5_place
set block [ord::get_db_block]

# ---------------------------------------------------------------- lane regions
# The lane columns served placement. The legalizer cannot fit the tree's
# buffers beside the full columns (DPL-0017), so the regions are dropped and
# the lane cells stay where placement left them
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------- settings
set clock_buffer  BUFx12_ASAP7_75t_L
set delay_buffer  BUFx4_ASAP7_75t_L
set balance_step  4
set setup_margin  5
set hold_margin   10
set repair_passes 6

# The platform's clock wire estimate is 51 ohm/um; the tree runs on M5 at 19
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------- tie cells
# One TIELO in the checker drives over 5,000 pins. Its slew of 8 ns makes
# nonsense of the delay tables of every gate behind it (negative delays,
# slews of 2 ns), so each load gets a tie cell of its own
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
detailed_placement

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the flops, so the SRAM clock pins leave the net now and join the register
# tree once it is built
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm
    $iterm disconnect
}
puts "CTS [llength $sram_pins] SRAM clock pins set aside"

# ---------------------------------------------------------------- trees
repair_clock_inverters

clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -repair_clock_nets

puts "CTS trees built after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------- propagated clocks
# The constraints are read again once the trees are final
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay chains after the driver of each site's clock net, until the arrival
# that its measure gives comes within half a buffer of its target, measured
# on legal placements, since legalizing a stacked chain moves it. Each site
# is {name net location measure target}, both of them commands. Arrivals
# are the mean of the two corners: a chain of cells speeds up at FF more
# than the wire-heavy tree, so the residue is split between the corners.
proc delay_clock_nets {sites} {
    global delay_buffer balance_step
    set per_buffer 0.0
    set counts {}
    set batches {}
    set lags {}
    for {set round 0} {$round < 8} {incr round} {
        set steps {}
        set measured {}
        foreach site $sites {
            lassign $site name net_name location measure target
            foreach command [list $measure $target] {
                if {![dict exists $measured $command]} {
                    dict set measured $command [eval $command]
                }
            }
            set lag [expr {[dict get $measured $target] - [dict get $measured $measure]}]
            if {[dict exists $batches $name] && [dict get $batches $name] > 0} {
                lappend steps [expr {([dict get $lags $name] - $lag) / [dict get $batches $name]}]
            }
            dict set lags $name $lag
        }
        if {[llength $steps]} {
            set per_buffer [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
        }

        set inserted 0
        foreach site $sites {
            lassign $site name net_name location measure target
            set lag [dict get $lags $name]
            set batch 0
            if {$lag > max($balance_step, $per_buffer / 2)} {
                set batch [expr {$per_buffer > 0 ? max(1, int(round($lag / $per_buffer))) : 1}]
            }
            dict set batches $name $batch
            for {set index 0} {$index < $batch} {incr index} {
                dict incr counts $name
                insert_buffer \
                    -net         $net_name \
                    -buffer_cell $delay_buffer \
                    -location    $location \
                    -buffer_name ${name}_delay_[dict get $counts $name] \
                    -net_name    ${name}_delay_[dict get $counts $name]
                incr inserted
            }
        }
        if {!$inserted} break
        detailed_placement
        estimate_parasitics -placement
    }
    foreach site $sites {
        set name [lindex $site 0]
        set count [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
        puts [format "CTS %-12s %3d delay buffers, %6.1f ps short of its target" $name $count [dict get $lags $name]]
    }
}

proc pin_arrival {pin_name} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
    return [expr {([dict get $arrivals clk slow] + [dict get $arrivals clk fast]) / 2 * 1e12}]
}

proc mean_arrival {clock_name} {
    return [expr {([mean_clock_arrival $clock_name slow] + [mean_clock_arrival $clock_name fast]) / 2}]
}

# ---------------------------------------------------------------- SRAMs on the register tree
# Each SRAM gets a clock buffer of its own, fed from a net of the ungated clk
# tree that arrives at least early_margin ahead of the mean register
# arrival, and is then delayed to that mean, so that the SRAMs are clocked
# with the flops that they exchange data with. The buffer stands beside the
# driver of its net, so that the tree sees one more input and no long wire.
# Among the early nets a micron to the SRAM weighs as much as wire_weight ps
# of delay chain.
set early_margin 80
set wire_weight  4.0
set register_mean [mean_arrival clk]

set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net ne "NULL"} {
            lappend pending $output_net
        }
    }
}

set candidates {}
foreach net $tree_nets {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} continue
    set gap [expr {$register_mean - $early_margin - [pin_arrival [$driver getName]/Y]}]
    if {$gap < 0} continue
    lappend candidates [list $net $gap {*}[$driver getLocation]]
}
puts "CTS [llength $candidates] of [llength $tree_nets] ungated clk nets are early enough for an SRAM"

set sites {}
set sram_index 0
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_cost 1e18
    foreach candidate $candidates {
        lassign $candidate net gap dx dy
        set cost [expr {(abs($dx - $x) + abs($dy - $y)) / 1e3 * $wire_weight + $gap}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $candidate
        }
    }
    lassign $best net gap dx dy
    set pin_name [[$iterm getInst] getName]/clk
    set location [list [expr {$dx / 1e3}] [expr {$dy / 1e3}]]

    # The estimator must see the new load before the buffer goes in (EST-0104)
    connect_pin [get_nets [$net getName]] [get_pins $pin_name]
    estimate_parasitics -placement
    insert_buffer \
        -load_pins   [get_pins $pin_name] \
        -buffer_cell $clock_buffer \
        -location    $location \
        -buffer_name sram_clock_$sram_index \
        -net_name    sram_clock_$sram_index
    puts [format "CTS %s on %s, %.0f ps early, %.1f um away" [[$iterm getInst] getName] [$net getName] \
        $gap [expr {(abs($dx - $x) + abs($dy - $y)) / 1e3}]]

    lappend sites [list sram_$sram_index [[$iterm getNet] getName] $location \
        [list pin_arrival $pin_name] {mean_arrival clk}]
    incr sram_index
}

# ---------------------------------------------------------------- aclk against clk
# Register-file and status reads cross between the clocks, so the aclk tree,
# which is far smaller, is delayed at its root until its mean register
# arrival meets that of clk
set aclk_box [[$block findBTerm aclk] getBBox]
lappend sites [list aclk [[[$block findBTerm aclk] getNet] getName] \
    [list [expr {[$aclk_box xMin] / 1e3}] 1.0] \
    {mean_arrival aclk} {mean_arrival clk}]

detailed_placement
estimate_parasitics -placement
delay_clock_nets $sites

# ---------------------------------------------------------------- constraints after the tree
detailed_placement
constrain_built_tree
estimate_parasitics -placement

report_clock_arrivals cts_tree
report_clock_slacks cts_tree

# ---------------------------------------------------------------- timing repair
# Both corners are loaded, so hold is repaired at SS and FF together
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -max_passes $repair_passes -repair_tns 100
repair_timing -hold  -hold_margin $hold_margin

puts "CTS repair done after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------- detailed placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
write_db [file join $build_dir 6_cts.odb]

# ---------------------------------------------------------------- reports
report_clock_arrivals cts
report_clock_slacks cts
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

puts "CTS done after [expr {[clock seconds] - $start}] s"
