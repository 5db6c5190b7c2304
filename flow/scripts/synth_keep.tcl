# ------------------------------------------------------------------------------
# synth_keep.tcl
# Keeps every vote_sum boundary through synthesis
# ------------------------------------------------------------------------------

# slang names each elaborated copy vote_sum$<instance path>, so match by prefix
setattr -mod -set keep_hierarchy 1 {vote_sum$*}
