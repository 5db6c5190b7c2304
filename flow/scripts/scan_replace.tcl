# ------------------------------------------------------------------------------
# scan_replace.tcl
# Swaps every plain flop for its scan twin
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts common.tcl]

read_db [file join $build_dir 3_pdn.odb]

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "net scan_en not found"
}

# ---------------------------------------------------------------- swap
# DFFHQN becomes SDFH of the same drive and threshold, with the same CLK,
# D and QN nets; SE joins scan_en and SI waits for chain stitching. The
# reset synchronizers have an asynchronous reset, which no scan flop has,
# so they stay as they are
set swapped  0
set kept     {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
            lappend kept "[$inst getName] $master_name"
        }
        continue
    }

    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

global_connect

puts "SCAN flops swapped to scan twins: $swapped"
puts "SCAN sequential cells kept: [llength $kept]"
foreach line $kept {
    puts "SCAN   kept $line"
}

write_db [file join $build_dir 4_scan.odb]
