# ============================================================================
# write_sdc.tcl
# Constraints of one mode and corner, resolved
# ============================================================================

# The level's SDC counts its port budgets from the mean clock arrival, which
# it measures on the layout. Written out after that, the constraints hold
# plain numbers and reference pins, and read without the measuring procs.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(RESOLVED_SDC)
