# ============================================================================
# lane_pins.tcl
# Lane pin plan, north and south edges
# ============================================================================

# Pins stand on met2 tracks (0.23 um plus a multiple of 0.46 um). The north
# group spreads over the band at the widest whole-track pitch that the core
# gives it, centred on the lane, in the spine's order, so that the top's pins
# lie straight above these. The south group sits over the west strip at
# 1.38 um (three tracks).
proc place_row {ports y x pitch} {
    foreach port $ports {
        place_pin -pin_name $port -layer met2 -location [list $x $y] \
            -pin_size {0.28 1.0} -force_to_die_boundary
        set x [expr {$x + $pitch}]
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
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set north [concat edge_valid edge_ready [bits edge_data 32] [bits pix_data 64] pix_valid pix_ready]
set tracks [expr {[$core dx] / [llength $north] / [ord::microns_to_dbu 0.46]}]
set pitch  [expr {$tracks * 0.46}]
set centre [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}]
set first  [expr {$centre - $pitch * ([llength $north] - 1) / 2.0}]
set first  [expr {0.23 + 0.46 * round(($first - 0.23) / 0.46)}]
place_row $north [ord::dbu_to_microns [$die yMax]] $first $pitch

# ----------------------------------------------------------------------------
# South edge, west to east
# ----------------------------------------------------------------------------
place_row [concat [bits par_data 16] [bits par_index 3] par_we par_commit lane_enable \
    stat_line_done stat_stall clk rst_n test_mode scan_en [bits scan_in 2] \
    [bits scan_out 2]] 0.0 10.35 1.38
