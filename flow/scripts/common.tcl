# ------------------------------------------------------------------------------
# common.tcl
# Paths, libraries and settings shared by every stage
# ------------------------------------------------------------------------------

set project_root $::env(PROJECT_ROOT)
set build_dir    $::env(BUILD_DIR)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lanes        $::env(LANES)

# ---------------------------------------------------------------- libraries
# Setup is closed at the slow corner (SS, 0.63 V, 100 C)
set vt_tags    {L R SL}
set sram_names {fakeram_256x128 fakeram7_256x34 fakeram7_256x32}

read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach tag $vt_tags {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach name $sram_names {
    read_lef [file join $platform_dir lef $name.lef]
}

foreach tag $vt_tags {
    set vt ${tag}VT
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}[glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]]
    }
    read_liberty [file join $platform_dir lib NLDM asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach name $sram_names {
    read_liberty [file join $platform_dir lib NLDM $name.lib]
}

# ---------------------------------------------------------------- settings
set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_L
set signal_layers {M2 M7}
set clock_layers  {M4 M7}

proc load_stage {name} {
    global build_dir project_root
    read_db [file join $build_dir $name.odb]
    read_sdc [file join $project_root constraints func.sdc]
    source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
}

proc set_dont_use_cells {} {
    foreach pattern $::env(DONT_USE_CELLS) {
        set_dont_use [get_lib_cells */$pattern]
    }
}

source [file join $::env(PROJECT_ROOT) flow scripts reports.tcl]
