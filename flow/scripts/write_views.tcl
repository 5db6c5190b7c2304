# ------------------------------------------------------------------------------
# write_views.tcl
# Timing model of one corner, and with the first corner the abstract
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output, which hides hold at the top
set project_root $::env(PROJECT_ROOT)
set build_dir    $::env(BUILD_DIR)
set corner       $::env(VIEW_CORNER)
set view_name    $::env(VIEW_NAME)
set views_dir    [file join $build_dir views]
file mkdir $views_dir

foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib_file
}
read_db   [file join $build_dir 6_final.odb]
read_spef [file join $build_dir 6_final_$corner.spef]
set block [ord::get_db_block]

# ---------------------------------------------------------------- constraints
# The model would count the clock port's driving cell into every arc, so the
# drivers are left out of the constraints read here
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc [file join $project_root constraints func.sdc]

rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The model holds the tree's own latency; the source latency stays outside
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------- timing model
# Every revision keeps the cell name snare_ofr, so that the SoC's netlist
# takes any of them; the library name carries the revision and corner
write_timing_model \
    -library_name ${view_name}_$corner \
    -cell_name    snare_ofr \
    [file join $views_dir ${view_name}_$corner.lib]

if {$corner ne [lindex $::env(VIEW_CORNERS) 0]} {
    exit 0
}

# ---------------------------------------------------------------- abstract
# Pins with their shapes, and each occupied layer obstructed over the whole
# block, except on M1 to M5 over the keep-out at the north-east corner,
# which the top keeps for its monitor. The keep-out is read back from the
# database: the hard placement blockage and its routing obstructions.
set lef_file [file join $views_dir $view_name.lef]
write_abstract_lef -bloat_occupied_layers $lef_file

set keepout_layers {}
set keepout_box {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    lappend keepout_layers [$layer getName]
    set keepout_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout_layers [lsort -unique $keepout_layers]
if {$keepout_layers ne {M1 M2 M3 M4 M5} || [llength $keepout_box] != 4} {
    error "views: expected the keep-out's obstructions on M1 to M5, found {$keepout_layers}"
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout_box {expr {double($value) / $dbu}}] kx0 ky0 kx1 ky1
set dx1 [expr {double([$die xMax]) / $dbu}]
set dy1 [expr {double([$die yMax]) / $dbu}]
if {abs($kx1 - $dx1) > 1e-3 || abs($ky1 - $dy1) > 1e-3} {
    error "views: the keep-out ($kx0 $ky0 $kx1 $ky1) does not reach the north-east corner ($dx1 $dy1)"
}

# Each keep-out layer's whole-block rectangle becomes the block less the
# keep-out: the strip below it and the part west of it. The implant layers
# are opened there too, since the keep-out holds no cell of the block; the
# routing layers above M5 stay obstructed over it.
set tech [ord::get_db_tech]
proc cut_layer {name} {
    global keepout_layers tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "views: the abstract names layer $name, which the technology lacks"
    }
    return [expr {$name in $keepout_layers || [$layer getType] ne "ROUTING"}]
}
set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel
set out {}
set layer ""
set in_obs 0
set cut 0
set cut_layers {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer $name
    }
    if {$in_obs && [cut_layer $layer] && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        if {abs($x1 - $dx1) > 1e-3 || abs($y1 - $dy1) > 1e-3} {
            error "views: obstruction on $layer is not the whole block: $line"
        }
        lappend out [format "%sRECT %g %g %g %g ;" $indent $x0 $y0 $x1 $ky0]
        lappend out [format "%sRECT %g %g %g %g ;" $indent $x0 $ky0 $kx0 $y1]
        incr cut
        dict set cut_layers $layer 1
        continue
    }
    lappend out $line
}
foreach name $keepout_layers {
    if {![dict exists $cut_layers $name]} {
        error "views: the abstract has no whole-block obstruction on $name to open over the keep-out"
    }
}
set channel [open $lef_file w]
puts -nonewline $channel [join $out \n]
close $channel
puts [format "VIEWS abstract %s: keep-out %.3f %.3f %.3f %.3f open on %s" \
    $lef_file $kx0 $ky0 $kx1 $ky1 [join [dict keys $cut_layers] {, }]]
