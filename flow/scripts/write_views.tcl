# ------------------------------------------------------------------------------
# write_views.tcl
# Abstract and timing model of one corner
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output, which hides hold at the top
set project_root $::env(PROJECT_ROOT)
set build_dir    $::env(BUILD_DIR)
set corner       $::env(VIEW_CORNER)
set views_dir    [file join $build_dir views]
file mkdir $views_dir

foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib_file
}
read_db   [file join $build_dir 6_final.odb]
read_spef [file join $build_dir 6_final_$corner.spef]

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

# ---------------------------------------------------------------- views
write_timing_model \
    -library_name snare_ofr_$corner \
    -cell_name    snare_ofr \
    [file join $views_dir snare_ofr_$corner.lib]

if {$corner eq [lindex $::env(CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers [file join $views_dir snare_ofr.lef]
}
