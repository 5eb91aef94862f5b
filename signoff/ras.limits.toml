# ras: the rasterizer top, LANES hardened lanes with the register block and the pin plan

kind = "block"
kit  = "sky130hd"

# twice the top's own estimate of 4,000 cells, lanes excluded
cells = 8000

[limits]
# the top's share of the 3% static drop; each lane takes the other 2.0%
ir_drop_pct = 1.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# core clock, functional
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

# control clock, the core clock divided by two
[[timing.clock]]
name           = "ctrl_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 25 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# edge streams
[[timing.port]]
name      = "edge_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# pixel streams
[[timing.port]]
name      = "pix_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# AXI4-Lite register port, on the control clock
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every port, clocks included
[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# one line every 512 cycles on every lane in the sustained workload
[[goal]]
figure = "bench_line_cycles"
max    = 512

# outline from the starting utilization of 55% of each lane's free core:
# about 0.45 mm2 of cells a lane with its smoothed-edge store gives lanes of
# about 800 x 1,800 um, and five of them with the top's strips a die of
# about 4,150 x 1,900 um
[[goal]]
figure = "die_area_um2"
max    = 7900000
