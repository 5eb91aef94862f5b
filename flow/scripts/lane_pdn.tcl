# ============================================================================
# lane_pdn.tcl
# Lane power grid, met1 rails to met5 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# ----------------------------------------------------------------------------
# SRAM ring bars
# ----------------------------------------------------------------------------
# The SRAM ring reaches met5 only through its met4 bars. Turned R90 these run
# east-west at both ends of the macro, ground outermost, 3.4 um apart. Its
# met3 bars, which run north-south, lie under a met4 obstruction, so a met5
# strap that merely crosses the SRAM joins neither net.
proc ring_bars {inst} {
    set bars {}
    foreach net {vssd1 vccd1} {
        set transform [$inst getTransform]
        foreach mpin [[[$inst findITerm $net] getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4"} continue
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                if {[$rect dx] > [$rect dy]} {
                    lappend bars [list $net [ord::dbu_to_microns [expr {([$rect yMin] + [$rect yMax]) / 2}]]]
                }
            }
        }
    }
    return [lsort -real -index 1 $bars]
}

set block  [ord::get_db_block]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend srams [list $inst [[$inst getBBox] yMin]]
    }
}
set srams [lsort -integer -index 1 $srams]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The met5 straps come in ground and power pairs, 3.4 um apart like the
# ring bars, every 27.2 um. The pairs are aligned to the south bars of the
# lower SRAM, and one more pair lies on the south bars of the upper one,
# inside a gap of the pattern. The straps run out to the lane's edges and
# are its supply pins; the top's straps meet them there.
set pitch 27.2
set width 1.6
set south_lower [lindex [ring_bars [lindex $srams 0 0]] 0 1]
set south_upper [lindex [ring_bars [lindex $srams 1 0]] 0 1]
set offset [expr {fmod($south_lower - $core_y, $pitch)}]
set extra  [expr {$south_upper - $core_y}]

set gap [expr {fmod($extra - $offset, $pitch)}]
if {$gap < 6.6 || $gap > $pitch - 6.6} {
    error "the upper SRAM's bars lie [format %.2f $gap] um from a strap pair; move the SRAMs or the pattern"
}

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width $width -spacing 1.8 -pitch $pitch \
    -offset $offset -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $width -spacing 1.8 -pitch $pitch \
    -offset $extra -starts_with GROUND -extend_to_boundary -number_of_straps 1
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -voltage_domains CORE
add_pdn_connect -grid sram -layers {met4 met5}
