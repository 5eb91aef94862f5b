include = "signoff/ras_lane.limits.toml"
design  = "designs/ras_lane.json"

# Each gate-level run of the lane's synthesized netlist, with its 10,240
# store latch cells, took 380 to 1,151 s in R138, against a
# tool time-out of 20 minutes a run; the runs themselves are unchanged.
patience = 2

[files]
synth = "build/flow/ras_lane/results/1_synth.v"
def   = "build/flow/ras_lane/results/final.def"
gds   = "build/flow/ras_lane/results/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ras_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ras_lane_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Lane port budgets, derived from the top's in the specification (section 11)
[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name      = "edge_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "pix_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name     = "par_*"
modes    = ["func", "shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name     = "lane_enable"
modes    = ["func", "shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name      = "stat_*"
modes     = ["func", "shift"]
output_ns = [0.0, 6.0]

# scan_en reaches the data-path clock gate at the root of the lane's tree;
# the first entry that matches a port binds
[[timing.port]]
name      = "scan_en"
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[allow]]
what   = "latch"
names  = ["u_store.*.u_word.held*"]
reason = "the smoothed-edge store is a latch array of 512 entries of 20 bits, each entry behind its own clock gate (specification, section 7)"

[[allow]]
what   = "unread_input"
names  = ["edge_data[21]", "edge_data[22]", "edge_data[23]", "edge_data[24]", "edge_data[25]", "edge_data[26]", "edge_data[27]", "edge_data[28]", "edge_data[29]", "edge_data[30]", "edge_data[31]"]
reason = "bits 31:21 of an edge record are reserved and ignored (specification, section 2.1)"

[[timing.macro_pin]]
name   = ["u_aet.u_ram.u_sram_low/addr0*", "u_aet.u_ram.u_sram_low/addr1*", "u_aet.u_ram.u_sram_high/addr0*", "u_aet.u_ram.u_sram_high/addr1*"]
reason = "the SRAM's typical view limits its address pins to a 0.04 ns slew that no cell of the kit meets; the constraints' limit of 1.0 ns holds there"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the asynchronous core reset, released through the lane's two-stage synchronizer"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched in the layout, and the RTL ties the scan outputs low"
