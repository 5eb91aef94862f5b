# ============================================================================
# report_timing.tcl
# Setup and hold slack of a saved stage, one corner
# ============================================================================

# One corner in the session, as sign-off times them. The SDC is read with the
# tree built, so that the port budgets count from the mean clock arrival.
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

switch $::env(STAGE_PARASITICS) {
    extract { read_spef $::env(STAGE_SPEF) }
    global  { estimate_parasitics -global_routing }
    default { estimate_parasitics -placement }
}

# The budgets count from clock arrivals, so the SDC follows the parasitics
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set corner $::env(REPORT_CORNER)
puts "summary wns_$corner      [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "summary tns_$corner      [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts "summary hold_wns_$corner [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "summary hold_tns_$corner [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"

# A latch that borrows reads a setup slack of 0, so a level with latches
# also gives the worst slack of its other endpoints and the latches' least
# margin, the most that a latch may borrow less what it borrows
source [file join [file dirname [info script]] setup_figures.tcl]
lassign [latch_borrowing] latches least
puts "summary latches_$corner      $latches"
if {$latches} {
    lassign [register_slack [endpoint_slacks]] slack
    lassign $least name borrowed most
    puts "summary register_wns_$corner [format %.3f $slack]"
    puts "summary latch_margin_$corner [format %.3f [expr {$most - $borrowed}]]"
}
report_clock_skew
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
