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

# ---------------------------------------------------------------- ports
# Drivers and loads of the specification; shift-mode budgets of 4 ns
# each way, and the scan ports' func-mode budgets equal to the streams'
[[timing.port]]
name   = ["clk", "aclk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.455]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp", "s_axi_rdata[14]", "s_axi_rdata[15]"]
reason = "every AXI access is answered OKAY, and bits 14 and 15 are reserved in every register of the map, so they read 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[14]", "s_axi_wdata[15]"]
reason = "registers are 32-bit words at word-aligned addresses, and bits 14 and 15 are reserved in every register of the map"

# ---------------------------------------------------------------- crossings
# Each reset enters its own two-flop synchronizer, which asserts
# asynchronously and releases on the second clock edge
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.release_n", "u_core_reset_sync.rst_sync_n"]
modes  = ["func"]
reason = "core reset, synchronized to clk by u_core_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["aresetn"]
to     = ["u_axi_reset_sync.release_n", "u_axi_reset_sync.rst_sync_n"]
modes  = ["func"]
reason = "AXI reset, synchronized to aclk by u_axi_reset_sync"
