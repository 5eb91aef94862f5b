# Release 1.1 of the top: tone reversal as a functional ECO on the layout
# of release 1.0, with the ECO's lane (integration notes, section 9)
include = ["signoff/ras.limits.toml", "signoff/ras_tone.frozen.toml"]
design  = "build/eco/tone/designs/ras.json"

[files]
synth = "build/flow/ras_tone/synth/ras.v"
def   = "build/flow/ras_tone/results/final.def"
gds   = "build/flow/ras_tone/results/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/ras_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ras_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name   = "ras_lane"
lef    = "build/flow/ras_lane_tone/results/ras_lane.lef"
gds    = "build/flow/ras_lane_tone/results/final.gds"
lib    = { slow = "build/flow/ras_lane_tone/results/ras_lane_slow.lib", fast = "build/flow/ras_lane_tone/results/ras_lane_fast.lib", typical = "build/flow/ras_lane_tone/results/ras_lane_typical.lib" }
report = "build/signoff/ras_lane_tone/report.json"

# Scan ports and the shift mode's budgets; the functional budgets are the
# specification's, in the included limits
# scan_en reaches every lane and control register through its own tree;
# the first entry that matches a port binds
[[timing.port]]
name      = "scan_en"
modes     = ["func", "shift"]
input_ns  = [0.0, 3.5]

[[timing.port]]
name      = "scan_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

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

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "every response is OKAY, and no register has these read-data bits set (interface, section 3.1; the ID's upper half is 0x5241)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "address bits 1:0 are ignored, and no register holds write-data bits above 17 (interface, section 3.1)"

[[crossing]]
scheme = "reset"
from   = ["ctrl_rst_n"]
modes  = ["func"]
reason = "the asynchronous control reset, released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_seen.sync_first", "u_core_reset_seen.sync_second"]
modes  = ["func"]
reason = "the core reset brought into the control domain through a two-stage synchronizer, which tells the register block that the lanes were reset"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["g_lane[*].u_lane.rst_n"]
modes  = ["func"]
reason = "each lane releases the raw core reset through its own two-stage synchronizer, judged at the lane level"

# The ECO keeps every cell of the release in place, and its counts of
# added, removed and resized cells and of nets routed again are recorded
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
