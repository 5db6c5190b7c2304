# ------------------------------------------------------------------
# snare_ofr.toml
# Sign-off configuration of the base revision
# ------------------------------------------------------------------

include = "signoff/snare_ofr.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/snare_ofr/1_synth.v"
odb   = "build/snare_ofr/6_final.odb"
gds   = "build/snare_ofr/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis by the flow's scan stage"
