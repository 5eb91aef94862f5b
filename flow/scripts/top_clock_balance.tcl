# ============================================================================
# top_clock_balance.tcl
# Lane taps matched, ctrl_clk brought to the lanes' arrival
# ============================================================================

# A lane's registers see the top's trunk to the lane's clock pin and then
# the lane's own tree. The sides are matched first, so that every lane pin
# sees the latest side's arrival, and the control root is then delayed
# until the control registers' mean arrival is nearest the lanes'. Both are
# matched at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block    [ord::get_db_block]
set pad_cell sky130_fd_sc_hd__clkbuf_8
set root_pad sky130_fd_sc_hd__clkbuf_16
set side_sizes        [lmap size {8 16} { string cat sky130_fd_sc_hd__clkinv_ $size }]
set control_tap_sizes [lmap size {2 4 8 16} { string cat sky130_fd_sc_hd__clkbuf_ $size }]
set pair_cells        [lmap size {2 4 8} { string cat sky130_fd_sc_hd__clkinv_ $size }]

# Every cell named here must be on the generated tree list
foreach cell [concat $pad_cell $root_pad $side_sizes $control_tap_sizes $pair_cells] {
    if {$cell ni $::env(CTS_BUF_LIST)} {
        error "$cell is not on the tree cell list"
    }
}

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
# Every measure legalizes first: pads timed stacked where they were
# inserted have no wire, and so measured the control registers came out
# 0.1 ns later after extraction than balanced.
proc settle_placement {} {
    detailed_placement
    estimate_parasitics -placement
}

# Middle of the rise latency range of a clock at one corner
proc latency_middle {clock corner args} {
    settle_placement
    with_output_to_variable text {
        report_clock_latency -clock $clock -scenes $corner -digits 3 {*}$args
    }
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> low high]} {
        error "no latency of $clock at $corner in: $text"
    }
    return [expr {($low + $high) / 2.0}]
}

proc report_balance {label} {
    foreach corner {slow fast} {
        puts [format "balance %-8s %-4s lane pins and view %.3f ns, control %.3f ns" $label $corner \
            [latency_middle clk $corner -include_internal_latency] \
            [latency_middle ctrl_clk $corner]]
    }
}

