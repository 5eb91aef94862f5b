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

# Every clk register sits inside a lane, so the clk ports count from the
# lanes' registers' mean arrival: each lane clock pin's arrival and the
# lane's mean insertion at that pin's slew, from the table that the lane's
# view writing records beside each corner's view. Sign-off's own reference
# for these ports is the control registers' mean, the only registers that
# it sees, so each budget also holds against that one where it is the
# stricter. Before the tree both are 0. With several corners loaded, the
# late budgets take the slow corner's means and the early ones the fast
# one's. A session that times each corner in a mode of its own names the
# mode's corner in ::port_scene before reading this file, since one number
# for both corners put the hold checks at ss 3.7 ns short of sign-off's.
proc register_mean {clock corner} {
    if {[info exists ::port_scene]} {
        return [mean_clock_arrival $clock $::port_scene]
    }
    if {[catch {mean_clock_arrival $clock} mean]} {
        set mean [mean_clock_arrival $clock $corner]
    }
    return $mean
}

proc lane_insertion {arrival_file slew} {
    set file [open $arrival_file]
    set rows [lmap line [split [string trim [read $file]] \n] { string trim $line }]
    close $file
    if {[llength $rows] == 1} {
        return [lindex $rows 0 1]
    }

    # The segment that holds the slew, or the first or last one beyond the
    # table, such as before the tree
    set segment 0
    while {$segment < [llength $rows] - 2 && $slew > [lindex $rows $segment+1 0]} {
        incr segment
    }
    lassign [lindex $rows $segment] low_slew low_mean
    lassign [lindex $rows $segment+1] high_slew high_mean
    expr {$low_mean + ($high_mean - $low_mean) * ($slew - $low_slew) / ($high_slew - $low_slew)}
}

proc lane_mean {corner} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return 0.0
    }
    set_propagated_clock [all_clocks]
    # Scenes come as objects in some sessions and as names in others
    set scenes [lmap scene [sta::scenes] { expr {[llength [info commands $scene]] ? [$scene name] : $scene} }]
    if {[info exists ::port_scene]} {
        set scene $::port_scene
    } elseif {[llength $scenes] == 1} {
        set scene [lindex $scenes 0]
    } else {
        set scene $corner
    }
    # Read flat, the lanes' registers are the session's own
    set libraries [get_libs -quiet ras_lane_*]
    if {![llength $libraries]} {
        return [register_mean clk $corner]
    }
    if {[llength $libraries] > 1} {
        regsub {_only$} $scene {} view_corner
        set libraries [get_libs -quiet ras_lane_$view_corner]
    }
    if {[llength $libraries] != 1} {
        error "lane_mean: no single lane view for $scene"
    }
    regsub {\.lib$} [get_property [lindex $libraries 0] filename] .arrival arrival_file

    # One scene gives its arrivals as properties. With several, the report
    # names the scene, since the properties span them all.
    set times {}
    foreach cell [get_cells -filter "ref_name == ras_lane" *] {
        set pin [get_pins [get_full_name $cell]/clk]
        if {[llength $scenes] == 1} {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
        } else {
            with_output_to_variable report { report_arrival -scene $scene -digits 6 $pin }
            regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late
        }
        if {![info exists late] || ![string is double -strict $early] || ![string is double -strict $late]} {
            error "lane_mean: no rising clk arrival at [get_full_name $pin] in $scene"
        }
        set slew [get_property $pin slew_max_rise]
        lappend times [expr {($early + $late) / 2 + [lane_insertion $arrival_file $slew]}]
        unset early late
    }
    if {![llength $times]} {
        error "lane_mean: no lane clock pin"
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set input_late   [expr {max([lane_mean slow], [register_mean ctrl_clk slow])}]
set input_early  [expr {min([lane_mean fast], [register_mean ctrl_clk fast])}]
set output_late  [expr {min([lane_mean slow], [register_mean ctrl_clk slow])}]
set output_early [expr {max([lane_mean fast], [register_mean ctrl_clk fast])}]
set core  [list -clock clk]

# Edge streams from the spine
set_input_delay  {*}$core -max [expr {4.0 + $input_late}] [get_ports {edge_data[*] edge_valid[*]}]
set_input_delay  {*}$core -min [expr {0.0 + $input_early}] [get_ports {edge_data[*] edge_valid[*]}]
set_output_delay {*}$core -max [expr {4.0 - $output_late}] [get_ports {edge_ready[*]}]
set_output_delay {*}$core -min [expr {0.0 - $output_early}] [get_ports {edge_ready[*]}]

# Pixel streams to the spine
set_input_delay  {*}$core -max [expr {4.5 + $input_late}] [get_ports {pix_ready[*]}]
set_input_delay  {*}$core -min [expr {0.0 + $input_early}] [get_ports {pix_ready[*]}]
set_output_delay {*}$core -max [expr {4.5 - $output_late}] [get_ports {pix_data[*] pix_valid[*]}]
set_output_delay {*}$core -min [expr {0.0 - $output_early}] [get_ports {pix_data[*] pix_valid[*]}]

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
set_input_delay  {*}$core -max [expr {4.0 + $input_late}] [get_ports -filter "direction == input" $lane_chains]
set_input_delay  {*}$core -min [expr {0.0 + $input_early}] [get_ports -filter "direction == input" $lane_chains]

# scan_en fans out to every lane and every control register through a tree
# of about 1.4 ns at the slow corner, and the lanes take it at 5.0 ns, so it
# keeps 3.5 ns outside
set_input_delay  {*}$core -max [expr {3.5 + $input_late}] [get_ports scan_en]
set_input_delay  {*}$core -min [expr {0.0 + $input_early}] [get_ports scan_en]
set_output_delay {*}$core -max [expr {4.0 - $output_late}] [get_ports -filter "direction == output" $lane_chains]
set_output_delay {*}$core -min [expr {0.0 - $output_early}] [get_ports -filter "direction == output" $lane_chains]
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
