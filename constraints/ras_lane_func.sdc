# ============================================================================
# ras_lane_func.sdc
# Lane constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan and the reset bypass are off. scan_en stays free, so
# that the layout also repairs the shift paths.
set_case_analysis 0 [get_ports test_mode]

source constraints/ras_lane_ports.sdc
