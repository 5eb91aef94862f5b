# ============================================================================
# route_antennas.tcl
# Antenna repair on the global routes
# ============================================================================

# The stock repair keeps no margin. A 30% margin leaves room for the detailed
# routes, which run longer than their guides.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
