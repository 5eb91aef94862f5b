# ============================================================================
# route_antennas.tcl
# Antenna repair on the global routes
# ============================================================================

# The stock repair keeps no margin. A 30% margin leaves room for the detailed
# routes, which run longer than their guides. Diodes only: a load gate left
# on a clock net is no clock cell, and a repeater there is outside the tree.
repair_antennas -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
