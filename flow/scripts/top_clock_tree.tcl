# ============================================================================
# top_clock_tree.tcl
# Lane clock trunk in the south channel, control taps
# ============================================================================

set block [ord::get_db_block]

proc dbu {um} { ord::microns_to_dbu $um }

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each stage drives a net named after it with _out: where a net and a cell
# shared a name, the timer took the net's parasitics as missing.
proc place_stage {master name x y input loads} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $inst
}

proc port_net {clock} {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    list [$bterm getNet] [center [$bterm getBBox]]
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The lanes are the hard blocks with a clock pin, and the south channel
# lies between the core's south edge and the lanes' south edges.
set core  [$block getCoreArea]
set lanes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL"} continue
    lappend lanes [list [lindex [center [$pin getBBox]] 0] $pin]
}
if {![llength $lanes]} {
    error "no lane with a clock pin"
}
set lanes [lsort -integer -index 0 $lanes]
set lanes_south [tcl::mathfunc::min {*}[lmap lane $lanes { [[[lindex $lane 1] getInst] getBBox] yMin }]]

# The feed takes the channel's south rows and the sides' wires its north
# rows: on shared rows the router took one round the other, and the sides
# came out up to 0.09 ns apart.
set feed_y [expr {[$core yMin] + [dbu 6]}]
set tap_y  [expr {$lanes_south - [dbu 12]}]
set middle_x [expr {([lindex $lanes 0 0] + [lindex $lanes end 0]) / 2}]
set inverter          sky130_fd_sc_hd__clkinv_16
set control_tap_cell  sky130_fd_sc_hd__clkbuf_8
set control_root_cell sky130_fd_sc_hd__clkbuf_16

# Every cell named here must be on the generated tree list
foreach cell [list $inverter $control_tap_cell $control_root_cell] {
    if {$cell ni $::env(CTS_BUF_LIST)} {
        error "$cell is not on the tree cell list"
    }
}

# ----------------------------------------------------------------------------
# Lane clock
# ----------------------------------------------------------------------------
# The lanes west and east of the middle form a side each, and a lane at
# the middle one of its own. At the middle, a first inverter for each side
# drives a wire to the side's centre, where the side's tap inverter drives
# its lanes' pins over wires of equal length.
lassign [port_net clk] clock_net clock_pin
lassign $clock_pin port_x port_y

set sides [dict create]
foreach lane $lanes {
    set x [lindex $lane 0]
    if {abs($x - $middle_x) < [dbu 10]} {
        dict lappend sides middle $lane
    } elseif {$x < $middle_x} {
        dict lappend sides west $lane
    } else {
        dict lappend sides east $lane
    }
}

set lane_taps {}
set side_heads {}
dict for {side members} $sides {
    set centre [expr {[tcl::mathop::+ {*}[lmap lane $members { lindex $lane 0 }]] / [llength $members]}]
    set tap [place_stage $inverter clk_tap_$side $centre $tap_y $clock_net \
        [lmap lane $members { lindex $lane 1 }]]
    lappend lane_taps $tap
    lappend side_heads [place_stage $inverter clk_side_$side $middle_x $tap_y $clock_net \
        [list [$tap findITerm A]]]
}

# The feed runs from the port down the west strip and east along the
# channel to the middle, in an even number of inverters about 1,000 um
# apart. Stage 0 stands at the port.
set feed_x [expr {[$core xMin] + [dbu 30]}]
set down   [expr {abs($port_y - $feed_y)}]
set length [expr {$down + abs($middle_x - $feed_x)}]
set stages [expr {max(2, 2 * int(ceil($length / double([dbu 2000]))))}]
set loads  [lmap inst $side_heads { $inst findITerm A }]
set feed   {}
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set along [expr {$stage * $length / $stages}]
    if {$along <= $down} {
        set x $feed_x
        set y [expr {$port_y + ($feed_y < $port_y ? -$along : $along)}]
    } else {
        set x [expr {$feed_x + $along - $down}]
        set y $feed_y
    }
    set cell [place_stage $inverter clk_feed_$stage $x $y $clock_net $loads]
    lappend feed $cell
    set loads [list [$cell findITerm A]]
}

# ----------------------------------------------------------------------------
# Control clock
# ----------------------------------------------------------------------------
# The control registers stand in the west strip. A tap (clkbuf_8) at the
# centre of each 240 um section of them takes the section's clock pins, and
# a root (clkbuf_16) at the ctrl_clk port drives the taps. The balance
# after the tree delays the root until these registers meet the lanes'.
lassign [port_net ctrl_clk] control_net control_pin
set sections [dict create]
foreach iterm [$control_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center [[$iterm getInst] getBBox]] x y
    dict lappend sections [expr {$y / [dbu 240]}] [list $iterm $x $y]
}
set control_taps {}
dict for {section members} $sections {
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / $count}]
    lappend control_taps [place_stage $control_tap_cell ctrl_clk_tap_$section $x $y \
        $control_net [lmap member $members { lindex $member 0 }]]
}
lassign $control_pin port_x port_y
set control_root [place_stage $control_root_cell ctrl_clk_root [expr {$port_x + [dbu 10]}] \
    $port_y $control_net [lmap inst $control_taps { $inst findITerm A }]]
global_connect

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------
# Trunk nets reach no register, so they route on met3 and met4. The tree
# builder builds below the control taps only, of CTS_BUF_LIST cells. The
# flow copies clock inverters out to their loads ahead of it, which would
# undo the trunk, so the trunk's cells are kept as placed.
set_routing_layers -clock met3-met4
set_dont_touch [lmap inst [concat $feed $side_heads $lane_taps $control_taps $control_root] { $inst getName }]
set ::env(CTS_ARGS) [list -clk_nets [lmap inst $control_taps { [[$inst findITerm X] getNet] getName }] \
    -buf_list $::env(CTS_BUF_LIST)]
puts "top tree: [llength $lane_taps] lane taps, $stages feed stages, [llength $control_taps] control taps"
