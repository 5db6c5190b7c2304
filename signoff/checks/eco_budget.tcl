# ------------------------------------------------------------------------------
# eco_budget.tcl
# Cells an ECO added or moved, against 1%
# ------------------------------------------------------------------------------

# usage: CHECK_BASE_ODB=BASE.odb CHECK_ODB=REVISION.odb openroad -exit eco_budget.tcl
# Both are counted as placed standard cells without taps, fill and spare
# cells. A cell of the base that keeps its name but changes place or
# orientation is moved, resized or not; a spare cell that the revision
# connects is used, and counts like an added cell; removed and resized cells
# are reported, not bounded.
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
    set spares {}
    foreach inst [[$chip getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || ![$inst isPlaced]} continue
        if {[string match spare_* [$inst getName]]} {
            dict set spares [$inst getName] [list [spare_used $inst] [$inst getLocation] [$inst getOrient] [$master getName]]
            continue
        }
        dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$master getName]]
    }
    odb::dbDatabase_destroy $database
    return [list $cells $spares]
}

# A spare is used once an input leaves its group's tie nets or its output
# drives a net
proc spare_used {inst} {
    if {[string match spare_*_tie_* [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} { return 1 }
        if {[$iterm isOutputSignal] && $net ne "NULL"} { return 1 }
    }
    return 0
}

lassign [placed_cells $::env(CHECK_BASE_ODB)] base base_spares
lassign [placed_cells $::env(CHECK_ODB)] revision revision_spares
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

# A spare that the revision moves or resizes counts as moved
set used {}
dict for {name state} $revision_spares {
    lassign $state in_use location orient master
    if {![dict exists $base_spares $name]} {
        lappend added $name
        continue
    }
    lassign [dict get $base_spares $name] base_in_use base_location base_orient base_master
    if {$in_use && !$base_in_use} {
        lappend used $name
    } elseif {$location ne $base_location || $orient ne $base_orient || $master ne $base_master} {
        lappend moved $name
    }
}
set lost [lmap name [dict keys $base_spares] {
    if {[dict exists $revision_spares $name]} continue
    set name
}]

set count   [expr {[llength $added] + [llength $moved] + [llength $used]}]
set share   [expr {100.0 * $count / [dict size $base]}]
set allowed [expr {int(floor($limit_pct / 100.0 * [dict size $base]))}]
set summary [format "added %d, moved %d, spares used %d of %d placed standard cells without spares (%.4f%%; %.1f%% allows %d); removed %d, resized %d; spare cells %d in the base, %d removed" \
    [llength $added] [llength $moved] [llength $used] [dict size $base] $share $limit_pct $allowed [llength $removed] [llength $resized] \
    [dict size $base_spares] [llength $lost]]

foreach {kind names} [list added $added moved $moved used $used removed $removed resized $resized lost $lost] {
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
if {[llength $lost]} {
    fail "spare cells removed: $summary"
}
puts "CHECK eco_budget PASS $summary"
