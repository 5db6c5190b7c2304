# ------------------------------------------------------------------------------
# eco2.tcl
# ECO 2: occluded-vector count registers and read path
# ------------------------------------------------------------------------------

# Sourced by flow/scripts/revision.tcl on the base's final database. The
# registers whose cones changed, and those cones, come from the base's and
# the revision's synthesized netlists (eco/cone_patch.py). The cones are
# copied into the database under new names, joined to the existing nets of
# their registers and ports, and the base gates left without loads are
# swept. Base flops that the revision lacks leave their scan chains and the
# database. The synthesized flops have only QN, as have the database's scan
# flops, so a cone reads the same net in both. No existing cell moves.

set block  [ord::get_db_block]
set db     [ord::get_db]
set prefix eco2_

# ---------------------------------------------------------------- changed cones
set cone_file [file join $::env(REV_DIR) eco2_cones.tcl]
exec python3 [file join $::env(PROJECT_ROOT) eco cone_patch.py] \
    --base     [file join $::env(BUILD_DIR) 1_synth.v] \
    --revision $::env(REV_NETLIST) \
    --liberty  {*}$::env(SLOW_LIB_FILES) \
    --prefix   $prefix \
    --out      $cone_file \
    --work     [file join $::env(REV_DIR) eco2_miters] >@ stdout 2>@ stderr
source $cone_file

foreach name [concat [lmap flop $cone_new_flops {lindex $flop 0}] [lmap gate $cone_gates {lindex $gate 0}]] {
    if {[$block findInst $name] ne "NULL"} {
        error "ECO2 $name is already in the database"
    }
}

# ---------------------------------------------------------------- helpers
set changed_nets {}
set new_nets     {}
set new_insts    {}
set extra_count  0

proc eco2_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc eco2_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc eco2_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco2_connect {iterm net} {
    global changed_nets
    dict set changed_nets [$net getName] 1
    $iterm connect $net
}

proc eco2_disconnect {iterm} {
    global changed_nets
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict set changed_nets [$net getName] 1
        $iterm disconnect
    }
    return $net
}

proc eco2_create {master_name name} {
    global block db new_insts
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO2 master $master_name not found"
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "ECO2 cannot create $name"
    }
    lappend new_insts $inst
    return $inst
}

# Database net of a cone input or of a new net of the cone
proc eco2_net {reference} {
    global block new_nets prefix extra_count
    lassign $reference kind name
    switch $kind {
        new {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $new_nets $name]
        }
        flop {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [set net [[$inst findITerm QN] getNet]] eq "NULL"} {
                error "ECO2 flop $name or its QN net not in the database"
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
                error "ECO2 port $name or its net not in the database"
            }
            # Behind the port's one buffer, where the flow put one
            set loads [lmap iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                set output [[$buffer findITerm Y] getNet]
                if {[string match BUF* [[$buffer getMaster] getName]] && $output ne "NULL"} {
                    return $output
                }
            }
            return $net
        }
        const {
            # One tie cell for each load, as the tree stage left them
            set index [incr extra_count]
            if {$name} {
                set inst [eco2_create TIEHIx1_ASAP7_75t_L ${prefix}tie_$index]
                set pin H
            } else {
                set inst [eco2_create TIELOx1_ASAP7_75t_L ${prefix}tie_$index]
                set pin L
            }
            set net [odb::dbNet_create $block ${prefix}tie_net_$index]
            dict set new_nets ${prefix}tie_net_$index $net
            [$inst findITerm $pin] connect $net
            return $net
        }
    }
    error "ECO2 unknown cone input $reference"
}

