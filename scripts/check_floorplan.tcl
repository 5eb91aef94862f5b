# ============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan plan
# ============================================================================
# Environment: LEVEL (ras_lane or ras), DEF, LEFS, CONFIG (the level's
# config.mk), LANES, and at the top LANE_DEF, whose check ran first.
# FIGURES, where given, is the folder for the lane's utilization figures in
# place of the DEF's own. ECO_EDITS, where given, is the edit report of a
# functional ECO, whose added cells are then reported by region.
# Prints one line a check and exits 1 on any failure.

set failures 0
proc result {name ok text} {
    global failures
    if {$ok} {
        puts "pass  $name: $text"
    } else {
        puts "FAIL  $name: $text"
        incr failures
    }
}

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set level $::env(LEVEL)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set config [read [open $::env(CONFIG)]]
set top_layer ""
regexp -line {^export\s+MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> top_layer
result routing_layers [expr {$top_layer eq "met4"}] "MAX_ROUTING_LAYER is '$top_layer', met4 wanted"

set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach layer_name [list met5] {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
                incr high_wires
                break
            }
        }
    }
}
result signal_layers [expr {$high_wires == 0}] "$high_wires signal nets with wires on met5"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= [$die yMax] - 2000} { return north }
    if {$y <= [$die yMin] + 2000} { return south }
    if {$x <= [$die xMin] + 2000} { return west }
    if {$x >= [$die xMax] - 2000} { return east }
    return inside
}

proc pin_x {bterm} {
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc bits {name count {from 0}} {
    set names {}
    for {set i $from} {$i < $from + $count} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

# The spine's order of one lane's group, west to east
proc group {lane suffix} {
    set valid "edge_valid$suffix"
    set ready "edge_ready$suffix"
    if {$suffix eq ""} {
        set edge [bits edge_data 32]
        set pix  [bits pix_data 64]
    } else {
        set edge [bits edge_data 32 [expr {32 * $lane}]]
        set pix  [bits pix_data 64 [expr {64 * $lane}]]
    }
    return [concat $valid $ready $edge $pix "pix_valid$suffix" "pix_ready$suffix"]
}

set north_wanted {}
set lanes [expr {$level eq "ras" ? $::env(LANES) : 1}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend north_wanted {*}[group $lane [expr {$level eq "ras" ? "\[$lane\]" : ""}]]
}

set wrong_side {}
set north_found {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $bterm]
    set stream [expr {[lsearch -exact $north_wanted $name] >= 0}]
    if {$stream} {
        if {$side ne "north"} { lappend wrong_side "$name:$side" }
        lappend north_found [list [pin_x $bterm] $name]
    } elseif {$level eq "ras" && $side ne "west"} {
        lappend wrong_side "$name:$side"
    } elseif {$level eq "ras_lane" && $side ne "south"} {
        lappend wrong_side "$name:$side"
    }
}
result pin_sides [expr {[llength $wrong_side] == 0}] \
    "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 5]"

set north_order {}
foreach entry [lsort -integer -index 0 $north_found] {
    lappend north_order [lindex $entry 1]
}
result pin_order [expr {$north_order eq $north_wanted}] \
    "[llength $north_order] north pins in the spine's order"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc pins_centre {inst pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc facing {inst pattern} {
    set box [$inst getBBox]
    lassign [pins_centre $inst $pattern] x y
    set dx [expr {$x - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$y - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) > abs($dy)} {
        return [expr {$dx < 0 ? "west" : "east"}]
    }
    return [expr {$dy < 0 ? "south" : "north"}]
}

if {$level eq "ras_lane"} {
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
            lappend srams [list [[$inst getBBox] yMin] $inst]
        }
    }
    result macro_count [expr {[llength $srams] == 2}] "[llength $srams] table SRAMs"
    lassign [lsort -integer -index 0 $srams] lower upper
    set lower [lindex $lower 1]
    set upper [lindex $upper 1]

    set faces [list \
        lower/dout1  [facing $lower dout1*]  west \
        upper/dout1  [facing $upper dout1*]  west \
        lower/din0   [facing $lower din0*]   east \
        upper/din0   [facing $upper din0*]   east \
        lower/addr0  [facing $lower addr0*]  north \
        upper/addr0  [facing $upper addr0*]  south \
        lower/addr1  [facing $lower addr1*]  south]
    foreach {name got wanted} $faces {
        result orientation/$name [expr {$got eq $wanted}] "faces $got, $wanted wanted"
    }

    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    result column [expr {[$lower_box xMin] == [$upper_box xMin]}] "SRAMs in one column"
    set channel [um [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    result channel [expr {$channel >= 60.0}] "channel of $channel um between the SRAMs"
    set margin [um [expr {[$lower_box yMin] - [$die yMin]}]]
    result south_margin [expr {$margin >= 20.0}] "south margin of $margin um"
    set west [um [expr {[$lower_box xMin] - [$core xMin]}]]
    set east [um [expr {[$core xMax] - [$lower_box xMax]}]]
    result west_strip [expr {$west >= 170.0}] "west strip of $west um"
    result east_strip [expr {$east >= 45.0}] "east strip of $east um"

    # Keep-out of the channel
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && [$box yMin] <= [$lower_box yMax] && [$box yMax] >= [$upper_box yMin]
            && [$box xMin] <= [$lower_box xMin] && [$box xMax] >= [$lower_box xMax]} {
            set covered 1
        }
    }
    result keep_out [expr {$covered}] "soft blockage over the channel"
    # Buffers for the port-0 pins may stand in the channel; it must stay
    # mostly free for their wires. The fill of a routed layout is left out.
    set inside 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]
            || [string match *tap* [$master getName]]} continue
        set box [$inst getBBox]
        if {[$box yMin] >= [$lower_box yMax] && [$box yMax] <= [$upper_box yMin]
            && [$box xMin] >= [$lower_box xMin] && [$box xMax] <= [$lower_box xMax]} {
            set inside [expr {$inside + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set channel_area [expr {$channel * [um [expr {[$lower_box xMax] - [$lower_box xMin]}]]}]
    set share [expr {100.0 * $inside / $channel_area}]
    result channel_free [expr {$share <= 5.0}] [format "cells cover %.1f%% of the channel, 5%% at most" $share]
} else {
    set lane_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ras_lane"} {
            regexp {\[(\d+)\\?\]} [$inst getName] -> index
            lappend lane_boxes [list $index [$inst getBBox] [$inst getOrient]]
        }
    }
    result macro_count [expr {[llength $lane_boxes] == $lanes}] "[llength $lane_boxes] lanes"
    set previous ""
    set abutted 1
    foreach entry [lsort -integer -index 0 $lane_boxes] {
        lassign $entry index box orient
        result orientation/lane$index [expr {$orient eq "R0"}] "lane $index is $orient"
        if {$previous ne "" && [$box xMin] < [$previous xMax]} { set abutted 0 }
        set previous $box
    }
    result lane_order $abutted "lanes west to east in lane order"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match *fill* [$master getName]] && ![string match *tap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]

