# ============================================================================
# write_views.tcl
# Abstract LEF and one corner's timing view
# ============================================================================

# One corner a session: with several loaded, every view got the slow
# clock-to-output, which hides hold misses at the top. The SDC is read with
# timing_views set, so that no port driver enters the arcs. The tree is
# built by now, so the SDC's budgets count from the mean clock arrival, and
# the SDC follows the parasitics that those arrivals depend on.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
if {$::env(VIEW_PARASITICS) eq "extract"} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# The top adds its own clock latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)

# Mean clock arrival at the registers and latches, midway between early and
# late, from which the level's port budgets count. The view gives only
# their range, so the level above times its ports and balances its tree on
# this table. Each row is the mean for one slew at the clock ports, since
# the first stage of the tree slows with the slew that the level above
# delivers.
if {[info exists ::env(VIEW_ARRIVAL)]} {
    set file [open $::env(VIEW_ARRIVAL) w]
    foreach slew {0.0 0.1 0.2 0.3 0.5 0.8} {
        set_input_transition $slew [all_inputs]
        set times {}
        foreach pin [all_registers -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] is_macro]} continue
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {[string is double -strict $early] && [string is double -strict $late]} {
                lappend times [expr {($early + $late) / 2}]
            }
        }
        if {![llength $times]} {
            error "no register with a clock arrival"
        }
        puts $file [format "%.2f %.4f" $slew [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    close $file
}

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
