# ============================================================================
# ras_lane_shift.sdc
# Lane constraints, scan shift at 25 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: the tester holds test_mode high, which bypasses the reset
# synchronizers and enables the clock gates
set_case_analysis 1 [get_ports test_mode]

# The tester holds scan_en high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# The tester holds the resets inactive while it shifts, since through the
# bypassed synchronizers they would clear the chains
set_case_analysis 1 [get_ports rst_n]

source constraints/ras_lane_ports.sdc
