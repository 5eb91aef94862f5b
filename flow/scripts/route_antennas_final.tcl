# ============================================================================
# route_antennas_final.tcl
# Antenna repair on the detailed routes
# ============================================================================

# The stock step repairs with load gates and repeaters as well, and puts them
# on clock nets too. Diodes alone keep the trees to clock cells.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas -diode_only
    detailed_route {*}$::all_args
    incr rounds
}
