# ------------------------------------------------------------------------------
# write_mode_sdc.tcl
# Constraints of one mode as read on the final layout
# ------------------------------------------------------------------------------

# The mode's SDC computes the port budgets from the built tree's arrivals,
# so it is read on the final database with the slow corner's extraction and
# written out with every value resolved, for a top that reads plain SDC
set project_root $::env(PROJECT_ROOT)
set build_dir    $::env(BUILD_DIR)
set mode         $::env(VIEW_MODE)
set view_name    $::env(VIEW_NAME)
set views_dir    [file join $build_dir views]
file mkdir $views_dir

foreach lib_file $::env(SLOW_LIB_FILES) {
    read_liberty $lib_file
}
read_db   [file join $build_dir 6_final.odb]
read_spef [file join $build_dir 6_final_slow.spef]

set ::clock_tree_built 1
read_sdc [file join $project_root constraints $mode.sdc]
write_sdc -no_timestamp [file join $views_dir ${view_name}_$mode.sdc]
puts "VIEWS constraints of mode $mode: [file join $views_dir ${view_name}_$mode.sdc]"
