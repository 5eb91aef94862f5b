# ============================================================================
# place_repair.tcl
# Setup repair after placement sizing
# ============================================================================

# The stock flow repairs setup only after the clock tree. Repairing once here
# keeps the placed level near its clock, so that its timing views and the
# top's budgets rest on a layout that meets it.
estimate_parasitics -placement
repair_timing_helper -setup