# ---------------------------------------------------------------- old drivers of changed ports
# A changed output port keeps its net, which the new cone drives
set removed_insts {}
set sweep_nets    {}
foreach root $cone_roots {
    lassign $root kind name pin reference
    if {$kind ne "port"} continue
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set driver [eco2_driver $net]
    if {$driver ne "NULL"} {
        set old_inst [$driver getInst]
        if {[[$old_inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$old_inst getMaster] getName]]} {
            error "ECO2 port $name is driven by the register [$old_inst getName]"
        }
        eco2_disconnect $driver
        foreach iterm [$old_inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend sweep_nets [[$iterm getNet] getName]
            }
        }
        lappend removed_insts [$old_inst getName]
        odb::dbInst_destroy $old_inst
    }
    if {[lindex $reference 0] eq "new"} {
        dict set new_nets [lindex $reference 1] $net
    } else {
        set buffer [eco2_create BUFx2_ASAP7_75t_L ${prefix}port_buffer_[incr extra_count]]
        eco2_connect [$buffer findITerm A] [eco2_net $reference]
        eco2_connect [$buffer findITerm Y] $net
    }
}

# ---------------------------------------------------------------- new flops
# The scan stage's swap: DFFHQN becomes SDFH of the same drive and
# threshold, with the same CLK, D and QN
set new_flops {}
foreach flop $cone_new_flops {
    lassign $flop name synth_master clock_source synth_clock qn_name
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $synth_master -> edge drive vt]} {
        error "ECO2 new flop $name is a $synth_master, which has no scan twin"
    }
    set inst [eco2_create SDF${edge}x${drive}_ASAP7_75t_$vt $name]
    [$inst findITerm QN] connect [eco2_net [list new $qn_name]]
    lappend new_flops [list $inst $clock_source]
}

# ---------------------------------------------------------------- cone gates
foreach gate $cone_gates {
    lassign $gate name master_name connections
    set inst [eco2_create $master_name $name]
    foreach {pin reference} $connections {
        eco2_connect [$inst findITerm $pin] [eco2_net $reference]
    }
}

# ---------------------------------------------------------------- register inputs
foreach root $cone_roots {
    lassign $root kind name pin reference
    if {$kind ne "pin"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
        error "ECO2 register $name is not a scan flop of the database"
    }
    set iterm [$inst findITerm $pin]
    set old_net [eco2_disconnect $iterm]
    if {$old_net ne "NULL"} {
        lappend sweep_nets [$old_net getName]
    }
    eco2_connect $iterm [eco2_net $reference]
}

# ---------------------------------------------------------------- removed flops
# Chains are traced from each scan_in port through the SI pins, across the
# buffers that hold repair put in the shift paths
proc eco2_successor {start} {
    set found {}
    set pending [list $start]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "ECO2 scan path from [$start getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

proc eco2_chains {} {
    global block
    set chains {}
    for {set index 0} {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
        set flops {}
        set next [eco2_successor [$bterm getNet]]
        while {![string match scan_out* $next]} {
            lappend flops $next
            set next [eco2_successor [[$next findITerm QN] getNet]]
        }
        dict set chains $index [list $next $flops]
    }
    return $chains
}

set chains [eco2_chains]
set lengths_before [lmap {index entry} $chains {llength [lindex $entry 1]}]
set chain_of {}
dict for {index entry} $chains {
    foreach inst [lindex $entry 1] {
        dict set chain_of [$inst getName] $index
    }
}

# A chain whose last flop goes would need its scan_out port moved, which
# the edit does not do
foreach name $cone_removed_flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO2 removed flop $name not in the database"
    }
    if {![string match SDF* [[$inst getMaster] getName]] || ![dict exists $chain_of $name]} {
        error "ECO2 removed flop $name is not a scan flop of a chain"
    }
    lassign [dict get $chains [dict get $chain_of $name]] chain_out flops
    if {[[lindex $flops end] getName] eq $name} {
        error "ECO2 removed flop $name is the last flop before $chain_out"
    }
}

# A flop that the revision lacks leaves its chain: its successor's SI takes
# the net of its own SI. The hold buffers that fed the successor are swept
# with the flop's D and QN cones.
set removed_flops 0
set removed_outputs {}
foreach name $cone_removed_flops {
    set inst [$block findInst $name]
    set next [eco2_successor [[$inst findITerm QN] getNet]]
    set si_net [[$inst findITerm SI] getNet]
    set next_net [eco2_disconnect [$next findITerm SI]]
    eco2_connect [$next findITerm SI] $si_net
    lappend sweep_nets [$next_net getName]
    lappend removed_outputs [[[$inst findITerm QN] getNet] getName]
    foreach pin {D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            lappend sweep_nets [$net getName]
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            eco2_disconnect $iterm
        }
    }
    puts "ECO2 removed flop $name from chain [dict get $chain_of $name], SI of [$next getName] bypasses it"
    lappend removed_insts [$inst getName]
    odb::dbInst_destroy $inst
    incr removed_flops
}
puts "ECO2 removed flops $removed_flops"

