# ------------------------------------------------------------------------------
# func.sdc
# Mission mode: core and AXI4-Lite clocks, port budgets
# ------------------------------------------------------------------------------

set constraints_dir [file join [expr {[info exists ::env(PROJECT_ROOT)] ? $::env(PROJECT_ROOT) : [pwd]}] constraints]

# ---------------------------------------------------------------- clocks
# Core clock, 1.1 GHz
create_clock -name clk -period 909 [get_ports clk]

# AXI4-Lite clock: the core clock divided by two outside the block, edge-aligned
create_generated_clock -name aclk -source [get_ports clk] -divide_by 2 [get_ports aclk]

set_clock_uncertainty -setup 27 [get_clocks {clk aclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk aclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk aclk}]
}

# ---------------------------------------------------------------- test
# Scan shift is off in mission mode
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- shared
source [file join $constraints_dir common.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside  [at_mean_arrival aclk]

# ---------------------------------------------------------------- clk: flow stream
set flow_inputs  [get_ports {flow_valid flow_data[*]}]
set flow_outputs [get_ports {flow_ready}]

set_input_delay  {*}$core_outside -max 365 $flow_inputs
set_input_delay  {*}$core_outside -min 0   $flow_inputs
set_output_delay {*}$core_outside -max 455 $flow_outputs
set_output_delay {*}$core_outside -min 0   $flow_outputs

# ---------------------------------------------------------------- clk: refined output
set out_inputs  [get_ports {out_ready}]
set out_outputs [get_ports {out_valid out_data[*]}]

set_input_delay  {*}$core_outside -max 365 $out_inputs
set_input_delay  {*}$core_outside -min 0   $out_inputs
set_output_delay {*}$core_outside -max 455 $out_outputs
set_output_delay {*}$core_outside -min 0   $out_outputs

# ---------------------------------------------------------------- clk: scan chains 0 to 14
# Chain ports keep the stream budgets, so no exception is needed in this mode
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_outside -max 365 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 455 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs

# ---------------------------------------------------------------- aclk: AXI4-Lite
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set_input_delay  {*}$axi_outside -max 820 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 820 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# ---------------------------------------------------------------- aclk: scan chain 15
set axi_scan_inputs  [get_ports {scan_in[15]}]
set axi_scan_outputs [get_ports {scan_out[15]}]

set_input_delay  {*}$axi_outside -max 820 $axi_scan_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_scan_inputs
set_output_delay {*}$axi_outside -max 820 $axi_scan_outputs
set_output_delay {*}$axi_outside -min 0   $axi_scan_outputs

# ---------------------------------------------------------------- resets
# rst_n and aresetn are asynchronous and each enters a two-flop synchronizer,
# so only their delay to the synchronizer is bounded and no removal is checked
set_max_delay 600 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
set_false_path -hold -from [get_ports {rst_n aresetn}]
