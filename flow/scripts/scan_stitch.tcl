# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Stitches 16 scan chains by location after global placement
# ------------------------------------------------------------------------------

# Chains 0 to 14 take the clk domain in north-south strips of equal count,
# chain 15 takes the aclk domain. A chain runs north up the west half of its
# strip and back south down the east half, so both ends lie near the south
# edge. SDFH has only QN, so every hop inverts and each chain's order and
# length are written out for the shift test.

set block [ord::get_db_block]

set core_chains 15
set axi_chain   15

proc scan_flops_of {clock_name} {
    set found {}
    foreach register [all_registers -clock $clock_name -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half, down the east half
proc u_order {insts} {
    set placed {}
    foreach inst $insts {
        lappend placed [list $inst {*}[centre_of $inst]]
    }
    set by_x [lsort -integer -index 1 $placed]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $west $east] {lindex $entry 0}]
}

proc ports_by_x {names} {
    set block [ord::get_db_block]
    set placed {}
    foreach name $names {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "port $name not found"
        }
        lappend placed [list $name [[$bterm getBBox] xMin]]
    }
    return [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Joins scan_in, the flops in order, and scan_out; returns the chain length
proc stitch {chain_in chain_out flops report} {
    set block [ord::get_db_block]
    set previous [port_net $chain_in]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            [$flop findITerm QN] connect $previous
        }
    }

    set bterm [$block findBTerm $chain_out]
    set old_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous

    # The tie cell that held the port low is removed once it drives nothing
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }

    puts $report "chain $chain_in $chain_out length [llength $flops]"
    foreach flop $flops {
        puts $report "  [$flop getName]"
    }
    return [llength $flops]
}

# ---------------------------------------------------------------- clk chains
set core_flops [scan_flops_of clk]
set axi_flops  [scan_flops_of aclk]

set report [open [file join $build_dir scan_chains.txt] w]

set placed {}
foreach inst $core_flops {
    lappend placed [list $inst {*}[centre_of $inst]]
}
set by_x [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]

# Strips from west to east take the chains in the order of their scan_in pins
set core_in [ports_by_x [lmap i [lsearch -all [lrepeat $core_chains x] x] {format "scan_in\[%d\]" $i}]]

set total [llength $by_x]
set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    set strip [u_order [lrange $by_x $first $last]]
    set chain_in  [lindex $core_in $chain]
    set chain_out [string map {scan_in scan_out} $chain_in]
    lappend lengths [stitch $chain_in $chain_out $strip $report]
}

# ---------------------------------------------------------------- aclk chain
lappend lengths [stitch "scan_in\[$axi_chain\]" "scan_out\[$axi_chain\]" [u_order $axi_flops] $report]
close $report

puts "SCAN chains stitched: [llength $lengths], lengths $lengths"
