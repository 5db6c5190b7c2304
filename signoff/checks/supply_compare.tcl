# ------------------------------------------------------------------------------
# supply_compare.tcl
# Supply shapes of a revision against its base
# ------------------------------------------------------------------------------

# usage: CHECK_BASE_ODB=BASE.odb CHECK_ODB=REVISION.odb openroad -exit supply_compare.tcl
# Every special wire and via of each power and ground net must be the same in
# both, shape for shape: layer or via, box, wire type and shape type.
set listed 10

proc fail {message} {
    puts "CHECK supply_compare FAIL $message"
    exit 1
}

foreach variable {CHECK_BASE_ODB CHECK_ODB} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        fail "$variable does not name a database"
    }
}

# Sorted shape list of each supply net
proc supply_shapes {path} {
    set database [odb::dbDatabase_create]
    if {[catch {odb::read_db $database $path} message]} {
        fail "cannot read $path: $message"
    }
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "no design in $path"
    }
    set shapes {}
    foreach net [[$chip getBlock] getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
        set list {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer "via [$via getName]"
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                lappend list [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [$swire getWireType] [$box getWireShapeType]]
            }
        }
        dict set shapes [$net getName] [lsort $list]
    }
    odb::dbDatabase_destroy $database
    return $shapes
}

set base     [supply_shapes $::env(CHECK_BASE_ODB)]
set revision [supply_shapes $::env(CHECK_ODB)]

if {![dict size $base]} {
    fail "no supply net in $::env(CHECK_BASE_ODB)"
}
if {[lsort [dict keys $base]] ne [lsort [dict keys $revision]]} {
    fail "supply nets differ: base [lsort [dict keys $base]], revision [lsort [dict keys $revision]]"
}

# ---------------------------------------------------------------- compare
# Shapes are counted, so a duplicated shape is a difference too
set differences 0
set figures {}
foreach net [lsort [dict keys $base]] {
    set base_shapes [dict get $base $net]
    set revision_shapes [dict get $revision $net]
    if {![llength $base_shapes]} {
        fail "$net has no shape in the base"
    }
    lappend figures "$net [llength $base_shapes]"
    if {$base_shapes eq $revision_shapes} continue

    set counts {}
    foreach shape $base_shapes {
        dict incr counts $shape 1
    }
    foreach shape $revision_shapes {
        dict incr counts $shape -1
    }
    set missing {}
    set extra {}
    dict for {shape count} $counts {
        for {set index 0} {$index < abs($count)} {incr index} {
            if {$count > 0} {
                lappend missing $shape
            } else {
                lappend extra $shape
            }
        }
    }
    puts "SUPPLY $net: [llength $missing] shapes of the base missing, [llength $extra] extra in the revision"
    foreach shape [lrange $missing 0 [expr {$listed - 1}]] {
        puts "SUPPLY $net missing $shape"
    }
    foreach shape [lrange $extra 0 [expr {$listed - 1}]] {
        puts "SUPPLY $net extra   $shape"
    }
    incr differences [expr {[llength $missing] + [llength $extra]}]
}

if {$differences} {
    fail "$differences supply shapes differ from the base ([join $figures {, }] shapes in the base)"
}
puts "CHECK supply_compare PASS supply shapes equal to the base: [join $figures {, }]"
