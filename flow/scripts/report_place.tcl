# ============================================================================
# report_place.tcl
# Slow-corner slack, cell counts and utilization
# ============================================================================

# One corner in the session, so that the slacks are the slow corner's
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Utilization is standard cells, taps included, over the core less macros
set block [ord::get_db_block]
set cells 0
set flops 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {__s?e?df} [$master getName]]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

puts "summary cells        $cells"
puts "summary flip_flops   $flops"
puts "summary macros       $macros"
puts "summary cell_area    [format %.0f $cell_area]"
puts "summary utilization  [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]"
puts "summary wns_slow     [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "summary tns_slow     [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"

# Latches that borrow read a setup slack of 0, so the other endpoints and
# the latches' least margin are given apart
source [file join [file dirname [info script]] setup_figures.tcl]
lassign [latch_borrowing] latches least
puts "summary latches_slow      $latches"
if {$latches} {
    lassign [register_slack [endpoint_slacks]] slack
    lassign $least name borrowed most
    puts "summary register_wns_slow [format %.3f $slack]"
    puts "summary latch_margin_slow [format %.3f [expr {$most - $borrowed}]]"
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3
