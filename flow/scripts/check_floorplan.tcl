# ------------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets on the placed database
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts common.tcl]

# The database under test, and the one at the start of placement
set placed_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : [file join $build_dir 5_place.odb]}]
set start_db  [expr {[info exists ::env(CHECK_START_ODB)] ? $::env(CHECK_START_ODB) : [file join $build_dir 4_scan.odb]}]

# ---------------------------------------------------------------- targets
set target_utilization 46.0
set utilization_margin 1.0
set target_aspect      1.5
set aspect_margin      0.05
set target_keepout     8.0
set keepout_margin     1.0
set keepout_layers     {M1 M2 M3 M4 M5}
set top_signal_layer   M7
set legal_orients      {R0 MY MX R180}
set min_channel        9.0
set chain_count        16
set slvt_limit         35.0

set misses 0
proc verdict {ok item detail} {
    global misses
    puts [format "CHECK %-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} { incr misses }
}

proc area_of {box} {
    return [expr {double([$box dx]) * [$box dy] / 1e6}]
}

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# ---------------------------------------------------------------- start of placement
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set block [[$start getChip] getBlock]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_box  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# The keep-out is the hard blockage at the north-east corner of the die
set keepout {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
verdict [expr {$keepout ne ""}] keepout_blockage "hard placement blockage at the north-east corner"
if {$keepout eq ""} {
    set keepout {0 0 0 0}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set usable [expr {[area_of $core] - [overlap $core_box $keepout] / 1e6}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $usable}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_margin}] utilization \
    [format "%.2f%% at the start of placement (cells %.0f, macros %.0f, core less keep-out %.0f um2), target %.0f%%" \
        $utilization $cell_area $macro_area $usable $target_utilization]

# ---------------------------------------------------------------- placed database
read_db $placed_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
read_sdc [file join $project_root constraints func.sdc]

# ---------------------------------------------------------------- outline
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_margin}] outline \
    [format "%.3f x %.3f um, aspect %.3f (3:2)" [expr {[$die dx] / 1e3}] [expr {[$die dy] / 1e3}] $aspect]

# ---------------------------------------------------------------- keep-out
set keepout_share [expr {100.0 * [overlap $die_box $keepout] / (double([$die dx]) * [$die dy])}]
verdict [expr {abs($keepout_share - $target_keepout) <= $keepout_margin}] keepout_area \
    [format "%.2f%% of the outline" $keepout_share]

foreach layer_name $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout] >= [overlap $keepout $keepout] - 1} {
            set covered 1
        }
    }
    verdict $covered keepout_$layer_name "routing obstruction over the keep-out"
}

set intruders 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout] > 0} {
        incr intruders
    }
}
verdict [expr {$intruders == 0}] keepout_cells "$intruders instances inside the keep-out"

set supply_inside 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer eq "NULL"} {
                set layer [[$sbox getBlockVia] getBottomLayer]
            }
            if {[lsearch $keepout_layers [$layer getName]] < 0} continue
            if {[overlap [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $keepout] > 0} {
                incr supply_inside
            }
        }
    }
}
verdict [expr {$supply_inside == 0}] keepout_wires "$supply_inside supply shapes on M1 to M5 inside the keep-out"

# ---------------------------------------------------------------- macros
set sram_count 0
set bad_orient {}
set off_grid   {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_pitch   [[$block findTrackGrid [$tech findLayer M4]] getGridY]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr sram_count
    if {[lsearch $legal_orients [$inst getOrient]] < 0} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    set pin_box [[$inst findITerm addr_in\[0\]] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($x - [$core xMin]) % $site_width != 0 || [lsearch $m4_pitch $pin_y] < 0} {
        lappend off_grid [$inst getName]
    }
    if {![string match FIRM [$inst getPlacementStatus]] && ![string match LOCKED [$inst getPlacementStatus]]} {
        lappend off_grid "[$inst getName] [$inst getPlacementStatus]"
    }
}
verdict [expr {$sram_count == 9}] macro_count "$sram_count SRAM macros"
verdict [expr {[llength $bad_orient] == 0}] macro_orient [expr {[llength $bad_orient] ? $bad_orient : "all in R0, MY, MX or R180"}]
verdict [expr {[llength $off_grid] == 0}] macro_grid [expr {[llength $off_grid] ? $off_grid : "on the site grid, pins on M4 tracks, fixed"}]

# Facing pin edges of each mirrored backward pair keep a channel
set backward {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend backward [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getOrient]]
    }
}
set backward [lsort -integer -index 0 $backward]
set channels {}
foreach {west east} $backward {
    if {[lindex $west 2] ne "MY" || [lindex $east 2] ne "R0"} {
        lappend channels "pair [lindex $west 2]/[lindex $east 2]"
        continue
    }
    lappend channels [format "%.2f" [expr {([lindex $east 0] - [lindex $west 1]) / 1e3}]]
}
set narrow [lsearch -all -inline -not -regexp $channels {^\d}]
foreach width $channels {
    if {[string is double $width] && $width < $min_channel} { lappend narrow $width }
}
verdict [expr {[llength $narrow] == 0 && [llength $channels] == 2}] backward_channels "widths $channels um, at least $min_channel"

