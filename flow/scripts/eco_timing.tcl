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
    set scenes {slow_only fast_only}
} else {
    read_spef -corner slow $::env(ECO_SLOW_SPEF)
    read_spef -corner fast $::env(ECO_FAST_SPEF)
    read_sdc $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
    set scenes {slow fast}
}

proc design_faults {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
          [sta::max_fanout_violation_count]}
}

# ----------------------------------------------------------------------------
# Figures before the repair
# ----------------------------------------------------------------------------
# A latch that borrows reads a setup slack of 0, which would send every
# level with latches through the repair. Setup is judged on the other
# endpoints, and each latch on its margin, the most that it may borrow less
# what it borrows, at each corner.
source [file join [file dirname [info script]] setup_figures.tcl]

lassign [register_slack [endpoint_slacks]] setup endpoint
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set faults [design_faults]
puts [format "eco before setup %.3f ns (%s), hold %.3f ns" $setup $endpoint $hold]

set latch_margin ""
foreach scene $scenes {
    lassign [latch_borrowing -scenes $scene] latches least
    if {!$latches} break
    lassign $least name borrowed most
    puts [format "eco before latches at %s %.3f ns, %.3f of %.3f ns borrowed (%s)" \
        $scene [expr {$most - $borrowed}] $borrowed $most $name]
    if {$latch_margin eq "" || $most - $borrowed < $latch_margin} {
        set latch_margin [expr {$most - $borrowed}]
    }
}
puts "eco before $faults slew, capacitance and fanout violations"
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Nothing to mend
# ----------------------------------------------------------------------------
set setup_short [expr {$setup < $setup_margin || ($latch_margin ne "" && $latch_margin < $setup_margin)}]
if {!$setup_short && $hold >= $hold_margin && $faults == 0} {
    puts "eco: no endpoint below the margins, database unchanged"
    exit
}

# ----------------------------------------------------------------------------
# Cells before the repair
# ----------------------------------------------------------------------------
# Fill is removed below and placed again, so it is not compared
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set keep_origins [expr {[info exists ::env(ECO_KEEP_ORIGINS)] && [string is true -strict $::env(ECO_KEEP_ORIGINS)]}]
if {$keep_origins} {
    puts "eco: every cell keeps its origin"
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

# Next size up in a master's family, from the cells that are not on the
# don't-use list
proc larger_master {master} {
    global larger_masters
    if {[info exists larger_masters($master)]} {
        return $larger_masters($master)
    }
    set best ""
    if {[regexp {^(.*)_([0-9]+)$} $master -> family size]} {
        foreach lib_cell [get_lib_cells -quiet ${family}_*] {
            set name [get_property $lib_cell name]
            if {$name in $::env(DONT_USE_CELLS)} {
                continue
            }
            if {[regexp {_([0-9]+)$} $name -> other] && $other > $size &&
                ($best eq "" || $other < [lindex $best 0])} {
                set best [list $other $name]
            }
        }
    }
    set larger_masters($master) [lindex $best 1]
}

proc master_width {name} {
    [[ord::get_db] findMaster $name] getWidth
}

# Room to the right of each named cell in its row, in database units, up to
# the next cell or the row's end. A resized cell keeps its location and
# grows to the right, whatever its orientation. Macros have no room.
proc row_room {names} {
    set block [ord::get_db_block]
    set segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set lines [dict create]
    foreach name $names {
        set inst [$block findInst $name]
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend lines [$box yMin] [list [$box xMin] [$box xMax] $name]
    }

    set room [dict create]
    dict for {y cells} $lines {
        set cells [lsort -integer -index 0 $cells]
        set row_ends [expr {[dict exists $segments $y] ? [dict get $segments $y] : {}}]
        for {set index 0} {$index < [llength $cells]} {incr index} {
            lassign [lindex $cells $index] left right name
            set limit ""
            foreach segment $row_ends {
                lassign $segment from to
                if {$from <= $left && $left < $to} {
                    set limit $to
                }
            }
            if {$limit eq ""} continue
            if {$index + 1 < [llength $cells]} {
                set limit [expr {min($limit, [lindex $cells $index+1 0])}]
            }
            # A cell of a placement region may not grow past the region's
            # box, or the placement check fails on it
            set group [[$block findInst $name] getGroup]
            if {$group ne "NULL"} {
                foreach box [[$group getRegion] getBoundaries] {
                    if {[$box xMin] <= $left && $left < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} {
                        set limit [expr {min($limit, [$box xMax])}]
                    }
                }
            }
            dict set room $name [expr {$limit - $right}]
        }
    }
    return $room
}

# Drivers over a slew or load limit, each sized up once a round. Where
# cells keep their origins, a driver whose next size does not fit is left.
proc size_up_drivers {keep_origins} {
    set drivers [dict create]
    foreach check {max_slew max_capacitance} {
        with_output_to_variable text { report_check_types -$check -violators }
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
                continue
            }
            set cell [driver_of $pin_name]
            if {$cell ne ""} {
                dict set drivers [get_full_name $cell] $cell
            }
        }
    }
    if {$keep_origins} {
        set room [row_room [dict keys $::before]]
    }

    set sized 0
    set left 0
    foreach cell [dict values $drivers] {
        set inst [sta::sta_to_db_inst $cell]
        set current [[$inst getMaster] getName]
        set master [larger_master $current]
        if {$master eq "" || [$inst isDoNotTouch]} {
            incr left
            continue
        }
        if {$keep_origins && (![dict exists $room [$inst getName]] ||
            [master_width $master] - [master_width $current] > [dict get $room [$inst getName]])} {
            incr left
            continue
        }
        replace_cell $cell $master
        incr sized
    }
    return [list $sized $left]
}

