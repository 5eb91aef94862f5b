# ============================================================================
# eco_timing.tcl
# Timing ECO on the routed database
# ============================================================================

# Both corners in one session, each with its extracted parasitics, so that
# a hold fix at ff is judged against setup at ss. The level's clocks are
# all on ports, so no divided clock mixes the corners' latencies. With
# ECO_CORNER_MODES set, each corner is timed in a mode of its own, for port
# budgets whose numbers differ by corner.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

set ::clock_tree_built 1
if {[info exists ::env(ECO_CORNER_MODES)] && $::env(ECO_CORNER_MODES)} {
    set corner_libs  [dict create slow $::env(ECO_SLOW_LIBS) fast $::env(ECO_FAST_LIBS)]
    set corner_spefs [dict create slow $::env(ECO_SLOW_SPEF) fast $::env(ECO_FAST_SPEF)]
    source [file join [file dirname [info script]] corner_modes.tcl]
} else {
    read_spef -corner slow $::env(ECO_SLOW_SPEF)
    read_spef -corner fast $::env(ECO_FAST_SPEF)
    read_sdc $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
}

proc report_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco %-6s setup %.3f ns, hold %.3f ns" $label $setup $hold]
    return [list $setup $hold]
}

proc design_faults {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
          [sta::max_fanout_violation_count]}
}

lassign [report_slack before] setup hold
set faults [design_faults]
puts "eco before $faults slew, capacitance and fanout violations"
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Nothing to mend
# ----------------------------------------------------------------------------
if {$setup >= $setup_margin && $hold >= $hold_margin && $faults == 0} {
    puts "eco: no endpoint below the margins, database unchanged"
    exit
}

# ----------------------------------------------------------------------------
# Cells before the repair
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Sizing and buffering
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

# Routed wires can be longer than the estimate that the repairs before the
# route had, so slew and load are mended on the extraction, by sizing up the
# driver of each net over its limit. Buffers are not inserted here: the new
# nets of a buffered repair were routed again round the east strip, one at
# 2.3 mm for 0.38 mm of distance, and broke the limit by twice as much.
proc driver_of {pin_name} {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] eq "output"} {
        return [get_cells -of_objects $pin]
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} {
        return ""
    }
    return [get_cells -of_objects $driver]
}

proc larger_master {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
        return ""
    }
    set best ""
    foreach lib_cell [get_lib_cells ${family}_*] {
        set name [get_property $lib_cell name]
        if {$name in $::env(DONT_USE_CELLS)} {
            continue
        }
        if {[regexp {_([0-9]+)$} $name -> other] && $other > $size &&
            ($best eq "" || $other < [lindex $best 0])} {
            set best [list $other $name]
        }
    }
    return [lindex $best 1]
}

proc size_up_drivers {} {
    set sized 0
    foreach check {max_slew max_capacitance} {
        with_output_to_variable text { report_check_types -$check -violators }
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
                continue
            }
            set cell [driver_of $pin_name]
            if {$cell eq ""} {
                continue
            }
            set master [larger_master $cell]
            if {$master ne ""} {
                replace_cell $cell $master
                incr sized
            }
        }
    }
    return $sized
}

for {set round 1} {$faults && $round <= 3} {incr round} {
    set sized [size_up_drivers]
    set faults [design_faults]
    puts "eco sizing round $round: $sized drivers sized up, $faults violations left"
    if {!$sized} {
        break
    }
}
if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
# Hold buffers may not take setup slack: with that allowed, the top's ECO
# took setup from -1.56 to -3.13 ns after extraction
if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
}

# Only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $changed] new or resized cells"

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
# Every net on a new, resized or moved cell loses its wires and is routed
# again; the rest keep theirs.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $before $name] ||
        [lindex [dict get $before $name] 1] ne [$inst getLocation] ||
        [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]}]
    if {!$moved} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

set ::all_args [list -output_drc $::env(ECO_DRC_REPORT) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1 {*}$::env(ECO_ROUTE_ARGS)]
detailed_route {*}$::all_args
source [file join [file dirname [info script]] route_antennas_final.tcl]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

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

# Slack after the ECO comes from the next extraction
write_db $::env(ECO_OUT)