# The lane's cells and SRAMs count into the whole block's figure at the top
if {[info exists ::env(FIGURES)]} {
    set figures [file join $::env(FIGURES) utilization.txt]
    set lane_figures $figures
} else {
    set figures [file join [file dirname $::env(DEF)] utilization.txt]
    if {$level eq "ras"} {
        set lane_figures [file join [file dirname $::env(LANE_DEF)] utilization.txt]
    }
}
if {$level eq "ras_lane"} {
    set out [open $figures w]
    puts $out "$cell_area $macro_area"
    close $out
} else {
    lassign [read [open $lane_figures]] lane_cells lane_srams
    set cell_area [expr {$cell_area + $lanes * $lane_cells}]
    set free_area [expr {$core_area - $lanes * $lane_srams}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
if {$level eq "ras_lane"} {
    # Each region is sized from its own cells at 55%, so each region is
    # judged; the channels between them keep the whole lane lower.
    puts [format "note  utilization: %.1f%% of the lane's free core" $utilization]
    set regions 0
    foreach region [$block getRegions] {
        set region_area 0.0
        foreach box [$region getBoundaries] {
            set region_area [expr {$region_area + [um [$box getDX]] * [um [$box getDY]]}]
        }
        set region_cells 0.0
        set members {}
        foreach group [$region getGroups] {
            lappend members {*}[$group getInsts]
        }
        foreach inst [concat [$region getRegionInsts] $members] {
            set master [$inst getMaster]
            if {[string match *fill* [$master getName]] || [string match *tap* [$master getName]]} continue
            set region_cells [expr {$region_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        if {$region_area <= 0.0} continue
        incr regions
        set share [expr {100.0 * $region_cells / $region_area}]
        # The regions against the SRAMs' faces follow the pins' span, not
        # their few registers
        if {[regexp {^(east_|aet)} [$region getName]]} {
            puts [format "note  utilization %s: %.1f%% of its %.0f um2, sized by the SRAM pins" \
                [$region getName] $share $region_area]
            continue
        }
        result "utilization [$region getName]" [expr {$share >= 45.0 && $share <= 70.0}] \
            [format "%.1f%% of its %.0f um2, 55%% planned before repair and the tree" $share $region_area]
    }
    result regions [expr {$regions > 0}] "$regions placement regions"
} else {
    # The ten SRAMs set the die, so the whole block's figure lies below the
    # lanes'. It is held to the plan's outline instead.
    set width  [um [$die dx]]
    set height [um [$die dy]]
    set planned [expr {120.0 + 800.0 * $lanes + 30.0}]
    result outline [expr {abs($width - $planned) <= 0.02 * $planned && abs($height - 1900.0) <= 38.0}] \
        [format "die %.1f x %.1f um, %.0f x 1900 planned" $width $height $planned]
    result area [expr {$width * $height <= 7900000.0}] \
        [format "die %.0f um2, at most 7,900,000" [expr {$width * $height}]]
    result aspect [expr {$width / $height >= 1.8 && $width / $height <= 2.5}] \
        [format "aspect %.2f to 1, about 2 to 1 planned" [expr {$width / $height}]]
    puts [format "note  utilization: %.1f%% of the block's free core" $utilization]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__(s?e?df|dfx|dfr|dfs|dfb|edf)} $master]} continue
    if {[regexp {__s(e)?df} $master]} {
        incr scan
        if {[string match *sync_first* [$inst getName]]} { lappend plain "[$inst getName] (scan)" }
    } elseif {![string match *sync_first* [$inst getName]]} {
        lappend plain [$inst getName]
    }
}
result scan_flops [expr {[llength $plain] == 0}] \
    "$scan scan flops, [llength $plain] wrong [lrange $plain 0 3]"

# ----------------------------------------------------------------------------
# Cells added by a functional ECO
# ----------------------------------------------------------------------------
# A cell that the ECO gave to a group must stand wholly inside its region's
# boxes. The boxes of one region may touch, so the cell's area is summed
# over all of them.
proc covered {inst boxes} {
    set cell [$inst getBBox]
    set area 0
    foreach box $boxes {
        set width  [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
        set height [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + wide($width) * $height}]
        }
    }
    return [expr {$area == wide([$cell getDX]) * [$cell getDY]}]
}

if {[info exists ::env(ECO_EDITS)]} {
    set edits [open $::env(ECO_EDITS)]
    set added {}
    set unparsed 0
    set number 0
    while {[gets $edits line] >= 0} {
        incr number
        if {[lindex [split $line] 0] ne "added"} continue
        if {![regexp {^added (\S+) (\S+)$} $line -> name master]} {
            puts "FAIL  eco_report: line $number unparsed: $line"
            incr unparsed
            continue
        }
        lappend added [list $name $master]
    }
    close $edits
    result eco_report [expr {$unparsed == 0 && [llength $added] > 0}] \
        "[llength $added] added cells in $::env(ECO_EDITS), $unparsed lines unparsed"

    # Names are looked up as the report escapes them, then without the escapes
    set regions [dict create]
    set missing 0
    set outside 0
    set inside 0
    foreach entry $added {
        lassign $entry name master
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
        }
        if {$inst eq "NULL"} {
            puts "FAIL  eco_cell $name: not in $::env(DEF)"
            incr missing
            continue
        }
        set group [$inst getGroup]
        if {$group eq "NULL"} {
            set where free
        } elseif {[$group getRegion] eq "NULL"} {
            set where "[$group getName] (no region)"
        } else {
            set where [[$group getRegion] getName]
        }
        puts "eco   $name [[$inst getMaster] getName] $where"
        dict incr regions $where
        if {$group eq "NULL" || [$group getRegion] eq "NULL"} continue
        if {[covered $inst [[$group getRegion] getBoundaries]]} {
            incr inside
        } else {
            set box [$inst getBBox]
            puts [format "FAIL  eco_region %s: outside the boxes of %s at (%.2f, %.2f) to (%.2f, %.2f) um" \
                $name $where [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            incr outside
        }
    }
    set counts {}
    foreach where [lsort [dict keys $regions]] {
        lappend counts "$where [dict get $regions $where]"
    }
    puts "note  eco cells by region: [join $counts {, }]"
    result eco_cells [expr {$missing == 0}] "[expr {[llength $added] - $missing}] of [llength $added] added cells in the DEF"
    result eco_regions [expr {$outside == 0}] "$inside cells inside their region's boxes, $outside outside"
}

if {$failures} {
    puts "FLOORPLAN FAIL: $failures checks"
    exit 1
}
puts "FLOORPLAN PASS"
