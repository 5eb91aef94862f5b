# ============================================================================
# lane_route.tcl
# Global-route capacity of the lane's east strip
# ============================================================================

# The SRAMs block met1 to met4 over nearly all of the column, so every wire
# to the write registers runs in the 45 um east strip, about 150 of them
# beside the upper SRAM. With the platform's 20% cut the global router found
# too few tracks there and sent nets 1,500 to 2,000 um round through the west
# strip and the channel, which the detailed router then routed straight
# down the strip. The vertical layers therefore keep their whole capacity
# east of the column and the platform's cut everywhere else.
set platform_cut 0.2

set block [ord::get_db_block]
set column_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
    }
}
if {$column_east == 0} {
    error "lane_route.tcl: no SRAM column in [$block getName]"
}

set die [$block getDieArea]
set west_part [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns $column_east] [ord::dbu_to_microns [$die yMax]]]
foreach layer {met2 met4} {
    set_global_routing_layer_adjustment $layer 0
    set_global_routing_region_adjustment $west_part -layer $layer -adjustment $platform_cut
}
