# ------------------------------------------------------------------------------
# damage_spares.tcl
# Writes a placed database with the lanes' spare groups moved away
# ------------------------------------------------------------------------------

set placed $::env(CHECK_SOURCE)
set folder $::env(CHECK_FOLDER)

# Every spare cell east of x = 180 um moves 60 um west, which leaves the
# east of the lane columns without a group
read_db $placed
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x < 180000} continue
    $inst setLocation [expr {$x - 60000}] $y
    incr moved
}
puts "DAMAGE $moved spare cells moved 60 um west"
if {!$moved} {
    error "no spare cell east of 180 um"
}
write_db [file join $folder spares_moved.odb]
