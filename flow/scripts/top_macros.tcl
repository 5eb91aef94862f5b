# ============================================================================
# top_macros.tcl
# Lane columns of the top
# ============================================================================

# Lanes abut west to east in lane order after the 119.6 um west strip, above
# the 59.84 um south channel. A lane's number is the bit of edge_valid that it
# reads.
set west_strip    119.6
set south_channel 59.84

set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ras_lane"} continue
    set port [lindex [[[$inst findITerm edge_valid] getNet] getBTerms] 0]
    if {$port eq "" || ![regexp {^edge_valid\[(\d+)\]$} [$port getName] -> number]} {
        error "lane [$inst getName] reads no bit of edge_valid directly"
    }
    lappend lanes [list $number $inst]
}

foreach lane [lsort -integer -index 0 $lanes] {
    lassign $lane number inst
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$west_strip + $number * $width}] $south_channel] \
        -orientation R0 -exact
}
