# ============================================================================
# ras_lane_ports.sdc
# Lane port budgets, drive, load and derates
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

# The SRAM Liberty limits its inputs to 0.04 ns, which no cell meets. The run
# copy drops that limit and this one takes its place.
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers. The streams get
# the top's budget less 1.0 ns for the top's wiring and buffers, and the
# south-edge ports 6.0 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Edge stream from the north pins (top edge_* 4.0 ns)
set_input_delay  {*}$outside -max 5.0 [get_ports {edge_data[*] edge_valid}]
set_input_delay  {*}$outside -min 0.0 [get_ports {edge_data[*] edge_valid}]
set_output_delay {*}$outside -max 5.0 [get_ports edge_ready]
set_output_delay {*}$outside -min 0.0 [get_ports edge_ready]

# Pixel stream to the north pins (top pix_* 4.5 ns)
set_input_delay  {*}$outside -max 5.5 [get_ports pix_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports pix_ready]
set_output_delay {*}$outside -max 5.5 [get_ports {pix_data[*] pix_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {pix_data[*] pix_valid}]

# Parameters from the top's ctrl_clk registers, over the south channel. The
# control clock is clk divided by two, in phase, so they time as clk paths.
set_input_delay  {*}$outside -max 6.0 [get_ports {par_data[*] par_index[*] par_we par_commit lane_enable}]
set_input_delay  {*}$outside -min 0.0 [get_ports {par_data[*] par_index[*] par_we par_commit lane_enable}]

# Status to the top's register block, over the south channel
set_output_delay {*}$outside -max 6.0 [get_ports {stat_line_done stat_stall}]
set_output_delay {*}$outside -min 0.0 [get_ports {stat_line_done stat_stall}]


# Scan, the same in both modes, over the south channel. scan_en reaches the
# data-path clock gate at the root of the tree, which sees the clock 2.2 to
# 2.4 ns before the registers' and latches' mean arrival at the slow
# corner, so it keeps 5.0 ns.
set_input_delay  {*}$outside -max 6.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -max 5.0 [get_ports scan_en]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_en]
set_output_delay {*}$outside -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous. It clears the lane's synchronizer at once, and the
# registers see its release only from sync_second, so the wire is bounded
# and has no hold check.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
