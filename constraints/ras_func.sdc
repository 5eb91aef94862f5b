# ============================================================================
# ras_func.sdc
# Top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 10.0 [get_ports clk]

# ctrl_clk is clk divided by two outside the block, in phase with it, so
# every transfer between the domains is a timed single-cycle path
create_generated_clock -name ctrl_clk -divide_by 2 -source [get_ports clk] [get_ports ctrl_clk]

set_clock_uncertainty -setup 0.30 [get_clocks {clk ctrl_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk ctrl_clk}]

# The two clock ports may be up to 0.25 ns apart in either direction
# (specification, section 8.1), so transfers between the domains carry the
# offset on top of the uncertainty
set_clock_uncertainty -setup 0.55 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 0.55 -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  0.30 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold  0.30 -from [get_clocks ctrl_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan and the reset bypass are off. scan_en stays free, so
# that the layout also repairs the shift paths.
set_case_analysis 0 [get_ports test_mode]

source constraints/ras_ports.sdc
