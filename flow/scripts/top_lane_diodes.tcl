# ============================================================================
# top_lane_diodes.tcl
# Antenna diodes beside the lanes' clock pins
# ============================================================================

# The leaf nets of the top's tree reach each lane's clock pin over several
# hundred microns of met3. The router's antenna check passed such a net whose
# met3 side-area ratio was 1158 against 400 at sign-off, so every lane's
# clock pin gets a diode beside it before global routing.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ras_lane"} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set box [$pin getBBox]

    # Just outside the lane's edge at the pin; legalisation finds the site
    set edge [$inst getBBox]
    set x [$box xMin]
    if {[$box yMin] - [$edge yMin] < [$edge yMax] - [$box yMax]} {
        set y [expr {[$edge yMin] - 6000}]
    } else {
        set y [expr {[$edge yMax] + 3000}]
    }
    set cell [odb::dbInst_create $block $diode lane_clk_diode_$placed]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm DIODE] connect $net
    incr placed
}
puts "lane clock diodes: $placed"
global_connect
detailed_placement
check_placement -verbose
