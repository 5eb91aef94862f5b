# ============================================================================
# eco_function.tcl
# Functional ECO on a copy of a released routed database
# ============================================================================

# The plan from scripts/eco_cones.py names the gates to add, the endpoint
# pins to join to them and the new registers. Every cell of the release
# keeps its place; new cells join their unit's region and take free sites,
# and only the nets whose pins changed are routed again.
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PLAN)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)

set report [open $::env(ECO_REPORT) w]

# The database keeps the brackets of bus bits escaped in its names
proc escaped {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}
proc plain {name} {
    return [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
}
proc note {text} {
    puts "eco $text"
    puts $::report $text
}

# Cells and places of the release
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# ----------------------------------------------------------------------------
# Fill and incremental routing
# ----------------------------------------------------------------------------
# Fill gives way to the new cells and is placed again at the end.
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Nets of the plan
# ----------------------------------------------------------------------------
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

set created_nets [dict create]
set ties 0
proc resolve {reference} {
    set block $::block
    set kind [lindex $reference 0]
    switch -- $kind {
        net {
            set net [$block findNet [lindex $reference 1]]
            if {$net eq "NULL"} { error "eco: net [lindex $reference 1] is not in the database" }
        }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} { error "eco: port [lindex $reference 1] is not in the database" }
            set net [$bterm getNet]
        }
        pin {
            set inst [$block findInst [lindex $reference 1]]
            if {$inst eq "NULL"} { error "eco: cell [lindex $reference 1] is not in the database" }
            set net [[$inst findITerm [lindex $reference 2]] getNet]
            if {$net eq "NULL"} { error "eco: [lindex $reference 1]/[lindex $reference 2] is open" }
        }
        new {
            set name [escaped [lindex $reference 1]]
            if {[dict exists $::created_nets $name]} {
                return [dict get $::created_nets $name]
            }
            if {[$block findNet $name] ne "NULL"} { error "eco: new net $name exists already" }
            set net [odb::dbNet_create $block $name]
            dict set ::created_nets $name $net
        }
        tie {
            set tie [odb::dbInst_create $block [$::db findMaster sky130_fd_sc_hd__conb_1] eco_tie_[incr ::ties]]
            lappend ::added $tie
            dict set ::is_added [$tie getName] 1
            set net [odb::dbNet_create $block eco_tie_net_$::ties]
            [$tie findITerm [expr {[lindex $reference 1] ? "HI" : "LO"}]] connect $net
        }
        default { error "eco: reference $reference is not read" }
    }
    return $net
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
# Registers become their scan twins, as in the floorplan's scan swap, and
# take scan_en's net from the nearest scan flop once they are placed.
set added {}
set is_added [dict create]
set new_state {}
set deferred {}
set entries {}
foreach entry $eco_gates { lappend entries [list 0 {*}$entry] }
foreach entry $eco_state { lappend entries [list 1 {*}$entry] }
foreach entry $entries {
    lassign $entry register name master unit pins
    set name [escaped $name]
    set scan 0
    if {$register && [regexp {^sky130_fd_sc_hd__e?df} $master]} {
        set master [regsub {__} $master {__s}]
        set scan 1
    }
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master for $name" }
    if {[$block findInst $name] ne "NULL"} { error "eco: cell $name exists already" }
    set inst [odb::dbInst_create $block $cell $name]
    lappend added $inst
    dict set is_added $name 1
    if {$scan} { lappend new_state $inst }
    foreach {pin reference} $pins {
        if {[lindex $reference 0] eq "near"} {
            lappend deferred [list $inst $pin [lrange $reference 2 end]]
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        set net [resolve $reference]
        $iterm connect $net
        touch $net
    }
}
note "cells added [llength $added], of which registers [llength $eco_state]"

# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------
set released {}
foreach entry $eco_reconnect {
    lassign $entry name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: endpoint $name is not in the database" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set net [resolve $reference]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend released [$old getName]
        touch $old
    }
    $iterm connect $net
    touch $net
}
foreach entry $eco_ports {
    error "eco: output port [lindex $entry 0] changes, which this script does not do"
}
foreach name $eco_removed_state {
    error "eco: register $name is removed, which this script does not do"
}
note "endpoint pins joined again [llength $eco_reconnect]"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# A gate none of whose outputs drives a pin or port any more is removed, and
# its inputs are looked at in turn. Registers, macros and tie cells of the
# plan stay.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

