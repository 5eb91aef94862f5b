# ============================================================================
# ras_shift.sdc
# Top constraints, scan shift at 25 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]

# In shift one tester source drives both clock ports, so ctrl_clk is clk
# divided by one on its own port. The ports' offset is in the uncertainty
# below.
create_generated_clock -name ctrl_clk -divide_by 1 -source [get_ports clk] [get_ports ctrl_clk]

set_clock_uncertainty -setup 0.30 [get_clocks {clk ctrl_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk ctrl_clk}]

# Offset of up to 0.25 ns between the clock ports, either way
set_clock_uncertainty -setup 0.55 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -setup 0.55 -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_clock_uncertainty -hold  0.30 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold  0.30 -from [get_clocks ctrl_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: the tester holds test_mode high, which bypasses the reset
# synchronizers and enables the clock gates
set_case_analysis 1 [get_ports test_mode]

# The tester holds scan_en high for the whole shift. It is left free here,
# so that the mode times the shift paths and the capture paths alike at the
# shift clock. Every clk register of the die is inside a lane, so the top's
# own registers on paths from the clk ports are the control registers that
# scan_en reaches. Held by case analysis, scan_en left none, and the
# constraint check of sign-off read the edge and pixel ports' budgets
# against a mean clock arrival of 0, not the mean that they are
# written against (record R83 to R88).

# The tester holds the resets inactive while it shifts, since through the
# bypassed synchronizers they would clear the chains
set_case_analysis 1 [get_ports {rst_n ctrl_rst_n}]

source constraints/ras_ports.sdc
