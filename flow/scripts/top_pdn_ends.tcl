# ============================================================================
# top_pdn_ends.tcl
# Join the top's met5 straps across the lanes
# ============================================================================

# The grid builder stops a strap 3.2 um short of a block, but the lanes'
# supply pins are met5 straps that end at the lanes' own edges. Where a top
# strap on the west and one on the east face such a pin, one strap of the
# top joins them over all lanes, on the lanes' own pin shapes. Each lane then
# hangs on the top's wiring, and not only on the pins of its neighbours.
set block [ord::get_db_block]
set met5  [[ord::get_db_tech] findLayer met5]

set west ""
set east ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ras_lane"} continue
    set box [$inst getBBox]
    if {$west eq "" || [$box xMin] < $west} { set west [$box xMin] }
    if {$east eq "" || [$box xMax] > $east} { set east [$box xMax] }
    set lane $inst
}

set pins {}
set lane_y [[$lane getBBox] yMin]
foreach net {VGND VPWR} {
    foreach mpin [[[$lane getMaster] findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $met5 || [$box xMin] != 0} continue
            lappend pins [list $net [expr {$lane_y + [$box yMin]}] [expr {$lane_y + [$box yMax]}]]
        }
    }
}

set pins [lsort -unique $pins]

set gap [ord::microns_to_dbu 5.0]
set joined 0
foreach pin $pins {
    lassign $pin net y_min y_max
    set from ""
    set to ""
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} continue
            if {[$box yMin] != $y_min || [$box yMax] != $y_max} continue
            if {[$box xMax] <= $west && $west - [$box xMax] < $gap} { set from [$box xMax] }
            if {[$box xMin] >= $east && [$box xMin] - $east < $gap} { set to [$box xMin] }
        }
    }
    if {$from eq "" || $to eq ""} {
        puts "No top strap on both sides of the $net lane strap at [ord::dbu_to_microns $y_min] um"
        continue
    }
    odb::dbSBox_create $swire $met5 $from $y_min $to $y_max STRIPE
    incr joined
}
if {$joined != [llength $pins]} {
    error "only $joined of [llength $pins] lane straps joined; a top strap is missing at a lane edge"
}
puts "Joined $joined lane straps to the top's straps on both sides"