set removed {}
set removed_nets 0
set queue $released
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [loads $net] > 0} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sky130_fd_sc_hd__(s?e?df|s?dl|sdlclkp|dlclkp)} [$master getName]]} continue
        set live 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} { set live 1 }
        }
        if {$live} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {[$iterm isInputSignal] && $other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                lappend inputs $other
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        dict unset ::touched [$net getName]
        odb::dbInst_destroy $inst
        foreach other $inputs {
            touch $other
            lappend queue [$other getName]
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
note "cells removed [llength $removed], nets removed $removed_nets"

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# A register joins the group of the release's register whose name shares
# the longest hierarchical prefix with its own. A gate joins a group when
# every load of its outputs is in it, and stays free otherwise, as the
# floorplan decided for the release's gates.
proc scope_of {name} {
    set parts [split [plain $name] .]
    return [lrange $parts 0 end-1]
}

set group_of_scope [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $is_added [$inst getName]]} continue
    set group [$inst getGroup]
    if {$group eq "NULL"} continue
    set scope [scope_of [$inst getName]]
    for {set depth [llength $scope]} {$depth > 0} {incr depth -1} {
        dict lappend group_of_scope [join [lrange $scope 0 [expr {$depth - 1}]] .] [$group getName]
    }
}

proc majority {names} {
    set counts [dict create]
    foreach name $names { dict incr counts $name }
    set best ""
    dict for {name count} $counts {
        if {$best eq "" || $count > [lindex $best 1]} { set best [list $name $count] }
    }
    return [lindex $best 0]
}

set joined [dict create]
foreach inst $new_state {
    set scope [scope_of [$inst getName]]
    for {set depth [llength $scope]} {$depth > 0} {incr depth -1} {
        set key [join [lrange $scope 0 [expr {$depth - 1}]] .]
        if {[dict exists $group_of_scope $key]} {
            dict set joined $inst [majority [dict get $group_of_scope $key]]
            break
        }
    }
}

set gates {}
foreach inst $added {
    if {[lsearch -exact $new_state $inst] < 0} { lappend gates $inst }
}
for {set pass 0} {$pass < 64} {incr pass} {
    set progress 0
    foreach inst $gates {
        if {[dict exists $joined $inst] || [dict exists $joined free,$inst]} continue
        set groups {}
        set open 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] > 0} { lappend groups "" }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                if {[dict exists $is_added [$cell getName]]} {
                    if {[dict exists $joined $cell]} {
                        lappend groups [dict get $joined $cell]
                    } elseif {[dict exists $joined free,$cell]} {
                        lappend groups ""
                    } else {
                        incr open
                    }
                } else {
                    set group [$cell getGroup]
                    lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
                }
            }
        }
        if {$open} continue
        set groups [lsort -unique $groups]
        if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
            dict set joined $inst [lindex $groups 0]
        } else {
            dict set joined free,$inst 1
        }
        set progress 1
    }
    if {!$progress} break
}

