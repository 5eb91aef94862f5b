# ============================================================================
# ras_ports.sdc
# Top port budgets, drive, load and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
# Timing views are written without the drivers, since write_timing_model
# would count the clock port's driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set control [at_mean_arrival ctrl_clk]

# Every clk register sits inside a lane, which the top sees only through its
# view, so the clk ports count from the control registers' mean arrival. The
# top's tree delays ctrl_clk until those registers see the lanes' registers'
# mean arrival, in shift too, where the tester drives ctrl_clk in phase with
# clk. Before the tree both are 0. With several corners loaded, the late
# budgets take the slow corner's mean and the early ones the fast one's.
# A session that times each corner in a mode of its own names the mode's
# corner in ::port_scene before reading this file, since one number for
# both corners put the hold checks at ss 3.7 ns short of sign-off's.
proc control_mean {corner} {
    if {[info exists ::port_scene]} {
        return [mean_clock_arrival ctrl_clk $::port_scene]
    }
    if {[catch {mean_clock_arrival ctrl_clk} mean]} {
        set mean [mean_clock_arrival ctrl_clk $corner]
    }
    return $mean
}
set late  [control_mean slow]
set early [control_mean fast]
set core  [list -clock clk]

# Edge streams from the spine
set_input_delay  {*}$core -max [expr {4.0 + $late}] [get_ports {edge_data[*] edge_valid[*]}]
set_input_delay  {*}$core -min [expr {0.0 + $early}] [get_ports {edge_data[*] edge_valid[*]}]
set_output_delay {*}$core -max [expr {4.0 - $late}] [get_ports {edge_ready[*]}]
set_output_delay {*}$core -min [expr {0.0 - $early}] [get_ports {edge_ready[*]}]

# Pixel streams to the spine
set_input_delay  {*}$core -max [expr {4.5 + $late}] [get_ports {pix_ready[*]}]
set_input_delay  {*}$core -min [expr {0.0 + $early}] [get_ports {pix_ready[*]}]
set_output_delay {*}$core -max [expr {4.5 - $late}] [get_ports {pix_data[*] pix_valid[*]}]
set_output_delay {*}$core -min [expr {0.0 - $early}] [get_ports {pix_data[*] pix_valid[*]}]

# AXI4-Lite register port
set axi_inputs  [get_ports -filter "direction == input"  {s_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_*}]
set_input_delay  {*}$control -max 10.0 $axi_inputs
set_input_delay  {*}$control -min 0.0  $axi_inputs
set_output_delay {*}$control -max 10.0 $axi_outputs
set_output_delay {*}$control -min 0.0  $axi_outputs

# Scan. Chains 2k and 2k+1 are lane k's, on clk; the last chain is the
# control domain's, on ctrl_clk. A lane chain runs up to 3.3 mm of the south
# channel between the west pins and its lane's south pins, about 1.6 ns at
# the slow corner, so the die keeps 4.0 ns of the lanes' 6.0 ns.
set last [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set lane_chains {}
for {set chain 0} {$chain < $last} {incr chain} {
    lappend lane_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max [expr {4.0 + $late}] [get_ports -filter "direction == input" $lane_chains]
set_input_delay  {*}$core -min [expr {0.0 + $early}] [get_ports -filter "direction == input" $lane_chains]

# scan_en fans out to every lane and every control register through a tree
# of about 1.4 ns at the slow corner, and the lanes take it at 5.0 ns, so it
# keeps 3.5 ns outside
set_input_delay  {*}$core -max [expr {3.5 + $late}] [get_ports scan_en]
set_input_delay  {*}$core -min [expr {0.0 + $early}] [get_ports scan_en]
set_output_delay {*}$core -max [expr {4.0 - $late}] [get_ports -filter "direction == output" $lane_chains]
set_output_delay {*}$core -min [expr {0.0 - $early}] [get_ports -filter "direction == output" $lane_chains]
set_input_delay  {*}$control -max 5.0 [get_ports "scan_in\[$last\]"]
set_input_delay  {*}$control -min 0.0 [get_ports "scan_in\[$last\]"]
set_output_delay {*}$control -max 5.0 [get_ports "scan_out\[$last\]"]
set_output_delay {*}$control -min 0.0 [get_ports "scan_out\[$last\]"]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and ctrl_rst_n are asynchronous. They clear the synchronizers (the
# lanes' own among them) at once, and registers see their release only from
# a sync_second, so the wires are bounded and have no hold check. rst_n runs
# the south channel to every lane, so its bound is the lanes' 4.0 ns and
# 2.5 ns for the channel. ctrl_rst_n stays in the west strip.
set_max_delay 6.5 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]

# Where the lanes are hardened, their views time rst_n as a setup arc with
# slack to spare, so the channel's 2.5 ns is bounded at the lanes' pins to
# keep the wire buffered. Read flat, the 6.5 ns above covers the whole path.
set lane_reset_pins [get_pins -quiet {g_lane[*].u_lane/rst_n}]
if {[llength $lane_reset_pins] && ![get_property [lindex $lane_reset_pins 0] is_hierarchical]} {
    set_max_delay 2.5 -ignore_clock_latency -from [get_ports rst_n] -to $lane_reset_pins
}
