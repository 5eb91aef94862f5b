# ============================================================================
# lane_macros.tcl
# SRAM column of the lane
# ============================================================================

# The two SRAMs stand in one column between the west strip (logic, read
# capture) and the east strip (write registers). Turned R90, read data dout1
# faces west and write data din0/wmask0 east. The lower SRAM is also flipped
# north-south, so that the port-0 address and control pins of both face the
# channel between them, and its read address faces the routing margin at the
# south edge. In OpenDB that flip of R90 is MYR90, which keeps dout1 west;
# MXR90 flips east-west and would put dout1 east.
#
# Both top edges (704.95 and 1450.15 um) lie 1.15 um above a multiple of
# 6.9 um, where SRAM pins were seen to route. The SRAM is 99 steps of 6.9 um
# tall, so a channel of 62.1 um keeps the upper top on the same step. The
# column's x (LANE_COLUMN_X) moves only by whole steps of 6.9 um.
set column_x  $::env(LANE_COLUMN_X)
set lower_y   21.85
set channel   62.1

set block [ord::get_db_block]
set lower ""
set upper ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    if {[string match *u_sram_low [$inst getName]]} {
        set lower $inst
    } elseif {[string match *u_sram_high [$inst getName]]} {
        set upper $inst
    }
}
if {$lower eq "" || $upper eq ""} {
    error "the lane needs both table SRAMs, u_sram_low and u_sram_high"
}

set height [ord::dbu_to_microns [[$lower getMaster] getWidth]]
place_macro -macro_name [$lower getName] -location [list $column_x $lower_y] \
    -orientation MYR90 -exact
place_macro -macro_name [$upper getName] \
    -location [list $column_x [expr {$lower_y + $height + $channel}]] \
    -orientation R90 -exact

# ----------------------------------------------------------------------------
# Channel between the SRAMs
# ----------------------------------------------------------------------------
# A soft blockage keeps the placer out of the channel, which carries the
# port-0 address and control. Filled with logic, it overflowed at its mouths.
set box_lower [$lower getBBox]
set box_upper [$upper getBBox]
set blockage [odb::dbBlockage_create $block \
    [$box_lower xMin] [$box_lower yMax] [$box_upper xMax] [$box_upper yMin]]
$blockage setSoft

# The south margin likewise carries the lower SRAM's read address and the
# nets that pass under the SRAM. With logic in its rows it overflowed.
set core [$block getCoreArea]
set margin [odb::dbBlockage_create $block \
    [$box_lower xMin] [$core yMin] [$box_lower xMax] [$box_lower yMin]]
$margin setSoft

# ----------------------------------------------------------------------------
# East strip
# ----------------------------------------------------------------------------
# Turned R90, the SRAMs block met1 to met3 over their whole area, so a net
# can cross the SRAM column only in the channel and the two margins. Filled
# with ordinary logic, the east strip needed 160 such nets and overflowed
# over both SRAMs. Exclusive regions keep it for the write-data registers
# that drive din0, one beside each SRAM's write pins (din0 and wmask0) and
# 20 um beyond them. In one region over the whole strip, the placer drew
# the registers up to the band, where their inputs come from, and their 64
# outputs overflowed the strip on the way down.
set reach [ord::microns_to_dbu 20.0]
set row   [ord::microns_to_dbu 2.72]
set members 0
foreach sram [list $lower $upper] name {east_low east_high} {
    set low ""
    set high ""
    set drivers {}
    foreach iterm [$sram getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match din0* $pin] && ![string match wmask0* $pin]} continue
        set box [$iterm getBBox]
        if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
        if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
        set net [$iterm getNet]
        if {![string match din0* $pin] || $net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
                error "din0 of [$sram getName] is driven by [$inst getName], not a register"
            }
            lappend drivers $inst
        }
    }

    set bottom [expr {[$core yMin] + (($low - $reach - [$core yMin]) / $row) * $row}]
    set top    [expr {[$core yMin] + (($high + $reach - [$core yMin]) / $row + 1) * $row}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {[$box_lower xMax] + [ord::microns_to_dbu 5.0]}] $bottom \
        [$core xMax] $top
    set group [odb::dbGroup_create $region $name]
    foreach inst $drivers {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr members
        }
    }
}
puts "East strip: $members write-data registers"

# ----------------------------------------------------------------------------
# Regions of the other units
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] lane_regions.tcl]
