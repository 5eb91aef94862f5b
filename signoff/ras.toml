include = "signoff/ras.limits.toml"
design  = "designs/ras.json"

[files]
synth = "build/flow/ras/results/1_synth.v"
def   = "build/flow/ras/results/final.def"
gds   = "build/flow/ras/results/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ras_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ras_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "ras_lane"
lef  = "build/flow/ras_lane/results/ras_lane.lef"
gds  = "build/flow/ras_lane/results/final.gds"
lib  = { slow = "build/flow/ras_lane/results/ras_lane_slow.lib", fast = "build/flow/ras_lane/results/ras_lane_fast.lib", typical = "build/flow/ras_lane/results/ras_lane_typical.lib" }

# Scan ports and the shift mode's budgets; the functional budgets are the
# specification's, in the included limits
[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "edge_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "pix_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties the scan outputs low"
