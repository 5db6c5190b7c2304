# ------------------------------------------------------------------------------
# load_corner.tcl
# Loads one mode and corner of the design for timing
# ------------------------------------------------------------------------------

set project_root $::env(PROJECT_ROOT)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set mode         $::env(CHECK_MODE)
set corner       $::env(CHECK_CORNER)

# ---------------------------------------------------------------- libraries
# Slow is SS, 0.63 V, 100 C; fast is FF; the SRAMs have one typical view,
# which the SDC derates. The releases are the platform's own choice.
set process  [dict get {slow SS fast FF typical TT} $corner]
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {LVT RVT SLVT} {
    dict for {group release} $releases {
        read_liberty [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${process}_nldm_$release]
    }
}
foreach name {fakeram_256x128 fakeram7_256x34 fakeram7_256x32} {
    read_liberty [file join $platform_dir lib NLDM $name.lib]
}

# ---------------------------------------------------------------- design
if {[info exists ::env(CHECK_NETLIST)]} {
    read_verilog $::env(CHECK_NETLIST)
    link_design snare_ofr
    set source_name $::env(CHECK_NETLIST)
} else {
    read_db $::env(CHECK_ODB)
    set source_name $::env(CHECK_ODB)
}

# A built tree leaves few loads on the clock port nets
set port_loads 0
foreach clock_port {clk aclk} {
    set port_loads [expr {max($port_loads, [llength [get_pins -quiet -of_objects [get_nets $clock_port]]])}]
}
set ::clock_tree_built [expr {$port_loads <= 32}]

# ---------------------------------------------------------------- constraints and parasitics
# The parasitics are loaded before the SDC, since the SDC's port budgets
# (at_mean_arrival) name as reference the register nearest the mean clock
# arrival of this corner, which needs the wires' delays: read before them,
# the choice is made on a tree without wires. They are loaded again after
# the SDC, since a net whose delay was computed before the SDC's set_load
# keeps its old reduced model.
proc load_parasitics {} {
    global platform_dir
    if {[info exists ::env(CHECK_SPEF)]} {
        read_spef $::env(CHECK_SPEF)
        return "parasitics from $::env(CHECK_SPEF)"
    }
    source [file join $platform_dir setRC.tcl]
    estimate_parasitics -placement
    return "estimated from placement"
}

# The SDC sets constraints_dir itself, so the folder goes by another name
set sdc_folder [file join $project_root constraints]
if {[info exists ::env(CHECK_CONSTRAINTS)]} {
    set sdc_folder $::env(CHECK_CONSTRAINTS)
}
load_parasitics
read_sdc [file join $sdc_folder $mode.sdc]
set parasitics [load_parasitics]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal (no tree: $port_loads loads on a clock port)"}]
