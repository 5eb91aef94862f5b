# ============================================================================
# lane_pins.tcl
# Lane pin plan, north and south edges
# ============================================================================

# Both groups sit over the west strip, where the logic is, at 1.38 um (three
# met2 tracks). The north order is the spine's, so that the top's pins lie
# straight above these.
proc place_row {ports edge} {
    set die [[ord::get_db_block] getDieArea]
    set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] : 0.0}]
    set x 10.35
    foreach port $ports {
        place_pin -pin_name $port -layer met2 -location [list $x $y] \
            -pin_size {0.28 1.0} -force_to_die_boundary
        set x [expr {$x + 1.38}]
    }
}

proc bits {name count} {
    set names {}
    for {set i 0} {$i < $count} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

# ----------------------------------------------------------------------------
# North edge, west to east
# ----------------------------------------------------------------------------
place_row [concat edge_valid edge_ready [bits edge_data 32] [bits pix_data 64] \
    pix_valid pix_ready] north

# ----------------------------------------------------------------------------
# South edge, west to east
# ----------------------------------------------------------------------------
place_row [concat [bits par_data 16] [bits par_index 3] par_we par_commit lane_enable \
    stat_line_done stat_stall clk rst_n test_mode scan_en [bits scan_in 2] \
    [bits scan_out 2]] south