set in_regions 0
foreach inst $added {
    if {![dict exists $joined $inst]} continue
    set group [$block findGroup [dict get $joined $inst]]
    if {$group eq "NULL"} { error "eco: no group [dict get $joined $inst]" }
    $group addInst $inst
    incr in_regions
}
note "new cells in regions $in_regions, free [expr {[llength $added] - $in_regions}]"

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells that it joins, new cells
# taking the places found in earlier passes.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A cell of a region starts at the nearest point of the region's boxes
proc inside {inst x y} {
    set group [$inst getGroup]
    if {$group eq "NULL"} { return [list $x $y] }
    set best ""
    foreach box [[$group getRegion] getBoundaries] {
        set cx [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set cy [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
    }
    return [lrange $best 1 2]
}

set placed [dict create]
for {set pass 0} {$pass < 12 && [dict size $placed] < [llength $added]} {incr pass} {
    foreach inst $added {
        if {[dict exists $placed $inst]} continue
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $is_added [$cell getName]] && ![dict exists $placed $cell]} continue
                if {[[$cell getMaster] isBlock]} continue
                lassign [centre $cell] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count == 0} continue
        set master [$inst getMaster]
        lassign [inside $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
}
if {[dict size $placed] < [llength $added]} {
    error "eco: [expr {[llength $added] - [dict size $placed]}] new cells join no placed cell"
}

# Then each new cell moves to the mean of its nets' centres, new cells at
# their last places, until the places settle. A chain of new registers,
# such as INVERT's way from the lane control to the store, then spreads
# along its path instead of gathering at one end.
proc net_centre {net inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
        lassign [centre $cell] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} { return "" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc settle {cells skipped {clock_weight 1}} {
    for {set pass 0} {$pass < 40} {incr pass} {
        set shift 0
        foreach inst $cells {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in $skipped} continue
                set point [net_centre $net $inst]
                if {$point eq ""} continue
                lassign $point x y
                set weight [expr {[$net getSigType] eq "CLOCK" ? $clock_weight : 1}]
                incr sum_x [expr {$weight * $x}]
                incr sum_y [expr {$weight * $y}]
                incr count $weight
            }
            if {$count == 0} continue
            lassign [inside $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
            set master [$inst getMaster]
            lassign [centre $inst] old_x old_y
            set shift [expr {max($shift, abs($x - $old_x) + abs($y - $old_y))}]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        }
        if {$shift < [ord::microns_to_dbu 2.0]} break
    }
    return [expr {$pass + 1}]
}
note "new cells settled in [settle $added {POWER GROUND CLOCK}] passes"

# Clock and reset pins of new registers take the net of the nearest
# register of the release that shares their source, a leaf of its tree.
foreach entry $deferred {
    lassign $entry inst pin siblings
    lassign [centre $inst] x y
    set best ""
    foreach name $siblings {
        set other [$block findInst $name]
        if {$other eq "NULL"} continue
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $other] }
    }
    if {$best eq ""} { error "eco: [$inst getName]/$pin: no register shares its source" }
    set net [[[lindex $best 1] findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    touch $net
}

# Then the places settle again with the clock nets, weighted 16 times, so
# that a new register stands by the leaf of the tree that it joined. A
# clock gate of two registers in the lane control drove its third at 268 ps
# of slew with the clock weighted like any net, and at 209 ps with four.
note "new cells settled with their clocks in [settle $added {POWER GROUND} 16] passes"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Every cell of the release is locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each new register joins a chain between two of its flops. A delay cell
# on its own scan output, midway to the next flop, holds the shift path's
# hold time, since the flops stand close together.
set chains [dict create]
set order {}
set chain_file [open $::env(ECO_CHAINS_IN)]
set header {}
while {[gets $chain_file line] >= 0} {
    if {[string match #* $line]} { lappend header $line; continue }
    lassign $line chain position name
    dict lappend chains $chain $name
}
close $chain_file

set delay [$db findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set delays 0
set places [dict create]
dict for {chain names} $chains {
    foreach name $names {
        set other [$block findInst $name]
        if {$other eq "NULL"} { error "eco: chain flop $name is not in the database" }
        dict set places $name [centre $other]
    }
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A new register goes where it lengthens its chain least, between two
# neighbours of the chain, so that no link runs far.
foreach inst $new_state {
    set here [centre $inst]
    set best ""
    dict for {chain names} $chains {
        for {set index 0} {$index < [llength $names] - 1} {incr index} {
            set from [dict get $places [lindex $names $index]]
            set to [dict get $places [lindex $names [expr {$index + 1}]]]
            set cost [expr {[distance $from $here] + [distance $here $to] - [distance $from $to]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $index] }
        }
    }
    lassign $best cost chain index
    set names [dict get $chains $chain]
    set previous [$block findInst [lindex $names $index]]
    set successor [$block findInst [lindex $names [expr {$index + 1}]]]
    set link [[$successor findITerm SCD] getNet]
    [$successor findITerm SCD] disconnect
    [$inst findITerm SCD] connect $link
    [$inst findITerm SCE] connect [[$previous findITerm SCE] getNet]
    touch $link
    touch [[$previous findITerm SCE] getNet]

    set name [$inst getName]
    set gate [odb::dbInst_create $block $delay eco_scan_delay_[incr delays]]
    lappend added $gate
    dict set is_added [$gate getName] 1
    set out [odb::dbNet_create $block eco_scan_net_$delays]
    [$gate findITerm A] connect [[$inst findITerm Q] getNet]
    [$gate findITerm X] connect $out
    [$successor findITerm SCD] connect $out
    touch $out
    touch [[$inst findITerm Q] getNet]
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $gate
    }
    lassign [centre $inst] x y
    lassign [centre $successor] to_x to_y
    $gate setLocation [expr {($x + $to_x) / 2}] [expr {($y + $to_y) / 2}]
    $gate setPlacementStatus PLACED
    dict set chains $chain [linsert $names [expr {$index + 1}] [plain $name]]
    dict set places [plain $name] $here
    note "scan [$inst getName] joins chain $chain after [$previous getName]"
}

set locked {}
foreach inst [$block getInsts] {
    if {[string match eco_scan_delay_* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Repair of the new nets
# ----------------------------------------------------------------------------
# The copied gates have the sizes that synthesis gave them for wireless
# loads, and the release's nets that they join gain loads. Slew, load and
# setup are mended on the placement estimate before anything is routed,
# with every cell of the release held, so that only new cells are sized and
# buffers added; the timing ECO stage then works on the extraction. The
# latches' borrowing makes their endpoints read 0 ns, so no setup margin is
# asked here.
# The database's own flag, since names with escaped brackets do not match
# as timer patterns. The nets that the ECO did not touch are held too, so
# that the repair buffers no net of the release but those gaining loads.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $is_added [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
# Slew and load keep half in hand for the routed wires to come: with a
# quarter, a new gate of the top drove 17.3 fF against its 15.6 fF once
# routed, and the timing ECO stage may not size a cell past its room
repair_design -slew_margin 50 -cap_margin 50
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_remap -skip_gate_cloning \
    -skip_buffer_removal -skip_size_down -skip_cell_moves -skip_placing_again

# The repair can still move a held cell, so every cell of the release goes
# back to its place
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr restored
    }
}
note "cells of the release put back after the repair $restored"
set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
note [format "placement estimate: setup %.3f ns before the repair, %.3f ns after" $before $after]

# The repair may also remove new cells, such as copied inverter pairs
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $is_added [$inst getName]]} { lappend added $inst }
}

set repaired 0
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![dict exists $is_added [$inst getName]]} {
        lappend added $inst
        dict set is_added [$inst getName] 1
        if {[$inst getGroup] eq "NULL"} {
            set near ""
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [[$load getInst] getGroup] ne "NULL"} {
                        set near [[$load getInst] getGroup]
                    }
                }
            }
            if {$near ne ""} { $near addInst $inst }
        }
        incr repaired
    }
}
note "cells added by the repair $repaired"
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set chain_out [open $::env(ECO_CHAINS_OUT) w]
puts $chain_out [join $header \n]
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        puts $chain_out "$chain $position [escaped $name]"
        incr position
    }
    note "chain $chain length [llength $names]"
}
close $chain_out

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    if {[lindex [dict get $start $name] 1] ne [$inst getLocation]} {
        puts "eco: start cell $name moved"
        incr moved
    }
}
if {$moved} { error "eco: $moved start cells moved" }

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_connect
foreach inst $added {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set rerouted 0
dict for {name net} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
note "nets routed again $rerouted"
global_route -end_incremental

# The antenna step routes again with the same arguments, which the flow's
# route stage keeps in ::all_args
set ::all_args [list -output_drc $::env(ECO_DRC_REPORT) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1 {*}$::env(ECO_ROUTE_ARGS)]
detailed_route {*}$::all_args
source [file join [file dirname [info script]] route_antennas_final.tcl]
filler_placement $::env(FILL_CELLS)
global_connect

set open 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr open
    }
}
if {$open > 0} {
    error "eco: $open nets left without wires"
}

# ----------------------------------------------------------------------------
# Lists for the sign-off's frozen check
# ----------------------------------------------------------------------------
foreach inst $added {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry $removed {
    puts $report "removed [join $entry]"
}
close $report
write_db $::env(ECO_OUT)
