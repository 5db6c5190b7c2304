# ------------------------------------------------------------------------------
# extract.tcl
# Parasitics of the routed database for the ECO round
# ------------------------------------------------------------------------------

# Extraction rewrites the wires of the database it reads: on the routed
# design of run R1 it dropped all 115,911 patch rectangles and folded many
# wire segments into via stacks. The database is therefore never written
# here, and the ECO round reads the SPEF in a session of its own.
set build_dir    $::env(BUILD_DIR)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

read_db [file join $build_dir 8_route.odb]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 8_route.spef]