# ---------------------------------------------------------------- sweep
# Gates whose outputs drive nothing go, then the gates before them. Flops,
# clock gates and macros stay whatever they drive.
set removed_nets 0
set swept 0
proc eco2_sweep {} {
    global block sweep_nets changed_nets removed_insts removed_nets swept
    while {[llength $sweep_nets]} {
        set name [lindex $sweep_nets end]
        set sweep_nets [lrange $sweep_nets 0 end-1]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [eco2_loads $net]} continue
        set driver [eco2_driver $net]
        if {$driver eq "NULL"} {
            if {![llength [$net getITerms]]} {
                dict unset changed_nets $name
                odb::dbNet_destroy $net
                incr removed_nets
            }
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} continue
        set used 0
        set outputs {}
        set inputs {}
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                if {[eco2_loads $pin_net]} { set used 1 }
                lappend outputs $pin_net
            } else {
                lappend inputs [$pin_net getName]
            }
        }
        if {$used} continue
        lappend removed_insts [$inst getName]
        odb::dbInst_destroy $inst
        incr swept
        foreach output $outputs {
            if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
                dict unset changed_nets [$output getName]
                odb::dbNet_destroy $output
                incr removed_nets
            }
        }
        foreach input $inputs {
            dict set changed_nets $input 1
            lappend sweep_nets $input
        }
    }
}
eco2_sweep

# ---------------------------------------------------------------- removed flops' other loads
# What the sweep left on a removed flop's QN net, through buffers, reads
# the flop in an endpoint's cone that cone_patch.py proved equal to the
# revision's cone, which lacks the flop (the proof leaves every cone input
# free), so the endpoint does not depend on it: each such load gets a tie
# cell, holding QN at 1 as after a zero was captured, and the buffers and
# the net that are then left without loads are swept.
set removed_ties 0
foreach name $removed_outputs {
    set pending [list $name]
    while {[llength $pending]} {
        set net [$block findNet [lindex $pending 0]]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        lappend sweep_nets [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
                set output [[$load findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending [$output getName]
                }
                continue
            }
            eco2_disconnect $iterm
            eco2_connect $iterm [eco2_net {const 1}]
            puts "ECO2 tied [$load getName]/[[$iterm getMTerm] getName], a load of removed flop output $name"
            incr removed_ties
        }
    }
}
puts "ECO2 loads of removed flops tied $removed_ties"
eco2_sweep

# ---------------------------------------------------------------- placement targets
# Each new cell goes to the weighted centre of the pins on its nets, new
# cells' pins at their current targets, in a few rounds. A pin on a net of
# n pins weighs 1/n. The flops also pull towards their clock leaf.
set is_new {}
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}

proc eco2_anchors {inst} {
    global is_new
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        set weight [expr {1.0 / $terms}]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $is_new [$other_inst getName]]} {
                lappend moving [list [$other_inst getName] $weight]
            } else {
                lappend fixed [list {*}[eco2_centre $other_inst] $weight]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $weight]
        }
    }
    return [list $fixed $moving]
}

proc eco2_relax {targets anchors pulls rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set next {}
        dict for {name entry} $anchors {
            lassign $entry fixed moving
            set sx 0.0
            set sy 0.0
            set sw 0.0
            foreach anchor $fixed {
                lassign $anchor x y weight
                set sx [expr {$sx + $weight * $x}]
                set sy [expr {$sy + $weight * $y}]
                set sw [expr {$sw + $weight}]
            }
            foreach anchor $moving {
                lassign $anchor other weight
                lassign [dict get $targets $other] x y
                set sx [expr {$sx + $weight * $x}]
                set sy [expr {$sy + $weight * $y}]
                set sw [expr {$sw + $weight}]
            }
            if {[dict exists $pulls $name]} {
                lassign [dict get $pulls $name] x y
                set sx [expr {$sx + $sw * $x}]
                set sy [expr {$sy + $sw * $y}]
                set sw [expr {2 * $sw}]
            }
            if {$sw > 0} {
                dict set next $name [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
            } else {
                dict set next $name [dict get $targets $name]
            }
        }
        set targets $next
    }
    return $targets
}

