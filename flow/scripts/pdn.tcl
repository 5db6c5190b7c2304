# ------------------------------------------------------------------------------
# pdn.tcl
# Power grid from the M1 rails to M7 straps
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts common.tcl]

read_db [file join $build_dir 2_floorplan.odb]

# ---------------------------------------------------------------- nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- pitches
# Rails follow the rows on M1 and M2 and are fed by M5 straps, which M6
# straps feed in turn from the M7 block pins. With about 3 uA/um2 of cell
# current at 0.7 V and the platform's layer resistances, a span of L on a
# layer loading j per um with r per um drops j r L^2 / 8: 0.2 mV on the
# rails, 0.9 mV on M5 and 0.6 mV on M6, and about 1.3 mV in the via stacks,
# some 0.4% of the supply. The rest of the 2% is left to the top's grid,
# and the M6 pitch is twice the M5 pitch to leave tracks for signals.
set m5_pitch 5.4
set m6_pitch 10.8
set m7_pitch 10.8

# ---------------------------------------------------------------- core grid
# The block pins are the M7 straps, where the top feeds the grid
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays break the cut spacing rule, so the cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ---------------------------------------------------------------- macro grid
# Every SRAM has its supply on M4 rails across its width, reached by the M5
# straps that pass over it
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells $sram_names -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ---------------------------------------------------------------- keep-out
# The monitor's keep-out takes no supply shapes on M1 to M5
set block [ord::get_db_block]
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$keepout eq ""} {
    error "keep-out obstruction not found"
}
lassign $keepout kx1 ky1 kx2 ky2
set inside 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer eq "NULL"} {
                set layer [[$sbox getBlockVia] getBottomLayer]
            }
            if {[$layer getRoutingLevel] > 5} continue
            if {[$sbox xMax] <= $kx1 || [$sbox xMin] >= $kx2 || [$sbox yMax] <= $ky1 || [$sbox yMin] >= $ky2} continue
            incr inside
        }
    }
}
puts "PDN supply shapes on M1 to M5 inside the keep-out: $inside"
if {$inside > 0} {
    error "the grid enters the keep-out on M1 to M5"
}

# ---------------------------------------------------------------- connection
# Every rail, strap and macro supply pin must reach the block pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db [file join $build_dir 3_pdn.odb]
