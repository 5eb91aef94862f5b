# ============================================================================
# lane_regions.tcl
# Placement regions of the lane's units
# ============================================================================

# Each unit is found by its instance name prefix. A gate without a name of
# its own joins a region only when every load of its output is in that
# region, the matcher's when its loads are in the matcher and the aet
# column alone, and the store's when they are in the store and its port
# alone; other gates that feed several regions stay free, so that the
# placer puts them between their loads. A majority rule had put gates on the path from
# pix_ready to the renderer with the lane control at the far south end.
# Free gates, and the clock and repair buffers that come later, stand in a
# lattice of channels that cuts every region from its south-west corner (10
# sites wide every 217 sites, 2 rows high every 36 rows) and in two rows
# along the north and south edges, beside the pins.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [ord::microns_to_dbu 0.46]
set row   [ord::microns_to_dbu 2.72]
set halo  [ord::microns_to_dbu 5.0]

# Instance name patterns and their regions, tried in this order. The read
# capture registers of u_aet stand against the SRAMs; its prefetch FIFO,
# pointers and addresses go with the matcher, which reads the FIFO's 256
# bits through a multiplexer every cycle. Against the SRAMs, the FIFO sent
# 230 nets up through the west strip's north end, where global routing
# overflowed. The lane control joins the band, beside the filter and the
# matcher that take its parameters: at the south pins, its 90 parameter
# wires ran the lane's height. The reset synchronizer and the core clock
# gate stay free.
set patterns {
    u_aet.capture_data* aet
    u_aet.*             matcher
    u_matcher.*         matcher
    u_edge_port.*       band
    u_intake.*          band
    u_filter.*          band
    u_renderer.*        band
    u_pix_port.*        band
    u_ctrl.*            band
    u_store.*           store
}

# ----------------------------------------------------------------------------
# Units of the cells
# ----------------------------------------------------------------------------
# The SRAMs and the east strip's registers settle their drivers with their
# region but join no group here. A stream output settles its driver with the
# band, and any other port leaves its driver free.
set settled {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {pattern region} $patterns {
        if {[string match $pattern $name]} {
            set owner($inst) $region
            lappend settled $inst
            break
        }
    }
}

proc settle {regions} {
    set regions [lsort -unique $regions]
    if {[llength $regions] == 1} { return $regions }
    if {$regions eq {aet matcher}} { return matcher }
    if {$regions eq {port store}} { return store }
    return ""
}

# Loads not yet settled, for every gate without a unit of its own
foreach inst [$block getInsts] {
    if {[info exists owner($inst)]} continue
    set open 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { incr open }
        }
        foreach bterm [$net getBTerms] {
            switch -glob [$bterm getName] {
                edge_* - pix_* { lappend seen($inst) band }
                default { lappend seen($inst) "" }
            }
        }
    }
    if {$open > 0} {
        set pending($inst) $open
    } elseif {[info exists seen($inst)]} {
        set owner($inst) [settle $seen($inst)]
        lappend settled $inst
    }
}

# Back through the input cones; a gate settles once all its loads have
while {[llength $settled]} {
    set next {}
    foreach inst $settled {
        set region $owner($inst)
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {![info exists pending($source)]} continue
                lappend seen($source) $region
                if {[incr pending($source) -1] == 0} {
                    set owner($source) [settle $seen($source)]
                    unset pending($source)
                    lappend next $source
                }
            }
        }
    }
    set settled $next
}

# ----------------------------------------------------------------------------
# Region outlines
# ----------------------------------------------------------------------------
# The band spans the lane's north end. Below it, over the SRAM column, the
# matcher stands between the intake, the read capture and the way east to
# the write registers. The read capture registers take a column against
# each SRAM's read data (dout1), 20 um beyond its pins at both ends, and the
# store the rest of the west strip up to the band.
set sram_west ""
set sram_top  ""
set faces {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    set box [$inst getBBox]
    if {$sram_west eq "" || [$box xMin] < $sram_west} { set sram_west [$box xMin] }
    if {$sram_top eq "" || [$box yMax] > $sram_top} { set sram_top [$box yMax] }
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        if {$low eq "" || [$pin yMin] < $low} { set low [$pin yMin] }
        if {$high eq "" || [$pin yMax] > $high} { set high [$pin yMax] }
    }
    lappend faces [list $low $high]
}

proc snap {value step origin} {
    return [expr {$origin + round(double($value - $origin) / $step) * $step}]
}

set x0 [$core xMin]
set y0 [$core yMin]
set x1 [$core xMax]
set y1 [$core yMax]
set face_east    [expr {$sram_west - $halo}]
set face_west    [snap [expr {$face_east - [ord::microns_to_dbu $::env(LANE_FACE_COLUMN)]}] $site $x0]
set band_south   [snap [expr {$y1 - [ord::microns_to_dbu $::env(LANE_BAND)]}] $row $y0]
set column_top   [expr {$sram_top + $halo}]
set reach        [ord::microns_to_dbu 20.0]
set north        [expr {$y1 - 2 * $row}]
set south        [expr {$y0 + 2 * $row}]

set columns {}
foreach face [lsort -integer -index 0 $faces] {
    lassign $face low high
    lappend columns [list [snap [expr {$low - $reach}] $row $y0] [snap [expr {$high + $reach}] $row $y0]]
}
set aet {}
set store [list [list $x0 $south $face_west $band_south]]
set bottom $south
foreach column $columns {
    lassign $column low high
    lappend aet [list $face_west $low $face_east $high]
    lappend store [list $face_west $bottom $face_east $low]
    set bottom $high
}
lappend store [list $face_west $bottom $face_east $column_top]

set outlines [dict create \
    band    [list [list $x0 $band_south $x1 $north]] \
    matcher [list [list $face_west $column_top $x1 $band_south]] \
    aet     $aet \
    store   $store]

# ----------------------------------------------------------------------------
# Channel lattice
# ----------------------------------------------------------------------------
# Pieces of the span from low to high between channels at every multiple
# of pitch from low
proc pieces {low high pitch channel} {
    set result {}
    for {set start $low} {$start < $high} {incr start $pitch} {
        set stop [expr {min($high, $start + $pitch - $channel)}]
        if {$stop - $start >= [ord::microns_to_dbu 10.0]} {
            lappend result [list $start $stop]
        }
    }
    return $result
}

set channel_x [expr {10 * $site}]
set channel_y [expr {2 * $row}]
set pitch_x   [expr {217 * $site}]
set pitch_y   [expr {36 * $row}]

# ----------------------------------------------------------------------------
# Regions and groups
# ----------------------------------------------------------------------------
dict for {name outline_list} $outlines {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    set area 0.0
    foreach outline $outline_list {
        lassign $outline left bottom right top
        foreach span_x [pieces $left $right $pitch_x $channel_x] {
            foreach span_y [pieces $bottom $top $pitch_y $channel_y] {
                lassign $span_x box_left box_right
                lassign $span_y box_bottom box_top
                odb::dbBox_create $region $box_left $box_bottom $box_right $box_top
                set area [expr {$area + double($box_right - $box_left) * ($box_top - $box_bottom)}]
            }
        }
    }

    set group [odb::dbGroup_create $region $name]
    set members 0
    set cells 0.0
    foreach inst [array names owner] {
        if {$owner($inst) ne $name} continue
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        $group addInst $inst
        set master [$inst getMaster]
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        incr members
    }
    puts [format "Region %s: %d cells, %.0f um2 in %.0f um2 (%.1f%%)" $name $members \
        [expr {$cells / 1e6}] [expr {$area / 1e6}] [expr {100.0 * $cells / $area}]]
}
