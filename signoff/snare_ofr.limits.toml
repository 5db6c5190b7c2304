# ------------------------------------------------------------------
# snare_ofr.limits.toml
# Sign-off limits of the Snare-OFR specification
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# ceiling at twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# IR analysis counts each 256x128 at 3 mW and each other macro at 1.5 mW
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x34 = 1.5
macro_mw.fakeram7_256x32 = 1.5

# ---------------------------------------------------------------- clocks
# func: core clock 1.1 GHz, AXI4-Lite clock 550 MHz (core clock divided by 2)
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 1.818
uncertainty_ns = [0.008, 0.027]

# shift: scan shift at 100 MHz on both clock ports
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------- ports
# AXI4-Lite: 820 ps of the 1,818 ps period, both ways
[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.820]
output_ns = [0.0, 0.820]

# flow stream and refined output on the core clock
[[timing.port]]
name      = ["flow_*", "out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.455]

# ---------------------------------------------------------------- goals
# sustained throughput that the camera pipe needs: one vector per 8.3 cycles
[[goal]]
figure = "bench_cycles_per_vector"
max    = 8.3

# outline of the frozen netlist at 46% starting utilization (238.6 x 159.0 um)
[[goal]]
figure = "die_area_um2"
max    = 37950
