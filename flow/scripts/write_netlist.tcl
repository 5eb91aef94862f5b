# ============================================================================
# write_netlist.tcl
# Logic netlist of a saved stage
# ============================================================================

read_db $::env(STAGE_ODB)

# Cells without a signal pin (taps, fill, decap) have no Liberty function,
# so they are left out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $::env(STAGE_NETLIST)
