# ------------------------------------------------------------------------------
# place.tcl
# Scan stitching, repair, detailed placement
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts common.tcl]
source [file join $::env(PROJECT_ROOT) flow scripts lane_regions.tcl]

set start [clock seconds]
load_stage 5_2_spares
set_dont_use_cells

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The lane regions served global placement; the legalizer stalls on them
# once the rest of the design is placed around the lanes, so they are left
# out until the end
set block [ord::get_db_block]
set lane_groups [lane_groups_of $block]
drop_regions

# ---------------------------------------------------------------- scan chains
source [file join $project_root flow scripts scan_stitch.tcl]

# ---------------------------------------------------------------- repair
# One tie cell for each tied pin: the vote sums' centre ports take a
# constant top bit, and a shared tie net across the lanes reached slews of
# over a nanosecond
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# The flow times scan_en as a free input, so that repair buffers its 10,000
# loads and the shift paths get hold repair; each sign-off mode holds it by
# case analysis
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------- port buffers
# Sign-off wants a buffer between each switching port and the logic. They go
# in here, so that placement repair and the tree stage time them and no
# stage after detailed routing has to add them
buffer_ports -inputs -outputs
report_unbuffered_ports PLACE

estimate_parasitics -placement

repair_design -slew_margin 20 -cap_margin 20
puts "PLACE repair_design done after [expr {[clock seconds] - $start}] s"

detailed_placement
estimate_parasitics -placement

repair_timing -setup -skip_pin_swap -setup_margin 10 -max_passes 4
puts "PLACE repair_timing done after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------- detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
report_unbuffered_ports PLACE

# The lane regions are kept in the database for the later stages
make_regions $lane_groups

estimate_parasitics -placement
write_db [file join $build_dir 5_place.odb]

# ---------------------------------------------------------------- reports
set reports [file join $build_dir reports]
file mkdir $reports

report_design_area
report_worst_slack -max
report_tns

foreach clock_name {clk aclk} {
    report_checks -path_delay max -group_path_count 5 -path_group $clock_name -format end \
        > [file join $reports 5_place_endpoints_$clock_name.rpt]
    report_checks -path_delay max -path_group $clock_name -fields {slew cap fanout} \
        > [file join $reports 5_place_worst_$clock_name.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports 5_place_electrical.rpt]

set cell_counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_.*$} $master {} family
    dict incr cell_counts $family
}
set counts [open [file join $reports 5_place_cells.rpt] w]
foreach {family count} [lsort -stride 2 -index 1 -integer -decreasing $cell_counts] {
    puts $counts [format "%-20s %8d" $family $count]
}
close $counts

puts "PLACE done after [expr {[clock seconds] - $start}] s"
