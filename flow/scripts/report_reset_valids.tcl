# ------------------------------------------------------------------------------
# report_reset_valids.tcl
# Delay from aresetn to s_axi_bvalid and s_axi_rvalid, one corner a session
# ------------------------------------------------------------------------------

# Both response valids fall with aresetn through the asynchronous clear of
# the AXI reset synchronizer, within the bound of the interface document,
# section 8.1 (specification, section 6.2). The constraints do not time that path, and OpenSTA
# disables clear-to-output arcs by default, so this report enables them and
# gives the latest arrival at each valid from a change at aresetn, counted
# from the pin: the port's input delay is set to 0 and clock latency does not
# enter. A valid without such a path is an error, not a zero.

source [file join $::env(PROJECT_ROOT) signoff checks load_corner.tcl]

set sta_preset_clear_arcs_enabled 1
set_input_delay 0 -clock aclk [get_ports aresetn]

set found 0
foreach port {s_axi_bvalid s_axi_rvalid} {
    set paths [find_timing_paths -from [get_ports aresetn] -to [get_ports $port] \
        -path_delay max -unconstrained -group_path_count 1]
    if {![llength $paths]} {
        error "reset valids: no path from aresetn to $port at $corner"
    }
    set path [lindex $paths 0]
    puts [format "RESET_VALID %-7s aresetn to %-12s %8.1f ps" $corner $port \
        [expr {[$path data_arrival_time] * 1e12}]]
    incr found
}
puts "RESET_VALID $corner $found of 2 valids reported ($parasitics)"
