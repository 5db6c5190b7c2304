# ------------------------------------------------------------------------------
# write_def.tcl
# Writes the placed database as DEF for the picture
# ------------------------------------------------------------------------------

read_db [file join $::env(BUILD_DIR) 5_place.odb]
write_def [file join $::env(BUILD_DIR) 5_place.def]
