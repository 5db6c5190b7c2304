# ------------------------------------------------------------------------------
# common.sdc
# Derates, port drivers and loads for both modes
# ------------------------------------------------------------------------------

# ---------------------------------------------------------------- derates
# 5% on-chip variation on every cell and net
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The SRAM views are typical only, so their delays carry 10% either way
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ---------------------------------------------------------------- drivers
# Data inputs: a BUFx2 of the neighbouring block, within the drive-8 limit
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# Clock ports: the last BUFx4 of the SoC clock tree
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk aclk}]

# ---------------------------------------------------------------- loads
# 5 fF on every output: one repeater input (about 1 fF) and 20 um of M4/M5
# wire (0.19 fF/um), since the top places a repeater within 20 um of a port
set_load 5 [all_outputs]
