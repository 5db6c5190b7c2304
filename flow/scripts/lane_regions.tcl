# ------------------------------------------------------------------------------
# lane_regions.tcl
# Lane columns as placement regions
# ------------------------------------------------------------------------------

# Members are held by name, since the placer's timing mode may remove buffers
proc lane_members {names} {
    set block [ord::get_db_block]
    set found {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { lappend found $inst }
    }
    return $found
}

proc drop_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}

proc make_regions {lane_groups} {
    set block [ord::get_db_block]
    dict for {name entry} $lane_groups {
        lassign $entry boxes names
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        set group [odb::dbGroup_create $region $name]
        foreach inst [lane_members $names] {
            $group addInst $inst
        }
    }
}

# Lane name, boxes and member names of each region in the database
proc lane_groups_of {block} {
    set lane_groups {}
    foreach group [$block getGroups] {
        set boxes {}
        foreach box [[$group getRegion] getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set lane_groups [$group getName] [list $boxes [lmap inst [$group getInsts] {$inst getName}]]
    }
    return $lane_groups
}
