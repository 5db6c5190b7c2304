# ------------------------------------------------------------------------------
# clock_slew.tcl
# Clock-pin slew of a stage's database at one corner
# ------------------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) signoff checks load_corner.tcl]
source [file join $project_root flow scripts reports.tcl]

# The tree stage times its clock wires on M5
if {![info exists ::env(CHECK_SPEF)]} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

report_clock_pin_slew $::env(SLEW_TAG) "at $corner ($parasitics)"
