# ============================================================================
# layout_figures.tcl
# Utilization, clock insertion delay and slack of a routed level
# ============================================================================

# ----------------------------------------------------------------------------
# Layout and libraries
# ----------------------------------------------------------------------------
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
proc um2 {area} {
    expr {$area / double([$::block getDbUnitsPerMicron]) ** 2}
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Area of a union of rectangles {x0 y0 x1 y1}, clipped to the core, by
# coordinate compression
proc union_area {boxes core} {
    lassign $core left bottom right top
    set clipped {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $left)}]
        set y0 [expr {max($y0, $bottom)}]
        set x1 [expr {min($x1, $right)}]
        set y1 [expr {min($y1, $top)}]
        if {$x0 < $x1 && $y0 < $y1} {
            lappend clipped [list $x0 $y0 $x1 $y1]
        }
    }
    set xs {}
    set ys {}
    foreach box $clipped {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [lindex $xs $i]
        set next_x [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [lindex $ys $j]
            set next_y [lindex $ys $j+1]
            foreach box $clipped {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1} {
                    set area [expr {$area + ($next_x - $x) * wide($next_y - $y)}]
                    break
                }
            }
        }
    }
    return $area
}

proc box {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

set core [box [$block getCoreArea]]
set core_area [union_area [list $core] $core]

# Fill and decap cells are left out, taps and antenna diodes counted
set cell_area 0
set macro_boxes {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_boxes [box [$inst getBBox]]
        lappend macros [string map {\\ {}} [$inst getName]]
        continue
    }
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * wide([$master getHeight])}]
}

set blockage_boxes {}
set soft 0
foreach blockage [$block getBlockages] {
    lappend blockage_boxes [box [$blockage getBBox]]
    incr soft [$blockage isSoft]
}
set macro_area [union_area $macro_boxes $core]
set taken_area [union_area [concat $macro_boxes $blockage_boxes] $core]
set free_area [expr {$core_area - $taken_area}]
if {$free_area <= 0} {
    error "no free core area"
}
puts [format "layout utilization %.1f %.1f %.1f %.1f %.1f %.2f" [um2 $core_area] \
    [um2 $macro_area] [um2 [expr {$taken_area - $macro_area}]] [um2 $free_area] \
    [um2 $cell_area] [expr {100.0 * $cell_area / $free_area}]]
puts "layout blockages [llength $blockage_boxes] $soft"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
read_spef $::env(LAYOUT_SPEF)
set_propagated_clock [all_clocks]

proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}
puts "layout setup_wns [ns [sta::worst_slack_cmd max]]"
puts "layout setup_tns [ns [sta::total_negative_slack_cmd max]]"
puts "layout hold_wns [ns [sta::worst_slack_cmd min]]"
puts "layout hold_tns [ns [sta::total_negative_slack_cmd min]]"

# Latches that borrow read a setup slack of 0, so the other endpoints and
# the latches' least margin are given apart
source [file join [file dirname [info script]] .. flow scripts setup_figures.tcl]
lassign [latch_borrowing] latches least
puts "layout latches $latches"
if {$latches} {
    lassign [register_slack [endpoint_slacks]] slack endpoint
    lassign $least name borrowed most
    puts [format "layout register_wns %.3f %s" $slack $endpoint]
    puts [format "layout latch_margin %.3f %.3f %.3f %s" [expr {$most - $borrowed}] $borrowed $most $name]
}

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------
# Latency of a register is midway between its early and late arrival, as
# the port budgets take it, so that the 5% derates cancel.
proc latency {pin edge} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [get_full_name [get_cells -of_objects $pin]]
        set time [latency $pin rise]
        if {$time eq ""} continue
        if {$inst in $macros} {
            puts [format "layout macro %s %s %.4f %.4f" $name [get_full_name $pin] $time \
                [get_property $pin slew_max_rise]]
        } else {
            lappend times $time
        }
    }
    if {![llength $times]} {
        puts "layout registers $name 0"
        continue
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "layout registers %s %d %.4f %.4f %.4f" $name [llength $times] \
        [lindex $times 0] $mean [lindex $times end]]
}

puts "layout done"
