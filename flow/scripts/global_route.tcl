# ------------------------------------------------------------------------------
# global_route.tcl
# Global routing, repair on routed parasitics, antennas
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow scripts corners.tcl]

set start [clock seconds]
set ::clock_tree_built 1
open_stage 6_cts

set reports [file join $build_dir reports]
file mkdir $reports

# ---------------------------------------------------------------- settings
set setup_margin 0
set hold_margin  10

# Signals stay on M2 to M7 and clocks on M4 to M7. The keep-out already
# blocks M1 to M5 in the database. M2 carries the row rails and most pin
# access, so it keeps the most spare capacity for the detailed router
set_routing_layers -signal M2-M7 -clock M4-M7

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# ---------------------------------------------------------------- global route
# Stops with GRT-0116 if any overflow is left
pin_access
global_route \
    -congestion_iterations   100 \
    -congestion_report_file  [file join $reports 7_congestion.rpt] \
    -verbose

puts "GROUTE routed after [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_clock_slacks groute_in

# ---------------------------------------------------------------- repair
repair_design -slew_margin 20 -cap_margin 20

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports 7_congestion_design.rpt]

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_passes 4
repair_timing -hold  -hold_margin  $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports 7_congestion_timing.rpt]

puts "GROUTE repair done after [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------- antennas
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell,
# so this finds nothing to mend; the routed wires are checked after detailed
# routing, since checking the global routes takes longer than routing them
repair_antennas
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
write_db [file join $build_dir 7_groute.odb]

report_clock_arrivals groute
report_clock_slacks groute
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports 7_electrical.rpt]
report_design_area

puts "GROUTE done after [expr {[clock seconds] - $start}] s"
