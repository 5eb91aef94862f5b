# ============================================================================
# top_pins.tcl
# Top pin plan, north and west edges
# ============================================================================

# ----------------------------------------------------------------------------
# North edge, the spine's order
# ----------------------------------------------------------------------------
# Each die pin stands straight above its lane's own north pin, whose place
# is read from the lane's abstract. Lane k's bus bit i is the top's bit
# k * width + i, and its single bits are bit k.
set west_strip 119.6
set db     [ord::get_db]
set block  [ord::get_db_block]
set lane   [$db findMaster ras_lane]
set height [$lane getHeight]
set top_y  [ord::dbu_to_microns [[$block getDieArea] yMax]]

set widths {}
foreach mterm [$lane getMTerms] {
    if {[regexp {^(\w+)\[\d+\]$} [$mterm getName] -> base]} {
        dict incr widths $base
    }
}

set north {}
foreach mterm [$lane getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box yMax] == $height} {
                lappend north [list [$mterm getName] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
            }
        }
    }
}

set lane_width [ord::dbu_to_microns [$lane getWidth]]
set count [llength [get_ports {edge_valid[*]}]]
for {set number 0} {$number < $count} {incr number} {
    foreach pin $north {
        lassign $pin name x
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            set port "$base\[[expr {$number * [dict get $widths $base] + $bit}]\]"
        } else {
            set port "$name\[$number\]"
        }
        place_pin -pin_name $port -layer met2 \
            -location [list [expr {$west_strip + $number * $lane_width + $x}] $top_y] \
            -pin_size {0.28 1.0} -force_to_die_boundary
    }
}

# ----------------------------------------------------------------------------
# West edge, south to north
# ----------------------------------------------------------------------------
# Scan and test next to the south channel, then clocks and resets, then the
# AXI4-Lite port, six met3 tracks apart.
set west {}
foreach pattern {scan_out[*] scan_in[*] scan_en test_mode rst_n ctrl_rst_n clk ctrl_clk
                 s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*} {
    lappend west {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
}
set y 400.0
foreach port $west {
    place_pin -pin_name $port -layer met3 -location [list 0.0 $y] \
        -pin_size {1.0 0.3} -force_to_die_boundary
    set y [expr {$y + 4.08}]
}
