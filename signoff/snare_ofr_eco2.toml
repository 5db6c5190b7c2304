# ------------------------------------------------------------------
# snare_ofr_eco2.toml
# Sign-off configuration of revision ECO 2
# ------------------------------------------------------------------

include = "signoff/snare_ofr.limits.toml"
design  = "design_eco2.json"
patience = 4

[files]
synth = "build/snare_ofr_eco2/1_synth.v"
odb   = "build/snare_ofr_eco2/6_final.odb"
gds   = "build/snare_ofr_eco2/6_final.gds"

# ---------------------------------------------------------------- frozen
# The revision is made on the base's final database and keeps its ports,
# pin shapes and order, outline and clock tree. The 32 count registers join
# existing leaves of the configuration copy's stripe clock as new sinks,
# under the names of the patched netlist, and the read-data flops of bits
# 14 and 15 (tied low in the base) join existing aclk leaves; each of these
# two is named alone, so the other 30 read-data flops stay under the check.
# The revision's synthesis drops 13 flops of the occlusion check that the
# base keeps and that no output reads (the compare ignores the 8 low bits
# of stage7_threshold, and the carries of bits 0 to 4 of the threshold's
# carry-save form are zero): the edit takes them off their scan chain and
# out of the database, and each leaves the clock tree under its own name.
# The check takes the brackets of a name literally (ECO 1's table, run S10:
# "g_lane[0]..." matched its cell, "g_lane[[]0]..." matched nothing).
# Placement is
# not kept here, since the edit sweeps base gates left without loads; the
# 1% budget of cells added or moved is the own check eco_budget, which
# make eco2-own-checks runs with the supply comparison.
[frozen]
start  = "build/snare_ofr/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_config_copy.occluded_count*", "u_config_copy.occluded_last*", "u_axi_regs.s_axi_rdata[14]$_SDFF_PP0_", "u_axi_regs.s_axi_rdata[15]$_SDFF_PP0_",
          "u_occlusion_check.stage6_threshold_sum[0]$_DFF_P_",
          "u_occlusion_check.stage6_threshold_sum[1]$_DFF_P_",
          "u_occlusion_check.stage6_threshold_sum[2]$_DFF_P_",
          "u_occlusion_check.stage6_threshold_sum[3]$_DFF_P_",
          "u_occlusion_check.stage6_threshold_sum[4]$_DFF_P_",
          "u_occlusion_check.stage7_threshold[0]$_DFF_P_",
          "u_occlusion_check.stage7_threshold[1]$_DFF_P_",
          "u_occlusion_check.stage7_threshold[2]$_DFF_P_",
          "u_occlusion_check.stage7_threshold[3]$_DFF_P_",
          "u_occlusion_check.stage7_threshold[4]$_DFF_P_",
          "u_occlusion_check.stage7_threshold[5]$_DFF_P_",
          "u_occlusion_check.stage7_threshold[6]$_DFF_P_",
          "u_occlusion_check.stage7_threshold[7]$_DFF_P_"]
reason = "the count registers of ECO 2 (OCC_COUNT and OCC_LAST) join existing leaves of the stripe clock, the read-data flops of bits 14 and 15, which the base ties low, join existing leaves of aclk, and the 13 occlusion-check flops that the revision's synthesis drops as unread (stage6_threshold_sum bits 0 to 4, stage7_threshold bits 0 to 7) leave their leaves"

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
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI access is answered OKAY"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[14]", "s_axi_wdata[15]"]
reason = "registers are 32-bit words at word-aligned addresses, and bits 14 and 15 are reserved in every writable register of the map"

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
