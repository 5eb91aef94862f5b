# ============================================================================
# corner_modes.tcl
# One timing mode for each corner of the session
# ============================================================================

# The top's clk ports count from the control registers' mean arrival, which
# differs by corner. In the flow's one mode the fast corner's number also
# timed hold at ss, 3.7 ns short of sign-off, and the repair filled the
# lanes' inputs with hold delay that setup then lacked. Each corner now
# gets a mode of its own, read from the level's SDC with that corner's mean,
# as sign-off times it. The flow's own mode loses its constraints and so
# times nothing; stock_constraints gives them back for the saved SDC.
#
# A caller may set corner_libs and corner_spefs, dicts from corner to
# files; the flow's CORNERS and *_LIB_FILES serve otherwise.
if {![info exists corner_libs]} {
    set corner_libs [dict create]
    foreach corner $::env(CORNERS) {
        dict set corner_libs $corner $::env([string toupper $corner]_LIB_FILES)
    }
}
set ::clock_tree_built 1
set_mode flow_corners
dict for {corner libraries} $corner_libs {
    set_mode ${corner}_mode
    if {[info exists corner_spefs] && [dict exists $corner_spefs $corner]} {
        read_spef -name $corner [dict get $corner_spefs $corner]
        define_scene ${corner}_only -mode ${corner}_mode -liberty $libraries -spef $corner
    } else {
        define_scene ${corner}_only -mode ${corner}_mode -liberty $libraries
    }
    set ::port_scene ${corner}_only
    read_sdc -mode ${corner}_mode $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
}
unset ::port_scene

proc stock_constraints {} {
    set_mode flow_corners
    read_sdc $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]
}
