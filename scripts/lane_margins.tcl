# ============================================================================
# lane_margins.tcl
# Setup margins of the routed lane through its latches
# ============================================================================

# ----------------------------------------------------------------------------
# Layout and libraries
# ----------------------------------------------------------------------------
foreach lef $::env(MARGINS_LEFS) {
    read_lef $lef
}
foreach lib $::env(MARGINS_LIBS) {
    read_liberty $lib
}
read_def $::env(MARGINS_DEF)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# As sign-off times the layout: the port budgets count from the built tree's
# arrivals, and the SDC sources its ports file from the project's root.
set ::clock_tree_built 1
read_sdc $::env(MARGINS_SDC)
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
    error "margins: the constraints define no clock"
}
read_spef $::env(MARGINS_SPEF)

# A driver without parasitics is timed as a bare pin. Only drivers with no
# load (unread inputs, unused macro outputs) may lack them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "margins: no parasitic annotation report"
}
set bare {}
foreach name [lrange [split [string trim $text] \n] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [sta::sta_to_db_net [[lindex $pin 0] net]]
    } else {
        set net [[[ord::get_db_block] findBTerm $name] getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    error "margins: [llength $bare] loaded drivers without parasitics, [lrange $bare 0 4]"
}
puts "margins unannotated $unannotated, none loaded"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow scripts setup_figures.tcl]

set slacks [endpoint_slacks]
foreach kind {flops macros ports bounds} {
    if {[dict exists $slacks $kind]} {
        lassign [dict get $slacks $kind] slack endpoint
        puts [format "margins %-9s %7.3f  %s" $kind $slack $endpoint]
    }
}
lassign [register_slack $slacks] slack endpoint
puts [format "margins %-9s %7.3f  %s" registers $slack $endpoint]

lassign [latch_borrowing] latches least largest
if {!$latches} {
    error "margins: no latch in the design"
}
puts "margins latches   $latches"
foreach {label latch} [list least $least largest $largest] {
    lassign $latch name borrowed most
    puts [format "margins %-9s %7.3f  borrowed %.3f of %.3f  %s" $label \
        [expr {$most - $borrowed}] $borrowed $most $name]
}
puts "margins done"