for {set round 1} {$faults && $round <= 3} {incr round} {
    lassign [size_up_drivers $keep_origins] sized left
    set faults [design_faults]
    puts "eco sizing round $round: $sized drivers sized up, $left left as they are, $faults violations left"
    if {!$sized} {
        break
    }
}

# Cells that keep their origins are held at their size where the next size
# does not fit, so that the repair buffers their paths instead. The hold
# is lifted before the database is written.
set held {}
if {$keep_origins} {
    set room [row_room [dict keys $before]]
    dict for {name space} $room {
        set inst [$block findInst $name]
        set current [[$inst getMaster] getName]
        set master [larger_master $current]
        if {$master eq "" || [$inst isDoNotTouch]} continue
        if {[master_width $master] - [master_width $current] > $space} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    puts "eco: [llength $held] cells held at their size, the next one does not fit"
}

# With origins kept, no buffer is taken out and no cell is sized down, moved
# or copied, so that the repair changes no more of the layout than it must.
# The clock tree and the placement stay as they stand.
set repair_options {}
if {$keep_origins} {
    set repair_options {-skip_buffer_removal -skip_gate_cloning -skip_size_down -skip_cell_moves
        -skip_placing_again -skip_last_gasp}
}

# The repair may place a resized cell anew, in another row or the other
# way round. Each cell goes back to its origin and orientation, and one
# that no longer fits there goes back to its size and is held, and the
# repair runs again.
proc restore_origins {} {
    global before block
    set restored 0
    dict for {name record} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        lassign $record master location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr restored
        }
    }
    return $restored
}

for {set round 1} {$round <= 3} {incr round} {
    if {$setup_short} {
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap {*}$repair_options
    }
    # Hold buffers may not take setup slack: with that allowed, the top's ECO
    # took setup from -1.56 to -3.13 ns after extraction
    if {$hold < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin {*}$repair_options
    }
    if {!$keep_origins} break

    set restored [restore_origins]
    set room [row_room [dict keys $before]]
    set overhanging {}
    dict for {name record} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] eq [lindex $record 0]} continue
        if {![dict exists $room $name] || [dict get $room $name] < 0} {
            lappend overhanging $inst
        }
    }
    foreach inst $overhanging {
        replace_cell [sta::db_inst_to_sta $inst] [lindex [dict get $before [$inst getName]] 0]
        $inst setDoNotTouch 1
        lappend held $inst
    }
    puts "eco repair round $round: $restored cells put back at their origins,\
        [llength $overhanging] sized past their room taken back and held"
    if {![llength $overhanging]} break
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# New cells find free sites, and resized cells move too unless every cell
# keeps its origin. The rest are locked, and later unlocked, unless they
# were locked before.
proc check_origins {step} {
    global before block
    set moved {}
    dict for {name record} $before {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getLocation] ne [lindex $record 1] ||
            [$inst getOrient] ne [lindex $record 2]} {
            lappend moved [string map {\\ {}} $name]
        }
    }
    if {[llength $moved]} {
        error "eco: [llength $moved] cells moved or removed by $step: [lrange $moved 0 4]"
    }
    puts "eco: every cell at its origin after $step"
}

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kept [dict exists $before $name]
    set same_size [expr {$kept && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]}]
    if {!$same_size} {
        lappend changed $inst
    }
    if {$kept && ($keep_origins || $same_size) && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
if {$keep_origins} {
    check_origins legalization
} else {
    foreach inst $locked {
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
if {$keep_origins} {
    check_origins "routing, diodes and fill"
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
foreach inst $held {
    $inst setDoNotTouch 0
}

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
