# ============================================================================
# post_cts.tcl
# Port budgets on the built tree, then timing repair
# ============================================================================

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the level's SDC is read again here. The flow has
# unset SDC_FILE by now; LEVEL_SDC names the same file.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
