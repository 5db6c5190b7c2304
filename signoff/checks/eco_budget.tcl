# ------------------------------------------------------------------------------
# eco_budget.tcl
# Cells an ECO added or moved, against 1%
# ------------------------------------------------------------------------------

# usage: CHECK_BASE_ODB=BASE.odb CHECK_ODB=REVISION.odb openroad -exit eco_budget.tcl
# Both are counted as placed standard cells without taps and fill. A cell of
# the base that keeps its name but changes place or orientation is moved,
# resized or not; removed and resized cells are reported, not bounded.
set limit_pct 1.0
set listed    10

proc fail {message} {
    puts "CHECK eco_budget FAIL $message"
    exit 1
}

foreach variable {CHECK_BASE_ODB CHECK_ODB} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        fail "$variable does not name a database"
    }
}

# Name, place, orientation and master of each counted cell
proc placed_cells {path} {
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
        fail "cannot read $path: $message"
    }
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "no design in $path"
    }
    set cells {}
    foreach inst [[$chip getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} continue
        dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$master getName]]
    }
    odb::dbDatabase_destroy $database
    return $cells
}

set base     [placed_cells $::env(CHECK_BASE_ODB)]
set revision [placed_cells $::env(CHECK_ODB)]
if {![dict size $base]} {
    fail "no placed standard cell in $::env(CHECK_BASE_ODB)"
}

# ---------------------------------------------------------------- compare
set added   {}
set moved   {}
set resized {}
dict for {name state} $revision {
    if {![dict exists $base $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $base $name] location orient master
    lassign $state new_location new_orient new_master
    if {$location ne $new_location || $orient ne $new_orient} {
        lappend moved $name
    }
    if {$master ne $new_master} {
        lappend resized $name
    }
}
set removed [lmap name [dict keys $base] {
    if {[dict exists $revision $name]} continue
    set name
}]

set count   [expr {[llength $added] + [llength $moved]}]
set share   [expr {100.0 * $count / [dict size $base]}]
set allowed [expr {int(floor($limit_pct / 100.0 * [dict size $base]))}]
set summary [format "added %d, moved %d of %d placed standard cells (%.4f%%; %.1f%% allows %d); removed %d, resized %d" \
    [llength $added] [llength $moved] [dict size $base] $share $limit_pct $allowed [llength $removed] [llength $resized]]

foreach {kind names} [list added $added moved $moved removed $removed resized $resized] {
    foreach name [lrange [lsort $names] 0 [expr {$listed - 1}]] {
        puts "BUDGET $kind $name"
    }
    if {[llength $names] > $listed} {
        puts "BUDGET $kind ... [expr {[llength $names] - $listed}] more"
    }
}

if {$count > $allowed} {
    fail "over budget: $summary"
}
puts "CHECK eco_budget PASS $summary"