set anchors {}
set sx 0.0
set sy 0.0
set count 0
foreach inst $new_insts {
    set entry [eco2_anchors $inst]
    dict set anchors [$inst getName] $entry
    foreach anchor [lindex $entry 0] {
        set sx [expr {$sx + [lindex $anchor 0]}]
        set sy [expr {$sy + [lindex $anchor 1]}]
        incr count
    }
}
set start_point [list [expr {$sx / $count}] [expr {$sy / $count}]]
set targets {}
foreach inst $new_insts {
    dict set targets [$inst getName] $start_point
}
set targets [eco2_relax $targets $anchors {} 40]

# ---------------------------------------------------------------- clock leaves
# Each new flop joins the nearest leaf of its own gated branch, found from
# the gate through the tree's buffers. Leaves fill up to an even share of
# the branch's sinks, so that no leaf takes every new flop.
proc eco2_leaves {source} {
    global block
    lassign $source kind name
    if {$kind eq "gate"} {
        set gate [$block findInst $name]
        if {$gate eq "NULL"} {
            error "ECO2 clock gate $name not in the database"
        }
        set root [[$gate findITerm GCLK] getNet]
    } else {
        set root [[$block findBTerm $name] getNet]
    }
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        set sx 0.0
        set sy 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lassign [eco2_centre $inst] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves [list $net $sinks [expr {$sx / $sinks}] [expr {$sy / $sinks}]]
        }
    }
    return $leaves
}

set flops_by_source {}
foreach entry $new_flops {
    lassign $entry inst source
    dict lappend flops_by_source $source $inst
}

set leaf_of {}
set pulls {}
dict for {source insts} $flops_by_source {
    set leaves [eco2_leaves $source]
    if {![llength $leaves]} {
        error "ECO2 no leaf below $source"
    }
    set sinks [llength $insts]
    foreach leaf $leaves {
        incr sinks [lindex $leaf 1]
    }
    set share [expr {($sinks + [llength $leaves] - 1) / [llength $leaves]}]
    set room {}
    foreach leaf $leaves {
        dict set room [[lindex $leaf 0] getName] [expr {$share - [lindex $leaf 1]}]
    }

    set pairs {}
    foreach inst $insts {
        lassign [dict get $targets [$inst getName]] x y
        foreach leaf $leaves {
            lassign $leaf net count lx ly
            lappend pairs [list $inst $leaf [expr {abs($x - $lx) + abs($y - $ly)}]]
        }
    }
    set added {}
    foreach pair [lsort -real -index 2 $pairs] {
        lassign $pair inst leaf distance
        set net [lindex $leaf 0]
        if {[dict exists $leaf_of [$inst getName]] || [dict get $room [$net getName]] <= 0} continue
        dict incr room [$net getName] -1
        dict incr added [$net getName]
        dict set leaf_of [$inst getName] $net
        dict set pulls [$inst getName] [lrange $leaf 2 3]
        eco2_connect [$inst findITerm CLK] $net
    }
    foreach leaf $leaves {
        set name [[lindex $leaf 0] getName]
        set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
        puts [format "ECO2 leaf %-48s sinks %3d + %2d new" $name [lindex $leaf 1] $count]
    }
}
foreach entry $new_flops {
    set inst [lindex $entry 0]
    if {![dict exists $leaf_of [$inst getName]]} {
        error "ECO2 [$inst getName] got no clock leaf"
    }
}

set targets [eco2_relax $targets $anchors $pulls 40]

# ---------------------------------------------------------------- scan chains
# Each new flop is spliced between two neighbours of one chain on its own
# leaf where the detour is shortest, so that the chain gains no hop between
# leaves. It takes the neighbours' SI net, with its hold buffers, and passes
# its QN on.
set chains [eco2_chains]

