# ============================================================================
# lane_clock_balance.tcl
# Late clock branches sized up, then timing repair
# ============================================================================

# With scan_en free in the functional mode every scan flop is a port
# register, and each must see the clock within 0.5 ns of the mean arrival
# at all registers and latches, which the store's 10,240 latches set. The
# tree builder leaves some flop branches behind weak buffers (a clkbuf_2
# driving five clkbuf_8), up to 0.43 ns after the mean by the estimate and
# 0.57 ns once extracted. Each late branch gets its slowest stage sized up
# one step until every register is inside LANE_CLOCK_LATE of the mean, which
# leaves room for the 0.14 ns by which extraction moved a pin against the
# estimate. Both measures are at the slow corner.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set late_limit $::env(LANE_CLOCK_LATE)

# Next drive of each tree cell, from the generated tree list, which holds
# each kind in drive order
set ::next_drive [dict create]
set last [dict create]
foreach name $::env(CTS_BUF_LIST) {
    if {![regexp {^(.*)_[0-9]+$} $name -> kind]} {
        error "tree cell $name has no drive suffix"
    }
    if {[dict exists $last $kind]} {
        dict set ::next_drive [dict get $last $kind] $name
    }
    dict set ::next_drive $name ""
    dict set last $kind $name
}

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
proc sink_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc late_arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $time
}

proc worst_transition_arrival {pin} {
    set times {}
    foreach property {arrival_max_rise arrival_max_fall} {
        set time [get_property $pin $property]
        if {[string is double -strict $time]} {
            lappend times $time
        }
    }
    return [tcl::mathfunc::max {*}$times]
}

# Tree buffers and inverters between a clock pin and the clock gate or port,
# each with its own delay
proc tree_stages {pin} {
    set stages {}
    while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![dict exists $::next_drive $master]} {
            break
        }
        set input [get_pins -of_objects $cell -filter "direction==input"]
        set delay [expr {[worst_transition_arrival $driver] - [worst_transition_arrival $input]}]
        lappend stages [list $cell [dict get $::next_drive $master] $delay]
        set pin $input
    }
    return $stages
}

proc arrival_summary {label pins} {
    set times [lmap pin $pins { late_arrival $pin }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "balance %-7s mean %.3f ns, registers from %+.3f to %+.3f ns of it" $label $mean \
        [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
    return $mean
}

# ----------------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------------
set pins [sink_pins]
set mean [arrival_summary before $pins]

for {set round 1} {$round <= 8} {incr round} {
    set late {}
    foreach pin $pins {
        if {[late_arrival $pin] - $mean > $late_limit} {
            lappend late $pin
        }
    }
    if {![llength $late]} {
        break
    }

    # The slowest stage that can still grow, once for each branch
    set chosen [dict create]
    foreach pin $late {
        set best {}
        foreach stage [tree_stages $pin] {
            lassign $stage cell next delay
            if {$next eq ""} {
                continue
            }
            if {$best eq "" || $delay > [lindex $best 2]} {
                set best $stage
            }
        }
        if {$best ne ""} {
            dict set chosen [get_full_name [lindex $best 0]] $best
        }
    }
    if {![dict size $chosen]} {
        puts "balance round $round: [llength $late] late registers, no stage left to size"
        break
    }

    dict for {name stage} $chosen {
        lassign $stage cell next delay
        replace_cell $cell $next
    }
    puts "balance round $round: [llength $late] late registers, [dict size $chosen] stages sized up"

    detailed_placement
    estimate_parasitics -placement
    set mean [arrival_summary "round $round" $pins]
}
arrival_summary after $pins

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] post_cts.tcl]
