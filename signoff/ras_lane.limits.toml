# ras_lane: one rasterizer lane with its two table SRAMs, hardened once and placed LANES times

kind = "block"
kit  = "sky130hd"

# the lane's planned size with its smoothed-edge store, about 30,000 to
# 33,000 cells; synthesis may come to 1.5 times this before the check fails
cells = 35000

[limits]
# the lane's share of the 3% static drop; the top takes the other 1.0%
ir_drop_pct = 2.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# core clock, functional
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift at 25 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# one line every 512 cycles on the sustained workload
[[goal]]
figure = "bench_line_cycles"
max    = 512
