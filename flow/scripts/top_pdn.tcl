# ============================================================================
# top_pdn.tcl
# Top power grid, fed at both ends of every met5 strap
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# ----------------------------------------------------------------------------
# Lane straps
# ----------------------------------------------------------------------------
# The lanes' supply pins are met5 straps that reach both of their edges. The
# top's straps continue each of them to the die's west and east edges, so
# they are read from the lane abstract: the regular pairs every 27.2 um, and
# the pairs off that pattern one by one.
set block  [ord::get_db_block]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set lane ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ras_lane"} {
        set lane $inst
        break
    }
}
if {$lane eq ""} {
    error "no lane in the top"
}

set straps {}
set lane_y [[$lane getBBox] yMin]
foreach net {VGND VPWR} {
    foreach mpin [[[$lane getMaster] findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "met5" || [$box xMin] != 0} continue
            set center [ord::dbu_to_microns [expr {$lane_y + ([$box yMin] + [$box yMax]) / 2}]]
            lappend straps [list $net $center]
        }
    }
}
set straps [lsort -real -index 1 -unique $straps]

set pitch  27.2
set first  [lindex [lsearch -inline -index 0 $straps VGND] 1]
set offset [expr {fmod($first - $core_y, $pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -spacing 1.8 -pitch $pitch \
    -offset $offset -starts_with GROUND -extend_to_boundary

# Straps off the pattern come in pairs too, ground first (the lane's pair on
# the upper SRAM's bars)
foreach strap $straps {
    lassign $strap net center
    set phase [expr {fmod($center - $core_y - $offset, $pitch)}]
    if {$net ne "VGND" || $phase < 0.01 || $phase > $pitch - 0.01} continue
    add_pdn_stripe -grid core -layer met5 -width 1.60 -spacing 1.8 -pitch $pitch \
        -offset [expr {$center - $core_y}] -starts_with GROUND -number_of_straps 1 \
        -extend_to_boundary
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
