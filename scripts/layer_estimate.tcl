# ============================================================================
# layer_estimate.tcl
# Global-route parasitics estimate split by routing layer
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Read as the flow's reports read a saved stage
foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}
read_db $::env(ESTIMATE_ODB)

set folder $::env(ESTIMATE_DIR)
file mkdir $folder
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}

# ----------------------------------------------------------------------------
# Estimates
# ----------------------------------------------------------------------------
# The whole estimate, then one a layer with every other routing layer's
# capacitance at 0. The RC script is sourced again before each, so that
# each starts from the values that the flow sets.
source $::env(ESTIMATE_RC)
estimate_parasitics -global_routing -spef_file [file join $folder all.spef]
puts "estimate all [file join $folder all.spef]"

foreach kept $::env(ESTIMATE_LAYERS) {
    if {$kept ni $routing} {
        error "layer estimate: $kept is not a routing layer"
    }
    source $::env(ESTIMATE_RC)
    foreach layer $routing {
        if {$layer ne $kept} {
            set_layer_rc -layer $layer -capacitance 0
        }
    }
    estimate_parasitics -global_routing -spef_file [file join $folder $kept.spef]
    puts "estimate $kept [file join $folder $kept.spef]"
}
puts "estimate done"
