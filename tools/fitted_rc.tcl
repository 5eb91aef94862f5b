# ============================================================================
# fitted_rc.tcl
# Fitted wire RC as laypnr's estimates take it
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow scripts layer_rc.tcl]

# The fitted values are means over every routed wire of the level, crowded or
# not. laypnr's global-route estimate raises a layer's capacitance further
# where wires crowd (1.26 times in all on the lane, 1.10 with flat factors),
# so the factors are held at 1 to keep it from counting the coupling twice.
foreach layer {met1 met2 met3 met4} {
    set_layer_rc -layer $layer -crowding {1 1}
}
