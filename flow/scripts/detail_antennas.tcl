# ============================================================================
# detail_antennas.tcl
# Antenna repair after detailed routing, by diodes only
# ============================================================================

# The router's own cure puts load gates on nets where many diodes would be
# needed, and one landed on the lane's clock root in every run, where it is
# no clock cell. The route therefore cures by bridges alone
# (DETAILED_ROUTE_ARGS), the flow's repair after it is off
# (SKIP_ANTENNA_REPAIR_POST_DRT), and what is left gets diodes here.
for {set round 0} {$round < 3} {incr round} {
    if {![check_antennas]} break
    repair_antennas -diode_only
    detailed_route {*}$::all_args
}
