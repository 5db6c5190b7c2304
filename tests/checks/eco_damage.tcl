# ------------------------------------------------------------------------------
# eco_damage.tcl
# Damaged copies of a final database for the ECO checks
# ------------------------------------------------------------------------------

# usage: DAMAGE=moved|supply|spare DAMAGE_IN=IN.odb DAMAGE_OUT=OUT.odb openroad -exit eco_damage.tcl
# moved:  one cell more than 1% of the placed standard cells (taps and fill
#         excluded) shifted by one site, the least that eco_budget must see
# supply: one extra VDD strap on M7, 1 um wide, across the core
# spare:  one spare gate removed
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]

switch $::env(DAMAGE) {
    moved {
        set cells {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} continue
            lappend cells [list [$inst getName] $inst]
        }
        set count [expr {[llength $cells] / 100 + 1}]
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        foreach pair [lrange [lsort -index 0 $cells] 0 [expr {$count - 1}]] {
            set inst [lindex $pair 1]
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $site_width}] $y
        }
        puts "DAMAGE moved $count of [llength $cells] placed standard cells by one site"
    }
    supply {
        set net [$block findNet VDD]
        set swire [lindex [$net getSWires] 0]
        set core [$block getCoreArea]
        set centre [expr {([$core xMin] + [$core xMax]) / 2}]
        set half_width [expr {[$block micronsToDbu 1.0] / 2}]
        odb::dbSBox_create $swire [[$block getTech] findLayer M7] \
            [expr {$centre - $half_width}] [$core yMin] [expr {$centre + $half_width}] [$core yMax] STRIPE
        puts "DAMAGE added one VDD strap on M7 at x [expr {$centre / double([$block getDbUnitsPerMicron])}] um"
    }
    spare {
        set removed ""
        foreach inst [$block getInsts] {
            if {[string match spare_*_nand2_* [$inst getName]]} {
                set removed [$inst getName]
                $inst setDoNotTouch 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
                }
                odb::dbInst_destroy $inst
                break
            }
        }
        if {$removed eq ""} {
            error "no spare gate in $::env(DAMAGE_IN)"
        }
        puts "DAMAGE removed spare gate $removed"
    }
    default {
        error "unknown damage $::env(DAMAGE)"
    }
}

write_db $::env(DAMAGE_OUT)
