# ============================================================================
# top_lane_diodes.tcl
# Antenna cures at the lanes' clock and reset pins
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

# The reset, buffered along the south channel, reached lane 4's pin over
# met3 at a side-area ratio of 5858 against 3843 at sign-off (R65), and a
# diode beside the pin was not enough (5572 against 2948). The lane's view
# gives the pin's gate area for met4 alone, so the router's check passes the
# met3 wire. A buffer beside each lane's reset pin ends the channel's wire
# on a cell input that the router's check sees.
set buffered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ras_lane"} continue
    set pin  [$inst findITerm rst_n]
    set box  [$pin getBBox]
    set edge [$inst getBBox]
    set x [expr {[$box xMin] / 1000.0}]
    if {[$box yMin] - [$edge yMin] < [$edge yMax] - [$box yMax]} {
        set y [expr {([$edge yMin] - 6000) / 1000.0}]
    } else {
        set y [expr {([$edge yMax] + 3000) / 1000.0}]
    }
    insert_buffer -load_pins [get_pins "[$inst getName]/rst_n"] -buffer_cell sky130_fd_sc_hd__buf_2 \
        -location [list $x $y] -buffer_name lane_reset_buffer -net_name lane_reset
    incr buffered
}
puts "lane reset buffers: $buffered"
global_connect
detailed_placement
check_placement -verbose