proc eco2_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set splice_kinds {}
foreach entry $new_flops {
    set inst [lindex $entry 0]
    set point [dict get $targets [$inst getName]]
    set leaf [dict get $leaf_of [$inst getName]]
    set best {}
    set best_cost 1e18
    set best_kind ""
    dict for {index chain} $chains {
        set flops [lindex $chain 1]
        for {set position 1} {$position < [llength $flops]} {incr position} {
            set previous [lindex $flops [expr {$position - 1}]]
            set next [lindex $flops $position]
            set on_leaf [expr {([[$previous findITerm CLK] getNet] eq $leaf) + ([[$next findITerm CLK] getNet] eq $leaf)}]
            if {!$on_leaf} continue
            set kind [expr {$on_leaf == 2 ? "same leaf" : "one end on the leaf"}]
            set previous_point [expr {[dict exists $targets [$previous getName]] ? [dict get $targets [$previous getName]] : [eco2_centre $previous]}]
            set next_point [expr {[dict exists $targets [$next getName]] ? [dict get $targets [$next getName]] : [eco2_centre $next]}]
            set cost [expr {[eco2_distance $previous_point $point] + [eco2_distance $point $next_point]
                            - [eco2_distance $previous_point $next_point]}]
            # A pair on the leaf always wins over a pair that leaves it
            if {$on_leaf == 1} {
                set cost [expr {$cost + 1e12}]
            }
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $index $position]
                set best_kind $kind
            }
        }
    }
    if {![llength $best]} {
        error "ECO2 no chain passes the leaf [$leaf getName] of [$inst getName]"
    }
    lassign $best index position
    lassign [dict get $chains $index] chain_out flops
    set next [lindex $flops $position]

    set si_net [eco2_disconnect [$next findITerm SI]]
    eco2_connect [$inst findITerm SI] $si_net
    eco2_connect [$next findITerm SI] [[$inst findITerm QN] getNet]
    eco2_connect [$inst findITerm SE] [[$next findITerm SE] getNet]

    dict set chains $index [list $chain_out [linsert $flops $position $inst]]
    dict incr splice_kinds "$best_kind, chain $index"
}
dict for {kind count} $splice_kinds {
    puts "ECO2 scan splices $count: $kind"
}

# Traced again from the ports, and written for the shift test
set chains [eco2_chains]
set lengths {}
set channel [open [file join $::env(REV_DIR) scan_chains_ordered.txt] w]
dict for {index entry} $chains {
    lassign $entry chain_out flops
    puts $channel "chain scan_in\[$index\] $chain_out length [llength $flops]"
    foreach inst $flops {
        puts $channel "  [$inst getName]"
    }
    lappend lengths [llength $flops]
}
close $channel
puts "ECO2 scan chain lengths before $lengths_before"
puts "ECO2 scan chain lengths after  $lengths"

# ---------------------------------------------------------------- placement
# Targets only: the revision's detailed placement legalizes the new cells
# with every other cell locked
set core [$block getCoreArea]
foreach inst $new_insts {
    lassign [dict get $targets [$inst getName]] x y
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max(int($x - $width / 2), [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(int($y - $height / 2), [$core yMin]), [$core yMax] - $height)}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- summary
set created_nets [llength [lmap {name net} $new_nets {
    if {[llength [$net getBTerms]]} continue
    set name
}]]
set existing_changed [llength [lmap name [dict keys $changed_nets] {
    if {[dict exists $new_nets $name] && ![llength [[dict get $new_nets $name] getBTerms]]} continue
    set name
}]]
puts [format "ECO2 cells added %d (%d flops, %d cone gates, %d others), removed %d (%d flops, %d swept, %d others)" \
    [llength $new_insts] [llength $new_flops] [llength $cone_gates] \
    [expr {[llength $new_insts] - [llength $new_flops] - [llength $cone_gates]}] [llength $removed_insts] \
    $removed_flops $swept [expr {[llength $removed_insts] - $removed_flops - $swept}]]
puts "ECO2 nets created $created_nets, removed $removed_nets, existing nets with changed pins $existing_changed"
foreach name $removed_insts {
    puts "ECO2 removed $name"
}