# ---------------------------------------------------------------- pins
proc side_of {bterm die} {
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}
set wrong {}
set backward_floor [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set backward_floor [expr {min($backward_floor, [[$inst getBBox] yMin])}]
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [side_of $bterm $die]
    set box  [$bterm getBBox]
    switch -glob $name {
        flow_*  { set ok [expr {$side eq "left" && [$box yMax] <= $backward_floor}] }
        out_*   { set ok [expr {$side eq "right" && [$box yMax] <= [lindex $keepout 1]}] }
        default { set ok [expr {$side eq "bottom"}] }
    }
    if {!$ok} { lappend wrong "$name $side" }
}
verdict [expr {[llength $wrong] == 0}] pin_sides [expr {[llength $wrong] ? [lrange $wrong 0 9] : "flow_* west below the backward array, out_* east below the keep-out, the rest south"}]

set clock_box [[$block findBTerm clk] getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
verdict [expr {$clock_offset <= 0.1}] clock_pin [format "%.1f%% of the width from the middle of the south edge" [expr {100 * $clock_offset}]]

# ---------------------------------------------------------------- routing layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set flow_top  [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
        }
    }
}
# Routed wires are read path by path with the wire decoder
set high_wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set opcode [$decoder next]
    while {$opcode != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            if {[[$decoder getLayer] getRoutingLevel] > $top_level} { incr high_wires }
        }
        set opcode [$decoder next]
    }
}
verdict [expr {$flow_top <= $top_level && $high_pins == 0 && $high_wires == 0}] routing_layers \
    "signals $signal_layers, clocks $clock_layers, pins or wires above $top_signal_layer: [expr {$high_pins + $high_wires}]"

# ---------------------------------------------------------------- scan
# Every flop but the reset synchronizers is a scan flop, joined to scan_en.
# An unused spare flop, with D on its group's tie net, is judged with the
# spare groups below; a used one must be on a chain like any other
proc unused_spare_flop {inst} {
    if {![string match spare_*_flop_* [$inst getName]]} { return 0 }
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [string match spare_*_low_* [$net getName]]}]
}

set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[unused_spare_flop $inst]} continue
    if {[string match SDF* $master_name]} {
        lappend scan_flops $inst
    } elseif {[regexp {^DFF} $master_name] && ![string match *reset_sync* [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
verdict [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] scan_flops \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops outside the reset synchronizers"

# Follows a net through buffers and inverters to the pins it finally drives
proc sinks_of {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}

set unjoined 0
set enable_sinks [sinks_of [$block findNet scan_en]]
set enabled {}
foreach sink $enable_sinks {
    if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SE"} {
        dict set enabled [[$sink getInst] getName] 1
    }
}
foreach inst $scan_flops {
    if {![dict exists $enabled [$inst getName]]} { incr unjoined }
}
verdict [expr {$unjoined == 0}] scan_enable "$unjoined scan flops without scan_en on SE"

# Each chain from scan_in[i] to scan_out[i], one clock domain each
set core_set {}
foreach register [all_registers -clock clk -edge_triggered] {
    dict set core_set [[sta::sta_to_db_inst $register] getName] 1
}
set axi_set {}
foreach register [all_registers -clock aclk -edge_triggered] {
    dict set axi_set [[sta::sta_to_db_inst $register] getName] 1
}

set chains_ok 0
set chained {}
set chain_notes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set ended 0
    set broken ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        set next ""
        foreach sink [sinks_of $net] {
            if {[string match *dbBTerm* $sink]} {
                if {[$sink getName] eq "scan_out\[$chain\]"} { set ended 1 }
                continue
            }
            if {[[$sink getMTerm] getName] eq "SI"} {
                if {$next ne ""} { set broken "fork at [[$sink getInst] getName]" }
                set next [$sink getInst]
            }
        }
        if {$ended || $next eq "" || $broken ne ""} break
        incr length
        dict set chained [$next getName] 1
        if {[dict exists $core_set [$next getName]]} { dict set domains clk 1 }
        if {[dict exists $axi_set [$next getName]]} { dict set domains aclk 1 }
        set net [[$next findITerm QN] getNet]
    }
    set domain_list [dict keys $domains]
    set expected [expr {$chain == 15 ? "aclk" : "clk"}]
    set ok [expr {$ended && $broken eq "" && $length > 0 && $domain_list eq $expected}]
    if {$ok} { incr chains_ok }
    lappend chain_notes "$chain:$length:[join $domain_list +][expr {$ended ? "" : ":open"}]"
}
verdict [expr {$chains_ok == $chain_count}] scan_chains "$chains_ok of $chain_count chains whole and in one domain (index:length:domain) $chain_notes"

set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
verdict [expr {$unchained == 0}] scan_coverage "$unchained scan flops on no chain"

# ---------------------------------------------------------------- threshold voltage
# Spare cells count as cells of the design
set standard_cells 0
set slvt_cells 0
set spare_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr standard_cells
    if {[string match spare_* [$inst getName]]} { incr spare_cells }
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_cells }
}
set slvt_share [expr {100.0 * $slvt_cells / max(1, $standard_cells)}]
verdict [expr {$slvt_share <= $slvt_limit}] slvt_share [format "%.1f%% of %d cells (%d of them spare), limit %.0f%%" \
    $slvt_share $standard_cells $spare_cells $slvt_limit]

# ---------------------------------------------------------------- spare cells
# Every group whole, unused and within reach of every logic cell outside
# the channels, for gates and for flops apart
source [file join $project_root flow scripts spare_reach.tcl]

# ---------------------------------------------------------------- verdict
puts "CHECK [expr {$misses ? "FAIL: $misses missed" : "PASS"}] $placed_db"
exit [expr {$misses ? 1 : 0}]
