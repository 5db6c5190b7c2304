# ------------------------------------------------------------------------------
# damage.tcl
# Writes placed databases with one planted floorplan fault
# ------------------------------------------------------------------------------

set placed $::env(CHECK_SOURCE)
set folder $::env(CHECK_FOLDER)

# ---------------------------------------------------------------- R90 macro
read_db $placed
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        puts "DAMAGE [$inst getName] turned R90"
        break
    }
}
write_db [file join $folder macro_r90.odb]