# Mean late arrival at pins. With both corners loaded the early arrival is
# the fast corner's, so the midway that the port budgets take is not at
# hand here.
proc arrival {pins} {
    settle_placement
    set times [lmap pin $pins { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
proc add_pad {cell pad_cell} {
    set box [[[ord::get_db_block] findInst $cell] getBBox]
    set pad [insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $cell/A] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name clk_pad -net_name clk_pad]
    get_full_name $pad
}

proc take_out {pad cell} {
    set block [ord::get_db_block]
    set inst [$block findInst $pad]
    set pin [[$block findInst $cell] findITerm A]
    $pin disconnect
    $pin connect [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Pads go in ahead of a cell while each brings the measure, a command of
# the caller's, nearer the target
proc pad {cell pad_cell measure target limit} {
    set now [uplevel 1 $measure]
    set pads {}
    while {[llength $pads] < $limit} {
        set pad [add_pad $cell $pad_cell]
        set later [uplevel 1 $measure]
        if {abs($target - $later) >= abs($target - $now)} {
            take_out $pad $cell
            break
        }
        lappend pads $pad
        set now $later
    }
    return $pads
}

# The size, among the given ones, that brings the measure nearest the target
proc trim {cell sizes measure target} {
    set best [[[[ord::get_db_block] findInst $cell] getMaster] getName]
    set error [expr {abs($target - [uplevel 1 $measure])}]
    foreach size $sizes {
        replace_cell [get_cells $cell] $size
        set left [expr {abs($target - [uplevel 1 $measure])}]
        if {$left < $error} {
            set best $size
            set error $left
        }
    }
    replace_cell [get_cells $cell] $best
}

# A pair of inverters, about half a pad's delay, may take the last pad's
# place or join it
proc add_pair {cell master} {
    set block [ord::get_db_block]
    set pin [[$block findInst $cell] findITerm A]
    set box [[$block findInst $cell] getBBox]
    set net [$pin getNet]
    set pair {}
    foreach stage {0 1} {
        set name ${cell}_pair_$stage
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_out]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        lappend pair $name
    }
    $pin disconnect
    $pin connect $net
    global_connect
    return $pair
}

proc remove_pair {pair cell} {
    set block [ord::get_db_block]
    set pin [[$block findInst $cell] findITerm A]
    $pin disconnect
    $pin connect [[[$block findInst [lindex $pair 0]] findITerm A] getNet]
    foreach name $pair {
        set inst [$block findInst $name]
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

report_balance before

# ----------------------------------------------------------------------------
# Lane sides
# ----------------------------------------------------------------------------
# A side's tap keeps its full size for the lanes' pins. Pads go in ahead of
# the side's first inverter, whose size then trims what is left.
set lane_taps {}
foreach inst [$block getInsts] {
    if {![string match clk_tap_* [$inst getName]]} continue
    set pins {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins [get_pins [$iterm getName]]
        }
    }
    lappend lane_taps [$inst getName] $pins
}
set target [tcl::mathfunc::max {*}[lmap {tap pins} $lane_taps { arrival $pins }]]
set pads {}
foreach {tap pins} $lane_taps {
    regsub {^clk_tap_} $tap clk_side_ head
    unset_dont_touch [get_cells $head]
    lappend pads {*}[pad $head $pad_cell {arrival $pins} $target 12]
    trim $head $side_sizes {arrival $pins} $target
    puts [format "balance: %-16s %.3f ns against %.3f ns" $tap [arrival $pins] $target]
}

# ----------------------------------------------------------------------------
# Control taps
# ----------------------------------------------------------------------------
# Each tap's registers are found by walking up from their clock pins. The
# taps are matched to the latest one, by pads ahead of a tap and its size.
set control_taps {}
foreach inst [get_cells ctrl_clk_tap_*] {
    set name [get_full_name $inst]
    set pins {}
    foreach pin [all_registers -clock ctrl_clk -clock_pins] {
        set iterm [$block findITerm [get_full_name $pin]]
        for {set depth 0} {$depth < 32 && $iterm ne "NULL"} {incr depth} {
            set driver ""
            foreach candidate [[$iterm getNet] getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq ""} break
            if {[$driver getName] eq $name} {
                lappend pins $pin
                break
            }
            set iterm [$driver findITerm A]
        }
    }
    if {[llength $pins]} {
        lappend control_taps $name $pins
    }
}
set target [tcl::mathfunc::max {*}[lmap {tap pins} $control_taps { arrival $pins }]]
foreach {tap pins} $control_taps {
    unset_dont_touch [get_cells $tap]
    lappend pads {*}[pad $tap $pad_cell {arrival $pins} $target 12]
    trim $tap $control_tap_sizes {arrival $pins} $target
    puts [format "balance: %-16s %.3f ns against %.3f ns" $tap [arrival $pins] $target]
}

# ----------------------------------------------------------------------------
# Control root
# ----------------------------------------------------------------------------
# Clock buffers, the cells of the trees, follow the lanes across corners
# better than delay cells. The strongest serve, since a pad's routed net
# adds load that the estimate does not see. The lanes' arrival is their
# pins' mean arrival and the lane's own mean at the pins' slew, from the
# table that its view writing recorded (lane_insertion, from the SDC),
# since the view gives the lane's insertion only as a range and 10,240 of
# its 12,785 registers are latches behind the store's clock gates. The
# lane's mean is midway between early and late, so it takes the SDC's late
# derate to add to late arrivals.
set late_derate 1.05
set lane_pins [concat {*}[dict values $lane_taps]]
set lane_arrival [arrival $lane_pins]
set insertions [lmap pin $lane_pins { lane_insertion $::env(LANE_ARRIVAL) [get_property $pin slew_max_rise] }]
set lane_mean [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}]
set target [expr {$lane_arrival + $late_derate * $lane_mean}]
set control_pins [all_registers -clock ctrl_clk -clock_pins]
unset_dont_touch [get_cells ctrl_clk_root]
set measure {arrival $control_pins}
set root_pads [pad ctrl_clk_root $root_pad $measure $target 40]

set best [list [expr {abs($target - [uplevel 0 $measure])}] 1 ""]
foreach keep [expr {[llength $root_pads] ? {1 0} : {1}}] {
    if {!$keep} {
        take_out [lindex $root_pads end] ctrl_clk_root
        set error [expr {abs($target - [uplevel 0 $measure])}]
        if {$error < [lindex $best 0]} {
            set best [list $error 0 ""]
        }
    }
    foreach master $pair_cells {
        set pair [add_pair ctrl_clk_root $master]
        set error [expr {abs($target - [uplevel 0 $measure])}]
        if {$error < [lindex $best 0]} {
            set best [list $error $keep $master]
        }
        remove_pair $pair ctrl_clk_root
    }
    if {!$keep} {
        lset root_pads end [add_pad ctrl_clk_root $root_pad]
    }
}
lassign $best error keep master
if {!$keep} {
    take_out [lindex $root_pads end] ctrl_clk_root
    set root_pads [lrange $root_pads 0 end-1]
}
if {$master ne ""} {
    lappend root_pads {*}[add_pair ctrl_clk_root $master]
}
lappend pads {*}$root_pads
puts [format "balance: %d pads, control at %.3f ns against %.3f ns" [llength $pads] \
    [arrival $control_pins] $target]

set_dont_touch [get_cells [concat [dict keys $lane_taps] [dict keys $control_taps] ctrl_clk_root \
    clk_side_* $pads]]
report_balance after

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets on the balanced tree, each corner in a mode of its own; the
# flow's one mode gets the SDC back for the saved constraints.
source [file join [file dirname [info script]] corner_modes.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
stock_constraints
