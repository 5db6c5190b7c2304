# ------------------------------------------------------------------------------
# damage_chain.tcl
# Writes a placed database with one scan chain cut
# ------------------------------------------------------------------------------

set placed $::env(CHECK_SOURCE)
set folder $::env(CHECK_FOLDER)

read_db $placed
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        [$inst findITerm SI] disconnect
        puts "DAMAGE [$inst getName]/SI cut"
        break
    }
}
write_db [file join $folder chain_cut.odb]
